Hand-off SDC against its constraints
====================================

The constraints of both levels source the sign-off installation's SDC
procedures, which pick the register nearest the mean clock arrival and make
every port delay count from its clock pin. An integrator's timer cannot read
that, so ``make handoff`` writes plain SDC for each level, mode and corner
from a session that loads the routed database with the corner's SPEF and reads
the constraints with the clock tree built. The reference pin is then written
out by name. A second session reads the written SDC on the same database and
SPEF, and the target fails if the worst setup or hold slack of the level, or
at any port, moves by more than 0.1 ps.

This run took the routed databases and hand-off SPEF of the clean rebuild at
a9e9ced (the layouts of ``ctx_bank_route_4`` and ``thermal_ctx_route_5``).
The bank's constraints were at port budget version 2, which that layout was
not closed against, so the bank's slack here is not the sign-off figure. All
24 sessions took a minute at 2 threads.

Result
------

Every SDC gave the same figures as its constraints, at every port as well
(785 bank ports and 966 top ports, the clock port aside). The typical corner
agreed in the same way.

===========  =====  ======  ======================  ======================  ==========
Level        Mode   Corner  Setup (ps), source /    Hold (ps), source /     Largest
                            written                 written                 port gap
===========  =====  ======  ======================  ======================  ==========
ctx_bank     func   SS      2.761 / 2.761           40.637 / 40.637         0.000
ctx_bank     func   FF      142.398 / 142.398       2.424 / 2.424           0.000
ctx_bank     shift  SS      7002.761 / 7002.761     40.637 / 40.637         0.000
ctx_bank     shift  FF      7142.398 / 7142.398     2.424 / 2.424           0.000
thermal_ctx  func   SS      44.605 / 44.605         32.965 / 32.965         0.000
thermal_ctx  func   FF      188.695 / 188.695       8.956 / 8.956           0.000
thermal_ctx  shift  SS      7444.605 / 7444.605     32.965 / 32.965         0.000
thermal_ctx  shift  FF      7666.602 / 7666.602     8.956 / 8.956           0.000
===========  =====  ======  ======================  ======================  ==========

::

    ctx_bank func slow worst setup slack: 2.761 ps from the constraints, 2.761 ps from the written SDC
    ctx_bank func slow worst hold slack: 40.637 ps from the constraints, 40.637 ps from the written SDC
    ctx_bank func slow ports: 785 compared, largest difference 0.000 ps setup and 0.000 ps hold
    PASS handoff_sdc: ctx_bank func slow, within 0.1 ps

The reference register differs between corners at both levels (at the bank
``u_port.rsp_frame[13]$_DFFE_PP_`` at SS and ``u_port.fill_data_q[273]$_DFF_P_``
at FF), so one SDC for each mode and corner is needed.

A changed SDC
-------------

To see that the comparison catches a fault, we raised the maximum output
delay of ``scan_out[2]`` in the bank's functional SS file from 680 to 690 ps
and ran the check on that copy. That port carries the bank's worst setup
path under version 2, so the level's worst slack moved too.

::

    ctx_bank func slow worst setup slack: 2.761 ps from the constraints, -7.239 ps from the written SDC
    ctx_bank func slow ports: 785 compared, largest difference 10.000 ps setup and 0.000 ps hold
      worst setup slack differs by 10.000 ps
      setup slack at scan_out[2]: 2.761124 ps from the constraints, -7.238876 ps from the written SDC
    FAIL handoff_sdc: ctx_bank func slow, 2 differences over 0.1 ps

Plain numbers in place of the pin
---------------------------------

We first tried SDC with plain numbers only: the reference pin's late arrival
added to each input's maximum delay and its early arrival to the minimum,
and the same taken off the output delays. On the bank (functional mode, SS,
budget version 1) the inputs agreed within 0.0001 ps, but the outputs did
not. The timer credits the clock path that the reference pin shares with
the launching register, and a number carries no such credit.

==========================================  ===============  ===============
Output delays taken against                 Largest setup    Largest hold
                                            gap (ps)         gap (ps)
==========================================  ===============  ===============
early arrival for max, late for min         29.8             29.8
late arrival for max, early for min         23.5             23.5
reference pin by name                       0.000            0.000
==========================================  ===============  ===============

The gap changed from port to port (9.5 ps at ``scan_out[0]``, 15.6 ps at
``ar_addr[0]``), so no single offset would mend it. The SDC keeps the pin.

Not checked
-----------

Both sides of the comparison run in the same timer, so it shows that the
SDC holds the constraints, not that another vendor's timer reads it alike.
The reference pins are flat names with brackets and ``$`` in braces, which
such a timer may need escaped. The check that the SDC reads no other file is
a scan of its text for ``source`` lines and installation paths. The bank
package's ``flat_port_slack_2.csv`` did not exist yet, so ``make handoff``
stopped there, as it must, after building everything else.

On the layouts of the revised budget
------------------------------------

``make handoff`` ran again on the layouts of ``ctx_bank_route_5`` and
``thermal_ctx_route_6``, with both flat slack tables in place, and built the
whole package. All 12 comparisons passed, every port within 0.000 ps::

    ctx_bank func slow worst setup slack: 25.557 ps from the constraints, 25.557 ps from the written SDC
    ctx_bank func slow worst hold slack: 34.935 ps from the constraints, 34.935 ps from the written SDC
    ctx_bank func slow ports: 785 compared, largest difference 0.000 ps setup and 0.000 ps hold
    PASS handoff_sdc: ctx_bank func slow, within 0.1 ps

The first runs above read the version 2 constraints on the bank laid out
for version 1, which is why their bank slack differs.
