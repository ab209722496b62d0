################
Scan chain ends
################

The lane has three scan chains (two on core_clk of 1,639 flops each and one
of 127 flops on lane_clk) and the top adds three of its own. Chains are
stitched in name order after scan insertion and again in placement order
after global placement. Each restitch must hand the ``scan_out`` port from
the old last flop to the new one. Sign-off of placed and routed lanes found
three faults at that hand-over, and the project's own scan checks confirmed
one of them. The own X check found a fourth fault in the choice of the last
flop.


Findings
========

In the synthesized netlist each ``scan_out`` bit is driven by a buffer from
the single tie-low cell, not by a tie cell. The first stitching kept that
buffer, and sign-off's structure check on ``5_gplace.odb`` reported::

    drivers: 3 nets with drivers that can fight: scan_out[0], scan_out[1], scan_out[2]

The restitch then deleted whatever drove the old ``scan_out`` net, but it
left the old last flop's net named ``scan_out[0]``. The written netlist drove ``scan_out[0]`` twice, which sign-off of lane run 1
and the own scan checks on the same layout showed::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail registers: 108 of 3405 registers' next states differ from the synthesised netlist: ...
    jte_lane chain  0:   205 flops, breaks, 2 scan loads after scan_out[0], clocks core_clk
    chain  0: length  1639, pattern out after    -1 shifts, 0 wrong bits, 1703 unknown  FAIL

In run 4 the restitch deleted a buffer that the timing-driven placer had put
on the chain end's net, because its name matched ``sg13g2_buf_``. That buffer
also drove logic::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": _28367_.A
    fail registers: 2 of 3405 registers' next states differ from the synthesised netlist: map_cn[9], u_stim.waiting_cn[9]

In the top, chains 12 and 14 end on ``u_map2.entry[0][2]`` and
``u_ring.service_data[56]``, which have no reset. Their ``scan_out`` pins are
therefore unknown after reset in functional mode::

    xcheck: scan_out[12] unknown at 87 ns
    xcheck: scan_out[14] unknown at 87 ns
    FAIL xcheck: 3024 unknown samples of control outputs


Fix
===

``flow/scan_chains.tcl`` now deletes only a tie cell, or a buffer fed by a
tie, on the old ``scan_out`` net, and renames any left-over net that still
carries the port's name. It is a stamped input of ``3_scan`` and
``5_gplace``, so a change to it reruns both stages. Chains still never end on
a ``stage1`` or Gray launch flop. The top's reset-less chain ends have no
fix in the flow yet.

====================================== ======================== ==================
Check on the lane                      Run 1 (before)           Run 11 (after)
====================================== ======================== ==================
sign-off structure, drivers            scan_out[0] fights       0 findings
sign-off equiv, registers              108 of 3,405 differ      3,405 of 3,405
sign-off rtl, registers                108 of 3,478 differ      3,478 of 3,478
own scan trace, chain 0                breaks after 205 flops   not rerun
own scan shift, chain 0                1,703 unknown bits       not rerun
====================================== ======================== ==================


What stays open
===============

Sign-off compares the netlists with ``scan_en`` at 0 and leaves the
``scan_out`` pins out, so only the own scan shift simulation proves the
chains, and it has not been run on run 11 or on the routed top. Top chains 12
and 14 still need to end on a flop with a reset, as the specification
requires. In shift mode the lane's last lane_clk flop reaches ``scan_out[2]``
with a hold miss of 0.42 ns (see Lane sign-off of run 11).
