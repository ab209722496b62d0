############################
Lane size at first synthesis
############################

The plan sized each lane partition at about 18,000 cells and the top at
about 10,500, with two measurement bands per lane. The first synthesis of
the lane with ``BANDS = 2`` came out almost half as large again::

    synth: jte_lane has 26357 cells, 26346 without buffers and ties, 3957 flops, 3 macros

The measurement unit took about 14,000 of these cells. A second netlist of
the same parameter set gave 26,025 cells and 3,694 flops, and the top came to
15,343 cells and 3,424 flops beside its three SRAMs and the four lane
instances.


Decision
========

``BANDS`` is the only sizing parameter, and the specification allows 1 to 3.
Each band removed takes about 2,700 cells off the lane, so
``BANDS = 1`` brings the lane nearest the plan and was adopted. The lane then
measures band 0 only, and ``res_band`` is constant 0. The sign-off
configurations list the new constant outputs, and the specification (Levels
and partitions) gives the figures. The next synthesis gave::

    synth: jte_lane has 23257 cells, 23245 without buffers and ties, 3405 flops, 3 macros

====================== ============== ============== ==============
Quantity               Plan           BANDS = 2      BANDS = 1
====================== ============== ============== ==============
jte_lane cells         18,000         26,357         23,257
jte_lane flops                        3,957          3,405
jte_lane outline (um)  877.2 x 1,030  877.2 x        877.2 x
                                      1,440.18       1,304.10
jte_top cells          10,500         15,343         15,630
====================== ============== ============== ==============

The top does not depend on ``BANDS``. Its second figure comes from a later
RTL of the top.


What stays open
===============

The lane is still about 29% over the plan and the top about 49% over. The
outlines are sized from the netlist by the rule in the specification
(Floorplan, Sizes), so the lane outline is 1,304.10 um tall instead of
1,030 um and the top strip 294.84 um instead of about 190 um. Every
later run uses the ``BANDS = 1`` netlist. No run with ``BANDS = 3`` was made.
