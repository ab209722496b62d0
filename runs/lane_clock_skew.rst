Lane core_clk skew: where the 0.742 ns comes from
=================================================

The lane's core_clk spread is 0.742 ns at the slow corner in its final
report and in flat timing (lane runs 16 and 17), against the plan's 0.7 ns.
Its stage reports show it growing with the wiring::

    7_cts.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.842  mean  1.946  max  2.007  spread  0.166 ns
    8_grt.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  2.109  mean  2.226  max  2.591  spread  0.482 ns
    final.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.858  mean  2.046  max  2.600  spread  0.742 ns

A script run on the final database of lane run 17 (slow corner, extracted
parasitics, core_clk pin undriven with a 0.23 ns slew) grouped the registers
by the clock gate above them::

    GROUP port core_clk                                   2464 min 1.769 mean 1.876 max 2.237
    GROUP u_measure.u_band_engine.g_band[0].u_gate.u_cell  266 min 1.725 mean 1.781 max 1.866
    GROUP u_measure.u_band_engine.u_gate_mac.u_cell        258 min 1.662 mean 1.689 max 1.726
    GROUP u_stim.u_gate.u_cell                             290 min 1.836 mean 1.916 max 2.442

The stimulus gate's late registers set the top of the spread. Walking its
tree down shows where (buffer, cell, place in um, output arrival in ns)::

    BUF clkbuf_3_7_0_u_stim.gated_clk sg13g2_buf_8 at (283, 1005) out 1.739
      BUF clkbuf_leaf_29_u_stim.gated_clk sg13g2_buf_8 at (473, 1194) out 2.395
      BUF clkbuf_leaf_28_u_stim.gated_clk sg13g2_buf_8 at (493, 1225) out 2.379
      BUF clkbuf_leaf_27_u_stim.gated_clk sg13g2_buf_8 at (323, 1244) out 2.406
      BUF clkbuf_leaf_26_u_stim.gated_clk sg13g2_buf_8 at (313, 1187) out 2.408
      BUF clkbuf_leaf_25_u_stim.gated_clk sg13g2_buf_8 at (172, 1172) out 2.404
    BUF clkbuf_3_6_0_u_stim.gated_clk sg13g2_buf_8 at (201, 1009) out 1.720
      BUF clkbuf_leaf_24_u_stim.gated_clk sg13g2_buf_8 at (167, 1274) out 1.960

clkbuf_3_7_0 stands south of the row of tables (y 1024 to 1143) and drives
five leaf buffers north of it: that one net takes 0.65 ns, against 0.24 ns
for its neighbour clkbuf_3_6_0, whose leaves lie north-west of it. The tree
builder places buffers as if wires ran straight over the tables, where
Metal2 to Metal4 cannot pass; the router takes such nets round through the
channel between the tables or east of them.

One remedy was tried in a scratch copy of the flow (``THREADS=8``, from the
placed database of lane run 17, through global route): after the tree, each
clock net that crosses the row got a buf_8 at the far mouth of the channel
between the tables, driving the far-side pins, so that the crossing wire
carries one input pin only. Fourteen nets were found and buffered::

    cts: table row y 1024.4 to 1143.2, channel at x 271.8
    cts: clknet_3_7_0_u_stim.gated_clk from clkbuf_3_7_0_u_stim.gated_clk crosses the tables to 6 pins
    cts: 14 clock nets across the tables buffered at the channel

It made the spread worse at both stages that it reached, and the latest
register did not move::

    7_cts.rpt:  ... min  1.726  mean  1.962  max  2.245  spread  0.519 ns   (lane run 17: 0.166 ns)
    8_grt.rpt:  ... min  2.022  mean  2.264  max  2.608  spread  0.586 ns   (lane run 17: 0.482 ns, max 2.591)

The new buffers add a stage to the crossing branches that the tree builder
does not rebalance, and the crossing nets still take the long way. The
remedy was dropped and is not in the flow. What remains to try: a tree that
treats the far side of the row as its own region, with its branch buffered
in the channel and balanced as one, or the row of tables moved to the north
edge so that no register lies beyond it.

The flow now takes a third remedy, recorded with its figures in Lane runs 18
and 19: each clock gate whose registers lie on both sides of the row gets a
clone on the far side, so that no gated tree crosses the tables. The final
report of lane run 18 gives a spread of 0.465 ns::

    final.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.871  mean  2.000  max  2.337  spread  0.465 ns
