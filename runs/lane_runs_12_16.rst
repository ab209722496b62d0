##################
Lane runs 12 to 16
##################

Runs 12 to 14 rebuilt the lane from synthesis with the RTL of commit
e928837 (the ring handshake fix and the Gray assertions, which synthesis
removes) and with the fixes that the sign-off of run 11 called for. All three
ran in the shared build with ``THREADS=8``. Runs 15 and 16 repeat run 14's last
stages; run 16 is the one signed off and the one whose views the top uses.


Run 12: port buffers, lane clock at 1.4 ns, clock nets on any layer
====================================================================

``flow/place.tcl`` now buffers every switching port (sign-off of run 11:
"152 ports meet logic with no buffer or pad between")::

    [INFO RSZ-0027] Inserted 92 sg13g2_buf_4 input buffers.
    [INFO RSZ-0028] Inserted 178 sg13g2_buf_4 output buffers.

``flow/cts.tcl`` delayed the lane clock tree at its root to 1.4 ns (1.352 ns
mean at the slow corner after the tree, against 0.93 ns in run 11), and a new
session, ``flow/shift_hold.tcl``, repairs hold under the shift constraints.
Shift-mode hold was already met before that repair (+0.263 ns slow,
+0.059 ns fast) and +0.299 / +0.101 ns after it.

Global routing then overflowed for the first time on this floorplan, and five
repair rounds did not converge::

    Total           788851        214203           27.15%             2 /  4 / 124
    grt: round 1, worst setup -2.893 ns, worst hold -0.088 ns
    grt: round 2, worst setup -1.728 ns, worst hold 0.001 ns
    grt: round 3, worst setup -1.818 ns, worst hold 0.049 ns
    grt: round 4, worst setup -0.725 ns, worst hold 0.061 ns
    grt: round 5, worst setup -0.753 ns, worst hold 0.061 ns
    drt: global route not ready for detailed routing:
    slack setup core_clk  slow_1p08V_125C  worst   -0.741  total     -1.570  failing 24

The worst path ran from ``u_measure.u_band_engine.window[1]`` to
``g_band[0].u_state.window_count[7]``, captured 0.27 ns early on the band's
gated branch. The tree had been built and repaired on Metal4 and Metal5 wire
parasitics, while the router was free to put clock nets on Metal2 and
Metal3 (``set_routing_layers -clock Metal2-Metal5`` from the floorplan).

The same ``7_cts.odb`` was routed twice in scratch folders (4 threads):

========================================= ========================= ==========================
Figure at global route                    clocks on Metal2-Metal5   clocks on Metal4-Metal5
========================================= ========================= ==========================
overflow after the first route            124                       0
setup after each of 5 rounds (ns)         -2.893 -1.728 -1.818      -3.223 -1.112 -0.254
                                          -0.725 -0.753             -0.052 -0.235
reported setup at the end (ns)            -0.741 (24 failing)       -0.227 (5 failing)
core_clk register spread (ns)             0.505                     0.636
========================================= ========================= ==========================

``flow/grt.tcl`` now routes clock nets on Metal4 and Metal5 (TopMetal1 too at
the top) and allows up to eight rounds. With it, run 12 reached -0.154 ns at
global route and was routed. After fill and extraction its setup was
-0.216 ns on 4 endpoints and hold -0.044 ns (lane clock, slow) and -0.007 ns
(fast). A sign-off run on a copy of it (not recorded) showed the lane
clock's shift-mode port skew and hold met, and left:

- ``parasitics``: 167 of 29,266 loaded nets without or with partial parasitics,
  all output-port nets, and ``power``/``ir`` stopped by
  "the parasitics do not fit the layout (pin reg_rdata[18]:10 not found)".
- ``antenna``: one net at ratio 262.77 on Metal2.
- ``clocks``: clock-pin slew 292.16 ps at typical on
  ``u_stim.u_nco.wander_index[0]/CLK``.
- ``electrical``: one pin at 302.8 fF (limit 300).
- ``slack``: output setup -0.443 ns on ``dsk_word[16]`` (a net without full
  parasitics) and hold -0.031 ns on a SerDes input.


Diagnosis of the partial parasitics
===================================

In sign-off's SPEF of run 12 the port net ``reg_rdata[18]`` is ``*29245`` and
the flop that drives it, named ``reg_rdata[18]`` by synthesis, is ``*49284``
(``reg_rdata\[18\]``). Coupling capacitances name the net's inner node
``*29245:10``, which the reader took for a pin ``10`` of the flop::

    [WARNING STA-1652] .../parasitics/typ_1p20V_25C.spef line 107421, pin reg_rdata[18]:10 not found.

Every net in the list drives an output port from a flop of the same name; no
input port net failed. ``flow/synth.tcl`` now gives such flops the suffix
``_reg`` (167 in the lane, 80 at the top). Whether the reader should resolve
the name itself was not settled; the renaming removes the case.


Run 13: lane clock at 2.3 ns
============================

A placed top with run 11's views showed that the core registers there sit at
3.46 ns, so that the lanes' clock registers, at about 1.5 ns, would miss the
shift-mode rule at the top (1.2 ns from the mean). Delaying each lane clock
pin at the top put 16 buffers per lane where legalization moved them far
from the pin: the port's own wire took 0.83 ns and the last wire 0.76 ns.
The lane tree is therefore delayed inside the partition, to 2.3 ns. Run 13
routed with it (global route -0.033 ns, detailed-route estimate +0.046 ns
setup and -0.052 ns hold) and was stopped before the final stage when the
renaming above called for a new synthesis.


ECO stage
=========

``flow/eco_extract.tcl`` and ``flow/eco.tcl`` form the new stage ``9_eco``:
the detailed route is extracted in a session of its own (extraction drops the
router's patches, so that database is never saved), then a second session
reads those parasitics, repairs slew, capacitance, setup and hold, holds
every unchanged cell in place, and routes the touched nets again. On run 12's
routed database (scratch folder, 4 threads) it took the extracted slack from
-0.216 / -0.044 ns to +0.075 / +0.013 ns with no router marker.


Run 14
======

Run 14 has all of the above, and a buffer beside each of the 16 registers
that the tree builder hung on a branch net (the 292 ps clock pin).

========================= ================== ================= ================= ========== ===========
Stage of run 14           Setup slow core /  Hold slow core /  Hold fast core /  Overflow   Utilization
                          lane (ns)          lane (ns)         lane (ns)
========================= ================== ================= ================= ========== ===========
6_place (ideal)           -0.918 (119) /                                                    54.2%
                          +1.391
7_cts                     +0.090 / +1.381    +0.261 / +0.060   +0.060 / +0.085              56.3%
8_grt                     -0.045 (1) /       +0.271 / +0.071   +0.071 / +0.095   0          57.0%
                          +1.539
9_drt (estimate)          -0.040 (1) /       -0.213 (3) /      -0.169 (14) /     1 antenna
                          +1.549             -0.052 (2)        -0.023 (2)
9_drt (extracted)         -0.043 (1) /       +0.184 /          -0.048 (1) /
                          +2.042             +0.009            +0.048
final (extracted)         +0.082 / +2.042    +0.259 / +0.036   +0.037 / +0.048   0 antenna  57.0%
========================= ================== ================= ================= ========== ===========

Global route took five rounds (-3.788, -0.650, -0.144, -0.104, +0.098 ns).
The ECO changed 24 cells and routed 36 nets again, with no router marker and
no antenna violation left. Shift-mode hold after the tree was +0.299 ns
(slow) and +0.101 ns (fast).

Clock arrivals at the slow corner, extracted: core_clk registers at
1.861 / 2.051 / 2.606 ns (minimum, mean, maximum), a spread of 0.744 ns,
against 0.166 ns after the tree; lane_clk registers at 2.288 / 2.319 /
2.360 ns. The latest core registers are those behind the stimulus clock gate
(``u_stim.u_nco.phase[*]`` at 2.57 ns) and the earliest behind the MAC's
gate (1.86 ns): the gated branches, balanced at the tree, moved apart once
routed. The spread misses the plan's 0.7 ns inside a partition.


Run 15
======

Sign-off of run 14 passed every check but the output setup of seven
``dsk_word`` ports and the record::

    fail output_setup/func/slow_1p08V_125C: -0.15982 ns (at least 0), dsk_word[21]_reg/Q to dsk_word[21]; 7 of 178 endpoints miss, by 0.668 ns in all

The flow's final report had the same path at +0.082 ns. Its data arrival
agreed with sign-off's within 22 ps; the difference was the reference
register. The SDC picks the register nearest the mean clock arrival when it
is read, and the flow read it before the parasitics, so the chosen register
lay 0.26 ns later once extracted (2.417 against 2.154 ns). The ECO and final
sessions now read the constraints again after the parasitics. Run 15 redid
the ECO and final stages of run 14 with that change: the ECO saw -0.289 ns
setup and -0.048 ns hold, changed 33 cells, routed 60 nets again with no
marker or antenna violation, and the final extracted slack is +0.066 ns
setup, +0.031 ns hold at the fast corner and +0.036 ns on the lane clock at
the slow corner.

Sign-off of run 15 passed every check; the verdict was FAIL only because two
rows of the open-items list (slack and record) had nothing left under them,
and the run wrote ``runs/signoff.csv`` (``--record``).


Run 16
======

At the top, one ECO round passed the extracted route and then left a setup
miss behind its own repair (see the top's record), so the ECO stage now runs
two rounds, each after an extraction of its own, and calls repair_design only
where the extraction shows a slew or capacitance miss, without a margin.
Run 16 redid run 14's ECO and final stages with it::

    eco: 9_drt extracted worst setup -0.289 ns, worst hold -0.048 ns, 0 slew and 0 capacitance misses
    eco: 21 cells added, resized or moved; 0 nets routed again
    eco: 9_eco extracted worst setup 0.058 ns, worst hold 0.014 ns, 0 slew and 0 capacitance misses
    eco: nothing to repair

The line "0 nets routed again" counts only the nets whose wires the script
removed; the incremental global router had already taken the wires of the
changed nets, and sign-off's routing check found no open net. The count is a
weakness of the report line, not yet mended.

The sign-off of run 16 (flow of commit d5a5805) is the lane's first
``SIGNOFF PASS``; see Lane sign-off of run 16.
