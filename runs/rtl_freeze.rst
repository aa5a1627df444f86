RTL freeze
==========

The RTL is frozen at commit bf58252. From here on, a change to ``rtl/`` needs
a reason from a report, a review or a failing test, and its record names it.

These were the last changes before the freeze, each with the report that
asked for it:

========  =====================================================  ==========================================
Commit    Change                                                 Reason
========  =====================================================  ==========================================
840adf7   ``WALKS`` 14, chains 14 a bank and 19 at the top       cell count at the first synthesis
                                                                 (``ctx_bank_walks``)
8066c5d   clock gates on the bank port's data registers          own idle-power check, 20.9% against 15%
                                                                 (``own_checks``)
bf58252   bank port's credit checks moved to the smoke bench     the top's gate-level runs from a random
                                                                 start stopped on them (``thermal_ctx_route``)
========  =====================================================  ==========================================

At the freeze the twelve bench runs pass, coverage passes at both levels, and
the mutant scores are 29 of 30 and 18 of 20 in control at the top, and 28 of
30 and 20 of 20 at the bank. The protocol models pass on the rules as built
(``model/findings.rst``).
