############################################
Hand-off views of lane run 19 and top run 9
############################################

``make handoff`` collected the views of lane run 19 and top run 9 from their
final build, with the sign-off results of both levels beside them. It copies
and hashes files and starts no layout stage. The run took 3 s.

Pass on the build
=================

Each line gives the view, its size and how it compares with what sign-off
read. A few of the tool's lines::

    handoff: jte_lane sign-off verdict PASS
    handoff: jte_top sign-off verdict PASS
    handoff: jte_lane gds                  jte_lane.gds                            37036470 bytes, as sign-off of jte_lane (PASS) and jte_top (PASS) read it
    handoff: jte_lane netlist              jte_lane.v                               5325977 bytes, from final.odb as sign-off of jte_lane (PASS) read it
    handoff: jte_top  gds                  jte_top.gds                             69542834 bytes, as sign-off of jte_top (PASS) read it
    handoff: jte_top  sdc                  constraints/jte_top_crossings.sdc           1550 bytes, sourced by the mode files, not among sign-off's inputs
    handoff: manifest build/handoff/manifest.tsv, 20 files
    handoff: passed

============================ ======== ======= ============================================
View                         jte_lane jte_top Compared with sign-off
============================ ======== ======= ============================================
GDS                          1        1       same file as sign-off read
LEF                          1        0       same file as the top's sign-off read
Liberty                      3        0       same files as the top's sign-off read
netlist                      1        1       written with the final database that
                                              sign-off read
SPEF                         3        3       written with the final database that
                                              sign-off read
SDC                          3        3       mode files as sign-off read them, crossing
                                              bounds sourced by them
============================ ======== ======= ============================================

Failures on purpose
===================

A build folder of symbolic links to the same run, with the top's fast SPEF
removed and the lane's LEF replaced by an empty file, made the target fail
with exit status 2 from make. It collected nothing and removed the old
manifest (the folder is shortened here)::

    handoff: jte_lane lef empty: .../missing/jte_lane/jte_lane.lef
    handoff: jte_top spef fast_1p32V_m40C missing: .../missing/jte_top/final_fast_1p32V_m40C.spef
    handoff: FAIL, 2 views missing or empty in .../missing, nothing collected
    make: *** [flow/handoff.mk:15: handoff] Error 1

In a second such folder the top's GDS was replaced by the lane's. The target
passed, since the file exists, and reported the mismatch::

    handoff: jte_top  gds                  jte_top.gds                             37036470 bytes, differs from what sign-off read
    handoff: note: 1 files differ from what sign-off read

In a third folder both ``final.v`` files were removed. The target wrote each
netlist from its final database with OpenROAD and passed. Both written
netlists are byte for byte the same as the ``final.v`` that the final stage
wrote.

Not handed over
===============

``jte_top`` has no LEF or Liberty, because the flow writes abstracts for the
lane only. The SDC files source the sign-off tool's ``sdc.tcl``, which is not
in the hand-off. Sign-off's own extraction and its resolved constraints stay
under ``build/signoff``. The integration notes say what the chip team needs
to do about each of these.
