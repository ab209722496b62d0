##################
Top runs 3 to 5
##################

All three ran in the shared build with ``THREADS=8`` on the views of lane
runs 15 and 16.

Run 3 buffered every top port. The SerDes ports sit on the south edge under
the lanes, their buffers found no row nearby, and global routing overflowed
under the lanes (Metal3 5,227, Metal2 1,418, total 7,132). The run was
stopped. ``flow/place.tcl`` now removes the top's buffers in front of lane
pins.

Run 4 routed with no overflow. One ECO round passed the extracted detailed
route (+0.440 ns setup) and repaired hold; the final extraction then showed
-0.528 ns on a path to the capture SRAM's A_DIN[59] through a buf_1 that
drove 0.178 pF. The ECO stage now runs two rounds, and calls repair_design
only on real slew or capacitance misses.

Run 5: placement -0.061 ns (ideal clocks, 38.1%); after the tree -0.196 ns,
core registers at 3.49 ns and the ring registers delayed to 2.94 ns; global
route +0.078 ns in two rounds, no overflow, 39.8%; detailed route +0.037 ns,
0 markers. The ECO rounds read::

    eco: 9_drt extracted worst setup 0.545 ns, worst hold -0.131 ns, 0 slew and 0 capacitance misses
    eco: 9_eco extracted worst setup 0.250 ns, worst hold -0.138 ns, 0 slew and 0 capacitance misses
    eco: hold u_lane0/scan_in[2] -0.138 ns, setup 5.225 ns
    eco: 1 delay cells for hold added

Final, extracted: setup +0.250 ns (slow), hold +0.026 ns (fast), utilization
39.8% (standard cells 392,540 um2, macros 235,850 um2, die 3,656.64 x
1,757.70 um; at 56% the die would be 3,656.64 x 1,630.92 um).

Whole sign-off of run 5 (commit 8dfe326), the tool's verdict::

    SIGNOFF FAIL jte_top (not signed off): 24 passed; failed: routing, lvs, parasitics; open: drc, slack, electrical; not applicable: frozen, rebuilt, faults, record
    fail opens: 1 of 23578 signal nets open: hold_delay_014789 (hold_delay_014807/X on Metal1 at 894.215 1322.033 um does not reach u_lane0/scan_in[2])
    fail port_buffers: 165 ports meet logic with no buffer or pad between: lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3, scan_in[0] and 160 more
    fail output_hold/shift/fast_1p32V_m40C: -0.014911 ns (at least 0), u_lane0/scan_out[2] to scan_out[2]
    fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2921.08, 1630.35) ...

The open net is a fault of ``flow/eco_hold.tcl``: it legalized the delay
cell 1 mm from the lane pin, and ran detailed routing with no global route
for the new nets. The clocks, power, IR, LVS apart from that net, antenna,
levels and bench checks passed; shift-mode port skew is met at the top.
