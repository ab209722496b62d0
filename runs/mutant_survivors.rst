Mutant survivors and the bench checks added for them
====================================================

Sign-off's mutant check draws the same mutants on each run of a level. The
runs before the bench change (lane run 17 and top run 8) left twelve
survivors. Four bench checks were added, each seen to fail on the mutated
RTL (sign-off's own mutated netlist and a hand-made copy) and to pass on the
real RTL. ``signoff run ... --only bench,mutants`` before and after the
change:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw "all", caught
     - Draw "control", caught
     - Survivors left
   * - jte_lane
     - 26/30 to 28/30
     - 17/20 to 18/20
     - 9, 29, 94, 99
   * - jte_top
     - 29/30 to 29/30
     - 16/20 to 17/20
     - 29, 93, 103, 110

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check (run)
   * - lane 0, FAS compare constant bit 17 inverted; lane 7, RX_RESTARTS bit 3 stuck at 0
     - Lanes 0 to 2 are restarted 11 times, each at a new bit offset of the line, with the FAS sent just after the restart. RX_STATUS must show the offset, RX_RESTARTS must rise by exactly 11 and RX_FRAME_LOSSES must not change; the three lanes cover all 32 offsets (capture)
   * - lane 106, multiplicand reloaded on every cycle
     - An STIM_AMPLITUDE write lands in the middle of a multiply on each lane, and every Cn since the restart must match a bench model of the Cn arithmetic and MASH: the old amplitude for that step, the new one from the next (mapper)
   * - top 102, result_saturated never loaded
     - Lanes 0 and 1 sum 256 saturated samples, 2^48 in all, so LAST_MS must read all ones and LAST_PP zero (limits)

The mapper run grew from 305.20 to 312.68 us of simulated time and the
limits run from 738.58 to 740.50 us; the other runs are unchanged.

Survivors after the first change
--------------------------------

The change above left eight survivors, listed below with the answer that each
got since. The draw of sign-off 1.6d at the current commit (after the register
bus change for late lane replies) has the same eight at both levels. The top's
draw set aside mutant 20 (``owed`` of the register bus) by rule, and no new
survivor appeared.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
     - Tool and result
   * - top 110, ``u_deskew.lead_phase`` not cleared in LATCH
     - New bench run ``bond_restart``: lane 3 is reset 42 to 46 core cycles
       after an aligned BOND_CONTROL write, then restarted with a lead of 10 or
       50 words. Lane 0 lags, so the lead state ends in its second cycle, and
       the reset 44 cycles after the write meets that cycle. Every try must lock
       with no alignment error and the new leads.
     - Verilator, real RTL: ``BENCH PASS`` (686 us, 3.1 s). RTL with the
       LATCH clear removed: ``DESKEW_ALIGN_ERRORS after a lane reset 44 cycles
       into bonding (0004) reads 00000001, expected 00000000``, ``BENCH FAIL 4
       checks failed in bond_restart``
   * - top 103, upper half of the capture period never incremented
     - Run ``capture_wrap``: capture of lane 0 is enabled, the core clock runs
       at 0.25 ns for 8,388,864 cycles with every lane held, and the first
       three entries must carry the period that the bench counts (65,546 to
       65,552). It takes 122 s of simulation, three times the bench's whole
       budget, so it is not in the bench's runs and runs as ``make
       capture-wrap``, outside CI
     - Verilator, real RTL: ``capture entry 0 0001000c00000000, period field
       65548, bench count 65546 to 65551``, ``BENCH PASS``. RTL with ``+ 16'd0``:
       ``capture entry 0 has period 12, 65546 to 65551 core cycles / 128 since
       the enable``, ``BENCH FAIL 3 checks failed in capture_wrap``
   * - top 93, ``process_trim`` stuck at 0 in the upper trim update
     - Proof ``tie_process_trim`` on ``jte_tie``, with no assumption
     - sby, smtbmc yices, k-induction to depth 10: ``successful proof by
       k-induction``, ``DONE (PASS, rc=0)``
   * - lane 94, ``u_measure.u_tie.process_error`` never reset
     - Proof ``tie_process_error`` on ``jte_tie``. Assumed: the reset stays low
       for at least two clock cycles, as the core reset synchronizer of the
       lane gives in functional mode
     - sby, smtbmc yices, k-induction to depth 10: ``DONE (PASS, rc=0)``
   * - lane 29, ``u_rx.rptr_gray`` never reset
     - Proof ``rx_rptr_gray`` on ``jte_lane_rx``. Assumed: ``test_mode`` and
       ``scan_en`` are 0, and each reset rises only after two edges of its own
       clock and never on an edge, as the lane's reset synchronizers give
     - sby, multiclock, smtbmc yices, k-induction to depth 8: ``DONE (PASS,
       rc=0)``
   * - top 29, ``u_sync_rptr.stage1`` never reset (in lane 3)
     - Proof ``rx_sync_rptr`` on ``jte_lane_rx``, same assumptions. Helper
       invariants on the real copy are asserted and proved with the
       comparison. ``rptr_gray`` is the Gray code of ``rptr``, and
       ``u_reset_from_core`` never has its second stage high with its first
       stage low. Both stages of ``u_sync_wptr`` are 0 from the first and
       second core edge of a restart. After a restart, until the write side
       leaves reset, ``rptr``, both stages of ``u_sync_wptr`` and
       ``write_pointer`` are 0. Every port is compared in every step.
     - sby, multiclock, smtbmc yices, k-induction to depth 8: ``successful
       proof by k-induction``, ``DONE (PASS, rc=0)``, 13 s. With
       ``meas_words`` reset to 1 (``rx_sync_rptr_bad.patch``): ``returned
       FAIL for basecase``, ``DONE (FAIL, rc=2)``, 1 s
   * - lane 99, ``u_rx.dsk_framed`` never reset
     - Proof ``rx_dsk_framed`` on ``jte_lane_rx``, same assumptions, with
       ``dsk_framed`` compared only while ``core_rst_n`` is high. In reset the
       copy without reset must read 0 once a core edge has found
       ``core_rst_n`` already low. The first version asked for 0 after any
       edge in reset, which is false when the reset falls on an edge, because
       that edge still loads the last ``clear_framed``. A helper assertion
       ties that edge to the release count.
     - sby, multiclock, smtbmc yices, k-induction to depth 8: ``successful
       proof by k-induction``, ``DONE (PASS, rc=0)``, 16 s. With ``dsk_word``
       reset to all ones (``rx_dsk_framed_bad.patch``): ``returned FAIL for
       basecase``, ``DONE (FAIL, rc=2)``, 1 s
   * - lane 9, ``u_regs.rb_wdata`` never reset
     - Proof ``regs_rb_wdata`` on ``jte_lane_regs`` with the mutation, and a
       non-interference proof of each unit that reads the bus data
       (``rx_regs_rb_wdata``, ``measure_rb_wdata``, ``stim_rb_wdata``). No
       assumption on clocks, resets or traffic. See "Lane 9" below
     - sby, smtbmc yices, k-induction to depth 4: ``DONE (PASS, rc=0)`` in
       all four, 1 to 11 s each

Lane 9
------

``signoff run signoff/jte_lane.toml --only mutants -j 2`` at this change
(431 s) still draws it, and its row of ``mutants/mutants.csv`` reads
``9,all,survived,,rtl/lane/jte_lane_regs.sv:75: u_regs.rb_wdata is never
reset``. The lane's figures are unchanged: 28 of 30 caught in the draw "all"
and 18 of 20 in "control", with survivors 9, 29, 94 and 99. The mutated
netlist (``mutants/mutated.v``) ties off the reset of the bus data register, so that the register loads the request data on an accept and
otherwise holds, in reset too::

    always @(posedge core_clk, negedge _0687_)
      if (!_0687_) _1679_ <= 32'd0;
      else _1679_ <= _0377_;
    assign _0687_ = _1157_ | _0844_[9];
    assign _0377_ = _1083_ ? _1685_ : _1679_;

Here ``_1679_`` is ``rb_wdata``, ``_1157_`` the synchronized core reset,
``_0844_`` the mutant select, ``_1083_`` is ``accept`` and ``_1685_`` is
``request_wdata``. ``regs_rb_wdata.patch`` makes the same change in
``jte_lane_regs`` (the register moves to a process without reset, loaded on
``accept``).

No bench run can catch it. A core reset clears ``request_valid``, so nothing
is accepted until the reset ends, and the first accepted request loads
``rb_wdata`` in the same edge that raises ``rx_rb_valid``,
``measure_rb_valid``, ``stim_rb_valid`` or ``table_request``. Every reader
of the bus data writes only under its unit's ``rb_valid`` and ``rb_write``,
or, in the stimulus unit, writes a table SRAM in a cycle of the table
request. The old word therefore reaches only SRAM data pins while the SRAM
is idle.

The whole lane was tried first as one proof (both clocks, the three SRAM
wrappers as boxes and the clock gate model). The base case passed to depth
4, but the induction step was still waiting for the solver after 25 minutes
and was stopped. That entry is not kept. The proof was then split at the lane's internal bus, with
these four parts:

.. list-table::
   :header-rows: 1

   * - Proof
     - Module and what is compared
     - Time
   * - ``regs_rb_wdata``
     - ``jte_lane_regs`` against its mutated copy, the unit replies shared.
       Every register and output is equal in every cycle, and ``rb_wdata`` is
       equal whenever a unit's ``rb_valid`` or ``table_request`` is high
     - under 1 s
   * - ``rx_regs_rb_wdata``
     - ``jte_rx_regs``, the only reader of the bus data in ``jte_lane_rx``.
       Two copies of the real RTL get their own ``rb_wdata``, assumed equal
       while ``rb_valid`` is high. Every register and output is equal
     - 1 s
   * - ``measure_rb_wdata``
     - ``jte_lane_measure`` at ``BANDS = 1`` with ``jte_tie``, the band
       engine cut (its inputs compared, its outputs shared). Same assumption
       and comparison
     - 11 s
   * - ``stim_rb_wdata``
     - ``jte_lane_stim`` with the clock gate, NCO, scaler and MASH cut, so the
       gated clock is free, and the two table SRAMs as boxes. ``rb_wdata`` is
       assumed equal while ``rb_valid`` or ``table_request`` is high. Every
       register and output is equal, and each SRAM's data pins are equal in
       cycles with enable and write high
     - 1 s

The assumption of each unit proof is what ``regs_rb_wdata`` proves at the
outputs of the front end, and the other bus signals are shared in both
directions. Every signal between the front end and the units is a register
output or a multiplexer of register outputs, so the parts join by induction
over core cycles into the claim for the lane: the lane with the mutation
drives the same pins as the real lane in every cycle. The reset
synchronizers, the receive path outside ``jte_rx_regs`` and the band
engine take no bus data and are the same in both lanes. The single-clock
proofs model the asynchronous reset with ``async2sync``. The proofs do not
cover scan shift, where the flow's chains replace the registers after
synthesis.

For the unit proofs, ``prove.py`` gives the input named under ``split`` to
each copy separately and applies a ``--patch`` to both copies. ``keep`` reads
the design with ``read_slang --best-effort-hierarchy``, without which
``read_slang`` flattens every instance and a cut matches nothing.

Each proof fails on its ``_bad.patch``. The front end's loads ``rb_wdata`` in
every cycle, and each unit's drops ``rb_valid`` from its write strobe. All
four end in ``returned FAIL for basecase``, ``DONE (FAIL, rc=2)``.

How the proofs are built
------------------------

``tests/equivalence/prove.py NAME`` applies ``NAME.patch`` to a copy of the RTL
under ``build/equivalence``, so that the copy differs from the original by
exactly the mutation that sign-off describes. Yosys (``read_slang``) reads both
copies, and every register of the module becomes an output, so the miter
compares the whole state in every step and not only the ports. ``NAME.sv``
holds the assumptions and the few comparisons that are qualified (the mutated
register while its reset acts). Every register starts at 0, as in sign-off's
own proofs. ``prove.py`` lists the framer, descrambler, PRBS checker and
receive registers of ``jte_lane_rx`` to be cut, but ``read_slang`` elaborates
the module flat, so the cut finds none of them and they are compared whole
with the rest of the module. The elastic SRAM is a box whose inputs, idle data
pins included, are compared in every step. ``jte_tie`` has one clock, and its
asynchronous reset is modelled by ``async2sync``. ``jte_lane_rx`` runs with
``multiclock on``. Each run of sby stops after 1,200 s, and a time-out fails
the proof.

``make equivalence`` runs every proof, then each against a mutation that
changes an output right after reset (``NAME_bad.patch``), which must fail:

================== ====================================
Proof              Bad mutation (the first five)
================== ====================================
tie_process_trim   ``acquiring`` reset to 1
tie_process_error  ``tie_valid`` reset to 1
rx_rptr_gray       ``dsk_spare`` reset to 1
rx_sync_rptr       ``meas_words`` reset to 1
rx_dsk_framed      ``dsk_word`` reset to all ones
================== ====================================

``make equivalence`` with all nine proofs and their nine bad mutations
(the four ``rb_wdata`` parts are listed above) exits 0 in 70 s. Every proof
ends ``DONE (PASS, rc=0)``, and every bad mutation ``returned FAIL for
basecase``, ``DONE (FAIL, rc=2)``.

Caught fractions
----------------

``signoff run ... --only bench,mutants`` at the current commit, before and
after the ``bond_restart`` run was added to the top's runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw "all", caught
     - Draw "control", caught
   * - jte_top
     - 29/30 to 29/30
     - 17/20 to 18/20
   * - jte_lane
     - 28/30 (not run again)
     - 18/20 (not run again)

Mutant 110 is now caught by ``bond_restart``. The top's survivors are 29, 93
and 103. The mutant check took 2,669 s on one thread, against 1,455 s on two
before. Sign-off does not read the proofs, so the lane's figures can only move
with a bench run that catches one of its survivors. The lane's runs did not change,
and the lane was not run again.

Release 1.3
-----------

The RTL repairs of release 1.3 left the draw unchanged. Sign-off of lane run
30 caught 28 of 30 in "all" and 18 of 20 in "control", with survivors 9, 29,
94 and 99 at the same lines of RTL, and sign-off of top run 20 caught 29 of 30
and 18 of 20, with survivors 29, 93 and 103. The receive path's new reset
chain needed three more invariants in the ``rx_sync_rptr`` proof (the lane
side's reset synchronizer, and the restart state while ``lane_up`` is low or
the lane side is in reset), and the patches of the five receive-path proofs
were made again on the new line numbers. ``make equivalence`` then proved all
nine and failed all nine bad mutations.

What remains open
-----------------

- Lane 9 is answered by proofs, which sign-off does not read, so the lane's
  caught fractions stay as they are.
- Lane 99 still differs at the lane port ``dsk_framed`` from the fall of the
  core reset to the next core edge, which its proof leaves out. The mutated
  register keeps its last value there (1 in frame) while the real one is
  already 0. In the top the only reader is ``u_deskew.framed``, which the same
  core reset clears at the same time, so no check at the chip pins can see it.
  A bench check would have to look at the lane port itself while the lane is
  in frame, for example that ``dsk_framed`` is 0 whenever ``core_rst_sync_n``
  of the lane is low. No trace of it from reset was made, because the lane
  needs a whole frame of words to frame, far beyond the proof's depth.
- The cut lists of the three receive proofs match no module. ``read_slang``
  flattens the design before ``setattr`` runs, and the log shows ``Warning:
  Selection "jte_rx_framer" did not match any module`` for each entry. Those
  proofs therefore run on the whole of ``jte_lane_rx``. They compare more
  state than a cut would, not less.
- Top 103 is caught only by ``make capture-wrap``, which sign-off does not run.
  After its verdict check was changed to search the log, the target was run
  once on the real RTL and passed (exit 0). The build took 742.6 s on one
  thread and the run 50.9 s of wall time. The run printed::

      2112401000: capture entry 0 0001000c00000000, period field 65548, bench count 65546 to 65551
      2112701000: capture entry 1 0001000d00000000, period field 65549, bench count 65546 to 65552
      2113001000: capture entry 2 0001000e00000000, period field 65550, bench count 65546 to 65552
      7114 lane edges checked against the serdes_phase rule
      0 ring timeouts, 0 failed checks
      BENCH PASS

  The changed check was not run on the mutated RTL again. Its two ``grep``
  commands were run by hand on a written log that holds the failing run's
  line ``BENCH FAIL 3 checks failed in capture_wrap`` followed by
  Verilator's report, and they fail on it (exit 1).
- The bench now has eleven runs of the twelve that sign-off allows.
