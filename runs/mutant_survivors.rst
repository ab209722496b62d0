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
     - None yet
     - Open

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
Proof              Bad mutation
================== ====================================
tie_process_trim   ``acquiring`` reset to 1
tie_process_error  ``tie_valid`` reset to 1
rx_rptr_gray       ``dsk_spare`` reset to 1
rx_sync_rptr       ``meas_words`` reset to 1
rx_dsk_framed      ``dsk_word`` reset to all ones
================== ====================================

All five fail in the base case (``returned FAIL for basecase``, ``DONE (FAIL,
rc=2)``), and all five proofs pass. The whole target took 67 s.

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

What remains open
-----------------

- Lane 9 (``rb_wdata`` never reset). Its readers are in the measurement,
  receive and stimulus units, so a proof needs most of the lane or a
  non-interference proof of each unit. Neither was written.
- Lane 99 still differs at the lane port ``dsk_framed`` from the fall of the
  core reset to the next core edge, which its proof leaves out. The mutated
  register keeps its last value there (1 in frame) while the real one is
  already 0. In the top the only reader is ``u_deskew.framed``, which the same
  core reset clears at the same time, so no check at the chip pins can see it.
  A bench check would have to look at the lane port itself while the lane is
  in frame, for example that ``dsk_framed`` is 0 whenever ``core_rst_sync_n``
  of the lane is low. No trace of it from reset was made, because the lane
  needs a whole frame of words to frame, far beyond the proof's depth.
- The ``cut`` list of ``prove.py`` has no effect. ``read_slang`` elaborates
  ``jte_lane_rx`` into one flat module, so ``setattr`` finds none of the
  listed modules and the framer, descrambler, PRBS checker and receive
  registers are compared whole with the rest. The proofs compare more state
  than the description above says, not less.
- Top 103 is caught only by ``make capture-wrap``, which sign-off does not run.
  The target's own build was run once on the real RTL (``capture entry 0
  0001000c00000000, period field 65548``, ``BENCH PASS``, 98 s), but its
  verdict check then read Verilator's closing report as the last line and
  failed. The check was changed to search the log and was not run again.
- The bench now has eleven runs of the twelve that sign-off allows.
