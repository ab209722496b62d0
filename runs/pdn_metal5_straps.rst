##############################
Metal5 straps in the lane grid
##############################

The lane's power grid has Metal1 followpin rails on every row and vertical
TopMetal1 straps 3.6 um wide at a pitch of 75.6 um, with VSS and VDD 37.8 um
apart. The plan also calls for horizontal Metal5 straps in the partitions,
which cross the cell rows and the SRAMs' Metal4 supply pins. The SRAMs have
their own Metal5 grid over those pins.

The first two attempts to add core Metal5 straps stopped in ``pdngen``. The
first used the TopMetal1 pitch for both nets, the second gave each net its
own offset onto a rail of the same net. The fault was reproduced on the
lane's ``3_scan.odb`` with one strap pair at a pitch of 75.6 um, which gave
34 warnings of the form below and then the error::

    [WARNING PDN-0178] Remaining channel (4.8000, 154.7600) - (872.1600, 170.3200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.


Diagnosis
=========

``pdngen`` places a strap by its centre, so every variant tried put each
Metal5 strap directly on a Metal1 rail of its own net. That rail then gets no
via stack to TopMetal1, because the stack would have to pass through the
strap of its own net and ``pdngen`` places none there. The channel repair
then tries to add a strap between rails that are only 3.78 um apart and
fails.


Fix
===

``flow/pdn.tcl`` centres each Metal5 strap between two rails. The first net
is offset by 1.5 rows, the other net lies 9 rows higher, the straps are
1.8 um wide and repeat every 75.6 um, and each is joined to TopMetal1.
``pdngen`` then finishes and the grid is connected::

    [INFO PDN-0001] Inserting grid: core
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

No core strap crosses an SRAM.

======================================= ===================== =================
Grid                                    pdngen                Metal5 over rows
======================================= ===================== =================
strap on a rail of its own net          PDN-0179, stops       none
strap centred between rails (1.5 rows)  finishes, connected   one pair every
                                                              75.6 um
======================================= ===================== =================

Lane runs 1 to 11 and the sign-off of run 11 use this grid. Sign-off's grid
check found no supply pin on a wrong net and no cut-off shape on VDD or VSS.


What was not checked
====================

Static IR drop has not been measured on this grid. The sign-off IR check
could not run on run 11, because its power analysis stopped on the
parasitics file (see Lane sign-off of run 11). The IR-drop limit is shared as
1.5% in the partition and 1.5% in the top, and neither share has a figure.
