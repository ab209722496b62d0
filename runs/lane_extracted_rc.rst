############################################
Extracted RC against the placement estimate
############################################

From placement to detailed routing the flow estimates wire parasitics from
per-layer resistance and capacitance set in ``flow/setup.tcl``. The final
stage extracts the routed lane with OpenRCX and the kit's rules and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off does. Twice the extracted timing came out far worse than every
estimate before it.


Run 1 with the technology LEF's wire values
===========================================

Lane run 1 closed timing on the estimate (+0.056 ns after global route), and
run 2 routed its database with 0 router markers. Run 3 extracted it::

    slack setup core_clk  slow_1p08V_125C  worst   -3.558  total   -919.045  failing 719
    utilization 93.9% of 1118010 um2

Sign-off of the same layout added slew and capacitance failures::

    fail slew/func/slow_1p08V_125C: 138 pins over; worst _24272_/A 4.835 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 26 pins over; worst u_stim.u_wander.u_macro/A_DIN[7] 1.476 ns (at most 0.476)

The worst path ran from ``rb_addr[7]`` to ``measure_rb_rdata[13]`` through
nets of 0.22 pF on one ``nor3_2``. The estimate used the technology LEF's wire
values, about 2.5 times below the extracted capacitance, so placement, repair
and the global-route estimate all saw the routed nets as far too fast. The fix
was ``set_layer_rc`` with the kit's own correlated layer values (Metal2
1.69121e-4 pF/um, for example), which gives a 450 um net 0.084 pF in the
placement estimate.


Run 8 with the kit's layer values
=================================

Run 8 used the kit's values and closed on the estimate again, with
+0.130 ns after detailed routing. Extraction still gave::

    slack setup core_clk  slow_1p08V_125C  worst   -1.192  total    -90.763  failing 136

The worst path runs from ``u_measure.u_band_engine.window[1]`` to
``result_carry`` through nets of 0.10 to 0.20 pF. On its six nets the
extraction gave 1.14 to 2.18 times the estimated wire capacitance
(``window[1]/Q`` 0.1037 pF estimated, 0.1907 pF extracted). The fix scales
the estimated capacitance by 1.6 at the slow corner, 1.45 at the typical and
1.3 at the fast corner. The files of run 8 are kept in
``build/flowroute/lane_run8``.


Result
======

With the scaled values the placement reads worse (-0.629 ns and 45 failing
endpoints in run 9, against +0.057 ns in run 8), so repair now sees the long
nets before routing. Run 11 then ended positive after extraction.

======= ======================== =============== =============== ==========
Run     Wire model               Estimate after  Extracted       Failing
                                 detailed route  (slow)          endpoints
======= ======================== =============== =============== ==========
1 to 3  technology LEF           +0.055          -3.558          719
8       kit layer values         +0.130          -1.192          136
11      kit values x 1.6 (slow)  +0.024          +0.167          0
======= ======================== =============== =============== ==========


What was not checked
====================

The factor rests on the six nets of one path. No correlation over all nets
of a routed lane was made. Run 11 extracts 0.14 ns better than its estimate,
so the estimate is now on the pessimistic side for its worst path. Hold at the fast
corner is still -0.019 ns on 4 endpoints after extraction in run 11. The
runs table and Lane run 11 give the other figures of that run.
