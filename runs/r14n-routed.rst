r14n routed: global and detailed routing of r14's tree
=======================================================

Trial r14n's tree database (RTL of commit 9290e53, placement and tree of run
r14, no repair after the tree) was routed with the flow of commit 8466ec9:
global routing at 8 threads, detailed routing at 12, both outside the stage
stamps, while runs r15 to r17 used the same machine. It is the only routed
database on this machine. Its timing is that of an unrepaired tree (setup
-623.1 ps, hold -488.2 ps before routing), so the run measures routability,
router time and memory, not closure.

Global routing
--------------

Pin access took 22.5 minutes and the routing 5.6, with five of the thirty
extra rounds, and the stage 33 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2962443       1665257           56.21%             0 /  0 /  0
  M3             4096159       1823125           44.51%             0 /  0 /  0
  M4             3119482       1190838           38.17%             0 /  0 /  0
  M5             3082235        409914           13.30%             0 /  0 /  0
  M6             2056324        290239           14.11%             0 /  0 /  0
  M7             2192582         64744            2.95%             0 /  0 /  0
  Total         17509225       5444117           31.09%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3962410 um
  [INFO GRT-0014] Routed nets: 582804

Against r08 (4,200 mm, 76.5 minutes of routing with all thirty extra rounds
and the clock rule dropped) the wire is 238 mm shorter and no layer is
closer to its capacity.

Detailed routing
----------------

The router ran its first round only (``DETAILED_ROUTE_END_ITERATION = 0``).
Pin access took 16.6 minutes and the round 2 hours 57 minutes, 3 hours 19
minutes for the stage, with a peak of 42.7 GB by the router's own count
(43.8 GB resident) and swap in use beside the other runs::

  [INFO DRT-0199]   Number of violations = 152595.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0   1652      0   1048      0     69      0     25      0
  EOL                  0      0   9917      0   2445      0   1333      0    139      0     15      0      1
  Metal Spacing      746      0   4690      0   5219      0   2408      0    591      0    186      0      4
  Recheck            113      0  18457      0  11629      0   2760      0    471      0     53      0     10
  Short                0     11  16583    576   3318     94   1990    102    380     13    113      7     12
  eolKeepOut           0      0  50697      0   8167      0   5853      0    624      0     68      0      3

The wire after the round is 3,169 mm on M2 to M7, with 5.77 million vias;
the antenna check after it found no net violation. The first round leaves
152,595 violations (r08: 168,278), most of them on M2 and M3, where the
pins are. Later rounds repair these, and each takes about as long again;
the time for them was not available in this session.

The routed layout, with each violation of the router's report drawn in red
over the cells:

.. image:: r14n-routed.png

The fill and final-report stages followed (``6_final.odb`` and its SPEF).
The GDS was not written, and the timing group of sign-off started on
``6_final.odb`` crashed when the disk filled; no sign-off figure of the
routed database exists.
