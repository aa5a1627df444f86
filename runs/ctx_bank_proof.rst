ctx_bank, the surviving root gate mutant proved harmless
=========================================================

The bank's mutant run leaves one survivor in the wake term of the root clock
gate: ``inflight != 2'd0`` stuck at 1 in ``walker_busy | (inflight != 2'd0)``
(``rtl/ctx_bank.sv:302``, the ``core_busy`` input of ``u_port``). The gate
``u_root_gate`` then stays open while the bank is idle, and the units behind
it are clocked with nothing to do. No port test can show this, so we keep a
proof instead. The mutation is the patch
``tests/cases/ctx_bank_root_wake.patch``, which ``make bank-proof`` applies
to a copy of ``ctx_bank.sv`` in the build folder.

Full equivalence first
----------------------

We first tried the method of ``ctx_front_proof.rst`` on the whole bank. The
mutated bank was synthesized and compared with the original RTL in the
checker's sequential mode from reset, with the SRAMs as boxes. Each macro's
clock was gated by its own enable for this run, because a boxed macro's clock
pin would otherwise differ. The mutated netlist was proved equal to the
mutated RTL in 4 s, but against the original RTL the checker gave no answer. It found no relation
between the two wake registers (``u_port.busy_q``), and 1092 registers stayed
undecided when its search used up its share of the 1200 s budget (806 s). A
second run with 1950 s was stopped after about 5 minutes, once the proof
below had passed. Neither is kept.

What is proved
--------------

The proof rests on two facts of the RTL that the reader can check in
``bank_port.sv``. ``core_busy`` feeds nothing but ``busy_q``, and ``busy_q``
feeds nothing but the root gate's enable. So the patched bank differs from the
original only in the edges that reach the units behind the gate (``u_lookup``,
``u_valid``, ``u_walker`` and the five SRAMs). It is equal at every output in
every cycle if each edge that one bank passes and the other doesn't changes
no register there and finds every SRAM disabled.

Say the gate of one bank is closed at an edge. Then ``busy_q`` is low, so in
the cycle before, ``rst_n`` was high and ``core_busy``, ``in_valid_q``,
``fill_pending`` and the FIFO count were all zero. In this cycle the request
head and ``fill_pending`` are low and so are ``core_reset`` and ``clear_q``.
The units behind the gate either took one step in the cycle before, from a
state with ``core_busy`` low and no request or fill beat, or they were closed
then too, and the same argument holds one cycle earlier. The checks below
show that a second such step changes nothing. By induction from the reset, the
two banks hold the same state and drive the same outputs.

``scripts/bank_proof.sh`` flattens the units behind the gate
(``tests/cases/ctx_bank_core.sv``) and cuts every flop into its output and its
next value, which leaves one step of the logic. It then proves three things
over two copies of that step with Yosys's SAT solver, with every register
free.

=========  ==========================================================================
Check      Statement
=========  ==========================================================================
``step``   A free walk holds no tag or keyed waiter after any step, if it held none
           before or the step is a reset.
``hold``   From any state of that kind (or any state at all, if the step is a
           reset) in which one bank's ``core_busy`` is low, a step with no request
           or fill beat leads to a state that a second such step, outside reset
           and clear, leaves unchanged, with every SRAM enable low.
``reach``  The assumptions of ``hold`` can be met, so that it is not proved vacuously.
=========  ==========================================================================

Configuration, credits, fill data and the SRAMs' read data are free inputs
at both steps. The invariant of ``step`` is needed because ``hold`` fails
without it: a free walk with a keyed waiter left over would start a replay.
The proof is unbounded. It starts from a reset of one cycle or more, with
the two banks in the same state when the reset begins, since ``core_reset_q``
opens the gate and resets the units behind it one edge later. ``scan_en``
opens both root gates alike, so it can take any value.

The SRAMs are boxes. We take a macro with ``ce_in`` low to ignore its clock
and hold ``rd_out``, as the hardware does. The kit's behavioural model drives
``rd_out`` to x on such an edge instead, so the claim does not carry over to a
simulation with that model.

The target takes only a patch of the ``core_busy`` line, since the argument
holds for nothing else, and fails on any other change. It fails unless all
three checks pass.

::

    make bank-proof
    make bank-proof BANK_PATCH=tests/cases/ctx_bank_root_sleep.patch

Results
-------

=================================  ===========================  ======  ======
Patch                              Change                       Result  Time
=================================  ===========================  ======  ======
``ctx_bank_root_wake.patch``       the sign-off survivor        PASS    28 s
``ctx_bank_root_sleep.patch``      ``inflight`` term stuck at   FAIL    20 s
                                   0, the gate closes with
                                   requests in the pipeline
=================================  ===========================  ======  ======

The second patch is the check on the target itself. In its counterexample a
request sits in the compare stage, which the patched wake term ignores, and
the steps that the patched bank would skip move it through the decision stage
into a new walk. A full equivalence run of the same patch, made once by hand
with the method above, found a real difference at ``rsp_valid`` 18 cycles
into its trace.

::

    bank proof: 206 registers of 2971 bits, 14 walks, 5 SRAM enables
    bank proof: the idle assumptions can be met
    bank proof: step check proved
    bank proof: hold check proved
    bank proof: PASS for ctx_bank_root_wake.patch

    bank proof: step check proved
    bank proof: hold check failed, counterexample in .../proofs/bank/hold.vcd
    bank proof: FAIL for ctx_bank_root_sleep.patch

Both were run on the RTL of commit ad655ba with ``WALKS`` at 14. The two facts
about ``bank_port`` and the step from the closed gate back to the cycle before
are argued from the RTL above and are not checked by a tool. The same holds for
the clock gate cell, which we take to pass an edge exactly when its enable or
``scan_en`` is high.
