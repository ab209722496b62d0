##########################
Lane sign-off of run 11
##########################

Lane run 11 was signed off in full with ``signoff run signoff/jte_lane.toml``
on its ``final.odb`` and ``final.gds``. It ended::

    SIGNOFF FAIL jte_lane (not signed off): 6 passed; failed: mutants, equiv, rtl, structure, placement, macros, grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions; open: crossings, power, ir, parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Lock, design, size, bench, coverage and gate-level simulation passed
outright. The bench measured 10.71 Gbit/s per lane, line coverage is 96.8%
and branch coverage 95.2%, and the netlist has 23,245 cells against a bar of
54,000.


Checks that fail only on the pending list
==========================================

Equiv, rtl, structure, placement, macros, grid, routing, antenna, drc, lvs,
corners, sdc, constrained and exceptions pass on the layout itself. Each
fails only with a line such as::

    fail pending/*: nothing fails under the pending row jte_lane:drc: remove the row

These rows must be removed from ``signoff/pending``. The DRC deck ran 862
rules with no marker, LVS compared 74,573 instances, and the router, antenna
and grid checks found nothing.


Real misses
===========

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Line
     - What it needs
   * - mutants
     - ``all: 83.333 % (at least 85), 25 of 30 caught``
     - Bench tests that catch the survivors, such as ``u_rx.rptr_gray`` and
       ``u_regs.rb_wdata`` never reset and ``counter[67]`` stuck at 0.
   * - slack
     - ``output_hold/shift/slow_1p08V_125C: -0.42026 ns (at least 0),
       u_rx.words[14]/Q to scan_out[2]`` and ``hold/shift/fast_1p32V_m40C:
       -0.020243 ns (at least 0), scan_in[0] to
       u_measure.u_tie.client_sample[27]/SCD``
     - Hold repair in shift mode. The flow repairs hold in functional mode
       only, and in shift mode test_clk runs through the lane_clk tree,
       about 1.3 ns earlier than the core_clk tree.
   * - clocks
     - ``port_skew/shift/slow_1p08V_125C/test_clk: 1.272 ns (at most 1.2)``,
       40 of 266 port registers over, and ``slew/func/typ_1p20V_25C:
       217.86 ps (at most 150), measure_rb_rdata[6]/CLK``
     - The same tree difference in shift mode, and a shorter leaf net at
       ``measure_rb_rdata[6]``.
   * - electrical
     - ``slew ... worst _28212_/B1 2.941 ns (at most 2.507)`` (12 pins),
       ``capacitance ... rb_wdata[6]/Q 323.8 fF (at most 300)`` (5 pins),
       ``u_stim.u_sine.u_macro/A_CLK 0.5124 ns (at most 0.476)`` at the
       typical corner, and ``port_buffers: 152 ports meet logic with no
       buffer or pad between``
     - A ``repair_design`` round on extracted parasitics, a buffer at each
       early SRAM clock tap, and buffers at the ports.
   * - parasitics
     - ``152 of 28984 loaded nets have no or partial parasitics (unrouted or
       open?): dsk_pos[10], dsk_pos[11] ...``
     - A diagnosis. The nets are output port nets, whose SPEF nodes are
       named after the port. Routing shows no open net.
   * - power, ir
     - ``the parasitics do not fit the layout (pin dsk_word[24]:60 not
       found)``
     - The same SPEF fault fixed. Until then no power or IR-drop figure
       exists for the lane.
   * - crossings
     - ``other/core_rst_n: core_rst_n, lane_rst_n: matches no crossing that
       an earlier entry has not taken``
     - A corrected ``[[crossing]]`` entry for the raw resets in the lane's
       sign-off configuration.
   * - record
     - ``runs/signoff.csv has no row for jte_lane: run once with --record``
     - A whole run recorded with ``--record`` once the lane passes.


Against the sign-off of run 1
=============================

============================== ======================== ========================
Figure                         Run 1                    Run 11
============================== ======================== ========================
setup, func slow (ns)          -3.450                   +0.258
worst hold (ns)                +0.044                   -0.420 (shift)
DRC markers                    3 (NW.b1)                0
antenna nets                   8                        0
slew over limit, slow          138 pins, worst 4.835 ns 12 pins, worst 2.941 ns
capacitance over limit, slow   28 pins, worst 416.1 fF  5 pins, worst 323.8 fF
clock pin slew, typical (ps)   152.36                   217.86
nets without parasitics        167 of 27,267            152 of 28,984
structure and equiv            scan_out[0] fights       pass
bench                          does not build           pass, 10.71 Gbit/s
============================== ======================== ========================

The bench of run 1 stopped on ``%Error-MODMISSING ... Cannot find file
containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'``, which the
``[[macro]]`` entry for the top's capture SRAM cured. The three NW.b1 markers
of run 1 sat at the stimulus tables' pin-edge corners, which the channel and
strip blockages now cover. Shift-mode hold passed in run 1, whose core_clk
tree was shorter (1.646 ns mean insertion at global route, against 2.550 ns
in run 11).


What stays open
===============

The rows of ``signoff/pending`` still give "the lane is not routed yet" as
the reason for misses that are now real, and they carry no figures. Static IR
drop and power are unmeasured. Five multicycle or false paths inside one
clock (``constraints/jte_lane_crossings.sdc`` lines 13, 15, 17, 22 and 27)
are not proved by sign-off and need the project's own proof or assertion.
