bank_port, the request FIFO proved to stay on its array
=======================================================

Synthesis of the bank warns at ``rtl/bank_port.sv`` lines 136 to 140, where
the FIFO head reads ``array_op_q`` and the other four arrays at
``array_read_q``. The arrays have 7 entries (``ARRAY_DEPTH``, one less than
``BANK_REQ_CREDITS``) and the index is 3 bits wide, so the tool has to allow
for index 7. Simulation gives x there and the netlist any value. The lines are
kept in ``tools/logs/synth_bank_fifo_warning.txt``.

The read and write pointers step through ``next_slot``, which wraps from entry
6 to entry 0, and both are cleared by reset. Index 7 should then be
unreachable. The RTL is frozen, so instead of a guarded index or a power-of-two
depth we keep a proof that the pointers never leave the array.

What is proved
--------------

``tests/cases/bank_port_fifo.sv`` instantiates ``bank_port`` as ``u_port`` of
``ctx_bank`` does. The module has no parameters, and its depths come from
``ctx_pkg``. Every input is free, ``head_take`` and ``scan_en`` included.
``rst_n`` is low in the first cycle and free from then on, so a later reset
may come at any time. From the second cycle on, these hold in every cycle.

==========================================================  ==================================
Assertion                                                   Meaning
==========================================================  ==================================
``array_read_q < 7``                                        the head is never read at index 7
``array_write_q < 7``                                       no entry is written at index 7
``array_count_q <= 7``                                      holds by the width of the count
``array_write_q == (array_read_q + array_count_q) mod 7``   the count agrees with the pointers
no push without a pop at a count of 7                       the count never wraps past 7 to 0
no pop at a count of 0                                      the count never wraps below 0
==========================================================  ==================================

A second task covers a full array and each pointer wrapping from entry 6, so
the reset assumption does not make the proof vacuous.

How it is run
-------------

``scripts/fifo_proof.sh`` copies the RTL into the build folder, applies the
patch if one is given, and runs SymbiYosys with the Yosys ``read_slang``
front end. The clock gate cells are cut, and so are the data registers behind
them, whose outputs then take any value in every cycle. The pointers and the
count run on ``clk`` and are kept as they are. The proof is k-induction on
smtbmc with Z3 at a depth of 20. Induction closes at one step, because the
assertions are inductive together. The target fails unless the proof closes
and every cover is reached, and also on a missing tool or after 300 s
(``FIFO_PROOF_TIMEOUT``). It runs in CI as ``fifo-proof``.

::

    make fifo-proof
    make fifo-proof FIFO_PATCH=tests/cases/bank_port_late_wrap.patch

Results
-------

================================  ===================================  ======  ======
Patch                             Change                               Result  Time
================================  ===================================  ======  ======
none                              the frozen RTL                       PASS    1 s
``bank_port_late_wrap.patch``     ``next_slot`` wraps after entry 7    FAIL    1 s
================================  ===================================  ======  ======

With the patch, the write pointer reaches 7 at step 9 of the base case, after
seven writes into the array, and the read pointer would follow. The failing lines are the
pointer bound and the agreement with the count. The same job with ``abc pdr``
instead of smtbmc, run once by hand, gave PASS and FAIL in the same places.

::

    [job_prove] summary: engine_0 (smtbmc z3) returned pass for basecase
    [job_prove] summary: engine_0 (smtbmc z3) returned pass for induction
    [job_prove] summary: successful proof by k-induction.
    [job_cover] summary:   reached cover statement ... bank_port_fifo.sv:115.7-115.51 step 9
    [job_cover] summary:   reached cover statement ... bank_port_fifo.sv:116.7-116.68 step 9
    [job_cover] summary:   reached cover statement ... bank_port_fifo.sv:117.7-117.74 step 8
    fifo proof: PASS for bank_port.sv

    [job_prove] summary: engine_0 (smtbmc z3) returned FAIL for basecase
    [job_prove] summary:   failed assertion ... bank_port_fifo.sv:104.7-104.51 step 9
    [job_prove] summary:   failed assertion ... bank_port_fifo.sv:106.7-106.55 step 9
    fifo proof: FAIL for bank_port_late_wrap.patch (exit 2, prove FAIL, cover PASS), ...

Both were run on the RTL of commit 6e773d3, whose ``bank_port.sv`` is that
of bf58252.

Not covered
-----------

The proof is on the RTL. The netlist still holds whatever synthesis chose for
index 7, and the warning stays in the log, because synthesis does not know the
invariant. That choice is never selected after reset. The equivalence check
still takes the reference's x as a don't-care there.

The scan chains can shift any value into the pointers, 7 included. After a
scan shift the FIFO is in a known state only once reset has been applied
again, as for every other register.

The content of the data registers and the clock gate cells are outside the
proof, since both are cut. The pointers do not depend on them.
