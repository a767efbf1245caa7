r02: floorplan and global placement at full size
================================================

The netlist of :doc:`r01-first-synthesis` was placed in the 466.56 x 311.04 um
core sized from it. The floorplan, macros, ports, grid, taps and scan chains
all came out as planned, but global placement took 57 minutes and the
placer's timing repair grew the cells by a fifth.

.. image:: r02-global-place.png

What the checks found
---------------------

``check_floorplan.tcl`` on ``3_3_place_gp.odb`` passed every item but one::

  core 466.560 x 311.040 um, width to height 1.500
  utilization 63.2% (cells 88550 um2, macros 3210 um2)
  FAIL utilization 63.2% is outside 51 to 57%
  SLVT 0.0% of 822656 cells
  chain 0: 2440 flops on clk_core
  ...
  chain 15: 123 flops on clk_cfg

The 16 chains hold all 36,725 scan flops, 2,440 or 2,441 in each
``clk_core`` chain. ``check_constraints.tcl`` passed in func and in shift.

Cause
-----

Utilization was 54.2% at the floorplan. The timing-driven placer runs
``repair_design`` twice on the way, and with paths 1.9 ns over the period it
inserted about 17,000 buffers and resized about 190,000 cells, taking the
cells from 75,000 to 88,550 um2 (102,100 um2 with the placer's padding, a
target density of 0.73 against the 0.62 set). Routability mode then ran 11
rounds without reaching its target and kept its best state::

  [INFO GPL-0041] Total routing overflow: 179.1029
  [INFO GPL-0042] Number of overflowed tiles: 3634 (0.80%)
  [INFO GPL-0043] Average top 0.5% routing congestion: 1.0710
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The picture shows no hot spot at the macros or their channels; the cells
fill the core evenly, because the whole core is over-full.

.. list-table:: Time of the continuous-integration part of the flow, 8 threads
   :header-rows: 1
   :widths: 50 25

   * - step
     - time
   * - synthesis (canonicalize, Yosys, database)
     - 20 min 07 s
   * - floorplan, of which 2 min 28 s timing repair
     - 3 min 41 s
   * - macros, taps, grid, ports
     - 1 min 20 s
   * - global placement
     - 56 min 59 s
   * - total
     - 82 min

Fix
---

None in the flow: the cause is the size and depth of the RTL. Cutting the
placer's timing mode or density would only hide it. The outline stays sized
for the planned 54% and will be sized again from the next synthesis. The
SDC became an input of the floorplan stage rather than of synthesis, so that
a change to the constraints reruns 5 minutes of flow instead of 25.

Not checked
-----------

Global routing, the congestion map and timing after detailed placement were
not reached in this run. The early sign-off run on this database is in
:doc:`r03-placement`.
