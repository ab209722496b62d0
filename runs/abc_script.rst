##################
ABC mapping script
##################

The lane netlist is mapped by ABC inside the Yosys synthesis script. Three
ABC scripts were run on the lane RTL of that time (``BANDS = 2``), and the two
that gave usable netlists were carried through a quick floorplan of
877.2 x 1,030 um, global placement and ``repair_design``. No
``repair_timing`` was run, and slack was read at the slow corner.

===================================== ======== ================ ========= ==========
ABC script                            Cells    Cell area (um2)  WNS (ns)  TNS (ns)
===================================== ======== ================ ========= ==========
``map -B 0.9`` after ``dch -f``       26,204   about 389,000    -5.85     -1,114
Yosys default, ``-D 7272``            21,636   about 370,000    -6.66     -2,015
area-only ``amap``                    23,890                    unplaced
===================================== ======== ================ ========= ==========


Diagnosis
=========

The delay-driven default script gives 17% fewer cells and 5% less area, yet
after placement it is worse on both slack figures. Its worst slack is 0.8 ns
lower and its total negative slack almost twice as large. The paths behind
the difference were not analysed. The area-only script was not placed.


Decision
========

The synthesis script maps with
``+strash;dch -f;map -B 0.9;topo;stime -c;upsize -c;dnsize -c`` and no
buffering, and leaves buffering and sizing to ``repair_design`` in the
placed database. The larger cell count of this script is part of the lane's
excess over the plan, which the record Lane size at first synthesis takes up.


What was not checked
====================

The comparison used one RTL snapshot, a floorplan from the plan's estimate
rather than the sized outline, and no timing repair, so the slack figures
compare the scripts and say nothing about closure. It was not repeated on
the ``BANDS = 1`` netlist.
