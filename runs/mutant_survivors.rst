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

Survivors left
--------------

These rest on reading the RTL, not on a proof.

- ``u_regs.rb_wdata`` never reset (lane 9): it is loaded on every accepted
  request and read only with the request strobes; between requests it
  reaches only the idle data pins of an SRAM.
- ``u_rx.rptr_gray`` never reset (lane 29) and ``u_sync_rptr.stage1`` never
  reset (top 29): the pointer is cleared on the first core edge of a read
  reset, and the synchronizer that reads it is held in reset from that moment
  for at least two lane edges, at which it samples 0. Only ``test_mode`` = 1
  would show a difference.
- ``u_measure.u_tie.process_error`` never reset (lane 94): the internal reset
  stays low for at least two core edges after a raw reset, and the flop's
  input and every reader are reset themselves. Only ``test_mode`` = 1 would
  show a difference.
- ``u_rx.dsk_framed`` never reset (lane 99): it differs only at the lane pin,
  between a core reset and the next core edge, while the top's input register
  is held in the same reset. Only a bench of the lane alone could see it.
- ``process_trim`` stuck at 0 in the trim logic (top 93): it matters only when
  two loop ticks come in consecutive cycles, and ticks are 128 running cycles
  apart.
- The upper half of the capture period counter (top 103) first moves after
  65,536 sample periods, about 61 ms of simulated time; the longest run is
  2.8 ms. Not reached.
- ``u_deskew.lead_phase`` not cleared in LATCH (top 110): it shows only if LEAD
  is interrupted, by a lane loss or by clearing BOND_CONTROL, in its second,
  fourth or sixth cycle, which no pin can place to the cycle. Not reached.

The frequency loop's checks allow 8 steps, so they would not see errors in
the low bits of the trim. That gap is open.
