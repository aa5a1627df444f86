ctx_front, a surviving queue mutant proved harmless
===================================================

The top's mutant run leaves one survivor in the front end's request queues:
in the queue of bank 3, entry 1, the count test of the shift enable stuck at 1
(``rtl/ctx_front.sv:319``, ``sending && count > 3'(i + 1)``). The entry then
also loads from entry 2 when it is about to be empty. No port test can show
this, so we keep a proof instead. The mutation is the patch
``tests/cases/ctx_front_queue_shift.patch``, which ``make front-proof`` applies
to a copy of ``ctx_front.sv`` in the build folder.

What is proved
--------------

A first attempt compared the mutated front end with the original at every
output of ``ctx_front``, and the equivalence checker found a difference. While
the spine reset is low, every queue entry is clocked and loads from the entry
above it, so after a reset entry 0 holds what entry 1 held. With the mutant
that is entry 2's old contents. The request fields of bank 3 (``req_set``,
``req_key`` and the rest) therefore differ after a reset while ``req_valid``
is low. The banks never see this, because ``bank_port`` loads its input
register only while ``req_valid`` is high, but it means that the claim has to
be made at the bank's side of those wires.

The proof is therefore made on ``tests/cases/ctx_front_seen.sv``, which is
``ctx_front`` with each bank's request fields forced to 0 while its
``req_valid`` is low, as ``bank_port`` takes them. Every other output is
compared as it is, in every cycle. The original and the mutated front end are
equal at every output of this wrapper, in every cycle after a reset of the
three reset inputs together, with all inputs free afterwards (the resets
included) and ``scan_en`` at 0. The proof is unbounded.

How
---

The target synthesizes the mutated wrapper and proves that netlist equal, in
the checker's sequential mode from reset with registers free, first to the
original RTL and then to the mutated RTL. The two proofs together make the
mutated RTL equal to the original. The target fails unless both end in a
proof, so a difference or an undecided check fails it. The tool commands are
in ``tools/front_proof.sh``.

::

    make front-proof
    make front-proof FRONT_PATCH=tests/cases/ctx_front_queue_stall.patch

Results
-------

=======================================  =========================  ======  ======
Patch                                    Change                     Result  Time
=======================================  =========================  ======  ======
``ctx_front_queue_shift.patch``          the sign-off survivor      PASS    35 s
``ctx_front_queue_stall.patch``          entry 0 of bank 3 keeps    FAIL    7 s
                                         its request when two are
                                         queued
=======================================  =========================  ======  ======

The second patch is the check on the target itself. It repeats a request to
bank 3, and the checker found the difference at ``req_key`` of bank 3.

::

    front proof: patched netlist against the original RTL, exit 0
    front proof: patched netlist against the patched RTL, exit 0
    front proof: PASS for ctx_front_queue_shift.patch

    front proof: patched netlist against the original RTL, exit 1
    front proof: patched netlist against the patched RTL, exit 0
    front proof: FAIL for ctx_front_queue_stall.patch

Both were run on the RTL of commit e680c14, at 4 threads. The proof starts
from one reset with the three reset inputs low together for two cycles, as
they are in the middle of any reset of the minimum length, and later resets in
any pattern are among its free inputs. Scan shift is not covered, since
``scan_en`` is held at 0.
