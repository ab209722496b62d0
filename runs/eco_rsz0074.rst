ECO round 2 and RSZ-0074
========================

The ECO stage repairs the routed top in two rounds, each on its own
extraction. In top run 8 the setup repair of round 2 stopped at once with an
error, so the round only repaired hold and the stage ended at +0.015 ns. The
stage was run again in a scratch build folder from the detailed route of top
run 8 (``9_drt.odb`` and its extracted SPEF), with the openroad commands of
the ``9_eco.odb`` recipe and ``THREADS=3``. The ECO scripts are those of top
run 8 (``flow/eco.tcl``, ``eco_extract.tcl``, ``setup.tcl``, ``extract.tcl``
and ``report_stage.tcl`` are unchanged since then), so the error came back
exactly::

    eco: 9_eco extracted worst setup -0.115 ns, worst hold 0.080 ns, 0 slew and 0 capacitance misses
    [WARNING RSZ-0075] makeBufferedNet failed for driver _13114_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout14574/X' and net 'net14560' at grid (2761200, 1551600): found route to 1 pins, expected 5
    eco: setup repair stopped: RSZ-0074

Cause
-----

On a routed database, ``repair_timing`` sets the parasitics source to
detailed routing, and the resizer then builds the tree of every net it
rebuffers or unbuffers from the global router's routes in memory. It walks
the route from the driver's gcell and counts the loads that it reaches. A new
session holds no routes until they are loaded from the guides in the
database, and ``global_route -start_incremental`` does not load them. Written
out with ``grt::write_segments`` right after ``-start_incremental``, the router
held routes of 0 nets in the round-2 session. After ``grt::have_routes`` it
held routes of all 23,535 nets, 19 segments for net14560.

The database was complete. Every one of the 23,535 routable nets of round 1's
output has guides and a wire, net14560 included (19 guides, all six pins in
guided gcells). The net was made by round 1's ``repair_design`` (fanout
buffer ``fanout14574``) and holds five loads, three of them antenna diodes.
With the empty route, the walk found only the load in the driver's own gcell::

    [DEBUG RSZ-repair_net] pin ANTENNA_14/A grid (2761200 1551600) layer 1
    [DEBUG RSZ-repair_net] pin fanout14574/X drvr grid (2761200 1551600) layer 1
    [DEBUG RSZ-groute_bnet] load ANTENNA_14/A (2761.20, 1551.60) cap 0.002 ...

Net ``_09835_`` (driver ``_13114_/Y``) had no load in its driver's gcell, so
its tree came back empty (RSZ-0075). Round 1 never met the error because its
setup repair found no violation. Leaving buffering out did not avoid it,
most likely because buffer removal builds the same tree (fanout14574 is a
buffer, and the repair with routes loaded removed it). Placement was not the
cause, since the saved guides of net14560 reach all its pins once loaded.

Fix
---

``flow/eco.tcl`` now calls ``grt::have_routes`` after ``global_route
-start_incremental``. This loads the saved guides into the router, and the
stage stops with an error if some routable net has no guide, since the
router then loads none. With the guides of net14560 cleared in a copy,
``grt::have_routes`` returned 0, so the check fails on such a database. The
load comes after ``-start_incremental``, which initializes the router again on
a routed design. With the load placed before it, the repair gave the same
result but reported ``EST-0026 Missing route to pin`` on two nets whose
drivers it resized. The ``catch`` around the setup repair stays, so that any
other stop is still reported.

With the routes loaded, the walk of net14560 reached all five loads, and the
setup repair ran through 18 iterations (1 buffer removed, 3 cells sized up)
to an estimated +0.247 ns, which the extraction after the round confirmed.
It removed ``fanout14574``, changed ``fanout14573`` from dlygate4sd3_1 to
dlygate4sd2_1, and sized up ``place9457`` and ``place9460`` from buf_1 to
buf_4.

Results
-------

Round 2 on the same round-1 database (``9_eco.odb`` of the scratch round 1,
whose report lines equal those of top run 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top run 8 flow)
     - After (routes loaded)
   * - Setup at the start of round 2 (extracted)
     - -0.115 ns, 14 endpoints
     - -0.115 ns, 14 endpoints
   * - Setup repair
     - stopped with RSZ-0074
     - 18 iterations, 1 removed, 3 sized up
   * - Cells added, resized or moved
     - 2
     - 3
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Setup after round 2 (extracted, slow)
     - +0.015 ns
     - +0.247 ns
   * - Hold after round 2 (extracted, fast)
     - +0.080 ns
     - +0.080 ns

Before the error, the repair had already sized up two buffers (``place9457``
and ``place9460``, buf_1 to buf_4). These are the two cells in the "before"
column, and they gave the +0.015 ns of top run 8.

The whole stage with the fix, from ``9_drt.odb`` through the delay-cell
step, gave the same report lines as the round above, with no RSZ-0074,
RSZ-0075 or EST-0026 in either round::

    eco: 9_drt extracted worst setup 0.467 ns, worst hold -0.106 ns, 2 slew and 0 capacitance misses
    eco: 25 cells added, resized or moved; 23 nets routed again
    router markers 0
    antenna violations 0
    eco: 9_eco extracted worst setup -0.115 ns, worst hold 0.080 ns, 0 slew and 0 capacitance misses
    eco: 3 cells added, resized or moved; 0 nets routed again
    router markers 0
    antenna violations 0
    eco: 0 delay cells for hold added

Run times at three threads were 1277 s for round 1 (1022 s with the fix),
about 60 s for each extraction, 597 s for round 2 before the fix and 560 to
583 s after it, and 47 s for the delay-cell step.

Not checked
-----------

Sign-off was not run on the repaired database, and neither was the final
stage. The first extraction of the stage was not run again, since its SPEF of
top run 8 was copied. The delay-cell step (``flow/eco_hold.tcl``) also starts an
incremental route without loading routes. It adds its cells by name and
does not rebuffer, so it was left as it is. Round 1's ``repair_design``
still runs with no parasitics source (``EST-0027 no estimated parasitics.
Using wire load models``) and, with buf_1 and buf_2 excluded, chose
``sg13g2_dlygate4sd3_1`` for its fanout buffers (``fanout14573``,
``fanout14574``). That was not changed here. The count of nets routed again
reads 0 in round 2 although cells were resized, so those nets had no wire
when they were counted. The router routed them (0 markers), but why they had
lost their wires was not traced.
