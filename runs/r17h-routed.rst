r17h routed: the frozen RTL's tree through detailed routing and GDS
====================================================================

Trial r17h is run r17's clock tree (the frozen RTL of ccf2c12, placement
with the flow of 202b993, tree and setup repair with that of f12ee97) with
hold repaired once more and routed globally without overflow (r17 record,
sections Hold after the tree and Global routing of r17h). This record
takes it through detailed routing, fill and GDS with the flow's own stages
(``do-5_2_route do-5_3_fillcell do-5_route do-finish do-gds`` with
``FLOW_VARIANT=r17h``, outside the stage stamps, at 12 threads) and the
configuration of commit 0facb72, whose routing section is that of r17's
flow: the router's first round only (``DETAILED_ROUTE_END_ITERATION = 0``),
no repair at global routing and no antenna repair after it. Two short
analysis sessions (up to 8 GB) ran beside the router's pin access, and
nothing else during its round. It is the first routed database of
the frozen RTL.

Detailed routing
----------------

Pin access took 13.0 minutes, the first round 2 hours 17 minutes, and the
stage 2 hours 36 minutes (r14n: 16.6 minutes, 2 hours 57 minutes and 3
hours 19 minutes)::

  [INFO DRT-0199]   Number of violations = 159545.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      0      0      2      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0      0   1739      0    960      0     56      0     18      0
  EOL                  0      0  10335      0   2696      0   1377      0    141      0      6      0      0
  Metal Spacing      744      0   5039      0   6094      0   2460      0    550      0    158      0      1
  Recheck             89      0  18556      0  11854      0   3015      0    526      0     38      0      4
  Short                0     19  18033    655   3730     87   1932     95    370     10     79     13     11
  eolKeepOut           0      0  52342      0   9031      0   6007      0    636      0     37      0      0
  [INFO DRT-0267] cpu time = 19:09:19, elapsed time = 02:16:58, memory = 35845.91 (MB), peak = 47783.88 (MB)
  Total wire length = 3231823 um.
  Total number of vias = 5954762.

The wire is 3,232 mm on M2 to M7 (M2 804, M3 1,139, M4 859, M5 247, M6
149, M7 34 mm). The first round leaves 159,545 violations against r14n's
152,595, in the same classes and on the same layers: M2 end-of-line
keep-out 52,342, M2 shorts 18,033, M2 rechecks 18,556.

Memory: the router counted a peak of 47.8 GB, and the process held 48.9 GB
resident with up to 48 GB more in swap (about 85 GB in all at 90% of the
round). The machine's 32 GB of swap was two thirds full at 30% of
the round, when a swap file of 16 GB was added, and the 48 GB were within
2.3 GB of full at 90%, when another of 12 GB was added. ``scripts/check_memory.sh`` asks for 96 GB of memory
and swap together before ``make route``, which this run needed.

Fill, final report and GDS
--------------------------

Fill and the final database took under a minute each; the flow's final
report extracted the routed database (596,531 nets, ``6_final.spef``) and
ran its own IR analysis, and ``do-gds`` streamed the GDS in a minute, 182
minutes after the router started. The flow's IR analysis, with its own
defaults (every top strap a source and its own activity), gave VDD an
average drop of 19.7 mV and a worst of 232 mV (36.8% of 0.63 V) at SS with
1.15 W; sign-off's own IR check, with the bumps of the specification, has
not run. The final report's SPEF reader skipped two nets of the repair's
copy of a clock gate (``clone_1_u_decision/_5429_`` and
``clonenet_1_u_decision/_2684_``), whose flat names hold a slash that the
reader takes for a level of hierarchy; ``scripts/report_timing.tcl``
reads the same SPEF and leaves them without parasitics too.

The routed layout, with each of the 53,654 markers of the router's report
(``5_route_drc.rpt``, which merges the round's 159,545) drawn in red over
the cells (``scripts/layout_png.py``):

.. image:: r17h-routed.png

Timing with the extracted parasitics
------------------------------------

``scripts/report_timing.tcl`` on ``6_final.odb`` with ``6_final.spef`` read
at both corners (``REPORT_PARASITICS=spef``, tree built), against the same
report with the placement estimate and with the global routes'
parasitics on the same tree:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - r17h, SS in func
     - placement estimate
     - global routes
     - extracted
   * - setup WNS (ps)
     - -147.9
     - -369.5
     - -475.2
   * - setup TNS (ns)
     - -415.9
     - -740.6
     - -656.3
   * - failing setup endpoints
     - 6,809
     - 8,361
     - 8,387
   * - hold WNS at FF (ps)
     - 10.0
     - -66.3
     - -83.4
   * - ``clk_cfg`` setup (ps)
     - -71.5 (r17)
     - -105.7 (``cfg_rdata[0]`` only)
     - -94.9

The worst path (-475.2 ps) runs inside lane 5 of the prediction array,
from ``s2_edge_select`` to ``s3_tap``: a ``BUFx2`` drives 49.7 fF at a slew
of 410 ps, and the ``INVx2`` behind it, with 29 loads, takes 522 ps, while
the launching register is clocked 122 ps after the capturing one (891.2
against 769.2 ps, 74.2 ps of it given back as common path). The routes
added load that no repair after global routing took away, since the flow
skips that repair (``SKIP_INCREMENTAL_REPAIR = 1``) to save its time at
this size. The ``clk_cfg`` group's worst path is the ``BUSY`` read into
``cfg_rdata[0]`` from ``u_cu_in/used``, whose ``NAND3x1`` drives 23.6 fF
at 395 ps of slew. Hold fails at FF on 492 endpoints of 88 registers, the
worst on the ``above`` line RAM's write data (``u_above_in/ram_wdata``,
-83.4 ps, 71 endpoints) and the SRAM pins ``wd_in`` and ``addr_in``.

``scripts/check_targets.tcl`` on the final database with its SPEF::

  gated flops: 38094 of 38155 (99.8%), 98.7% behind two gates or more
  SLVT cells: 140937 of 598350 (23.6%)
  utilization 63.7% (cells and taps 70786 um2, macros 3210 um2, core 116159 um2)
  FAIL utilization 63.7% is outside 51 to 57%
  slow clk_core: mean insertion 763.8 ps, setup skew 537.0 ps
  slow clk_cfg: mean insertion 769.4 ps, setup skew 107.3 ps
  slow: clk_core and clk_cfg insertion 5.6 ps apart
  fast clk_core: mean insertion 446.5 ps, setup skew 336.4 ps
  fast clk_cfg: mean insertion 428.7 ps, setup skew 74.1 ps
  fast: clk_core and clk_cfg insertion 17.7 ps apart

Clock arrivals
--------------

``scripts/clock_survey.tcl`` on the final database with its SPEF (the
signoff SDC helper's own measure of each register's arrival) gives, at
SS::

  clk_core: 38032 registers, mean 763.8 ps; min 1% 10% 50% 90% 99% max: 409.1 689.2 714.5 758.3 824.9 874.1 962.9
  clk_cfg: 123 registers, mean 769.4 ps; min 1% 10% 50% 90% 99% max: 763.7 763.9 765.1 767.8 776.5 777.6 777.7
  u_cg_core.u_icg/CLK clk_core slow 179.1 ps
  rst_core$_DFF_P_/CLK clk_core slow 831.2 ps
  clock cells by name: clkbuf 5580 clkload 2527 wire 332 delaybuf 475 clk_cfg_delay 37 clk_wake_delay 21 hold 4907

Four fifths of the ``clk_core`` registers arrive within 110 ps of each
other (714.5 to 824.9 ps), and the slowest 1% lie from 874 to 963 ps; the
minimum is the wake branch, which the flow clocks 350 ps early on purpose.
The root gate's clock pin, six microns from the port, is reached only at
179.1 ps: the tree builder gave the port net a tree of its own, because
besides the root gate it clocks the core reset register (``rst_core``),
which sits among its loads in the die and ends at 831.2 ps. Those 179 ps
are common to every ``clk_core`` register and cost nothing inside the
clock, but ``clk_cfg`` has to be delayed by as much (37 delay buffers), and
the crossings between the two clocks carry the derate on both. The tree
holds 475 balancing delay buffers, 21 of them in one run behind the root
gate for the registers that it clocks directly.

Scan shift on the routed netlist
--------------------------------

``tests/scan/run_scan.sh`` on r17h's ``6_final.odb`` (netlist written from
the database, Verilator at ``-O0``) passed in 1,627 seconds::

  chains: lengths 2535 2535 2536 2535 2536 2535 2536 2535 2536 2535 2536 2535 2536 2535 2536 123, 38155 of 38155 scan flops, 977 leaf gates
  chain 14 holds u_above_in/word_col[0]$_DFF_P_ behind leaf gate u_above_in/_4627_, enable 0 in every shift cycle
  chain 15 holds u_cfg_regs/cfg_rdata[0]$_DFF_P_ behind leaf gate u_cfg_regs/_984_, enable 0 in every shift cycle
  SCAN PASS 16 chains, 38155 flops, 2792 cycles

Commit 7e0c5ef holds the root gate at the port (``FIRM``) through the tree,
since the tree builder had moved it from x = 6.3 um, where ``clock.tcl``
put it, to x = 201.3 um. Two trials of ``clock.tcl`` and
``clock_tree_synthesis`` on r17's placement, with nothing after the tree
and the placement estimate at SS, one with the old ``clock.tcl`` and one
with the new:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree only, r17's placement, SS
     - root gate free
     - root gate held
   * - root gate after the tree (x, um)
     - 201.3
     - 6.3
   * - root gate clock pin (ps)
     - 178.3
     - 58.6
   * - ``clk_core`` mean insertion (ps)
     - 755.3
     - 724.8
   * - 10%, 50%, 90% of the registers (ps)
     - 709.7, 753.7, 794.3
     - 679.4, 723.4, 763.9

The held gate saves 30.5 ps of mean insertion, not the 120 ps that it
gains at its own pin, because the gated tree then runs its own trunk from
the port to the middle of the die; the spread is unchanged. The gain is
that the trunk is gated with the rest, as the plan has it, and that
``clk_cfg`` needs that much less delay to match.

Sign-off
--------

``signoff run signoff/grison_imd.toml --only decks -D
results=build/flow_r17/results/asap7/grison_imd/r17h -j 4``, beside the
timing group and the scan test, took 52 minutes:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - check
     - verdict
     - figures
   * - drc
     - fail
     - 20 rule items fail with 2,272 markers in the 250 windows read (M4.S.2
       839, M6.W.2 425, M4.S.1 344, M4.AUX.3 287, V4.S.1-2-3 162), besides
       77,404 markers in rules that stock blocks break too; the GDS equals
       the database (wires, vias, pins and cells)
   * - lvs
     - fail
     - 11,096 shorts, VDD to VSS among them; 0 of 596,533 nets open, and
       wells, devices and the 468 port labels pass

The classes are r14n's (19 items, 2,153 markers; 10,546 shorts): what the
router's later rounds would work on is still there.

``signoff run signoff/grison_imd.toml --only timing -D
results=build/flow_r17/results/asap7/grison_imd/r17h -j 4`` started with
the decks and ran beside them and the scan test (its extraction took 5
minutes, each corner's timing 13 to 15 minutes). The checks that had ended
when this record was written, after about 92 minutes (clocks, sdc,
constrained and exceptions were still running 132 minutes in, when this
record was landed, and have no verdict here):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - check
     - verdict
     - figures
   * - corners, parasitics
     - pass
     - 11 and 3 items
   * - slack
     - fail
     - 26 of 36 items pass. Setup at SS in func -475.2 ps (the prediction
       array's ``s2_edge_select`` to ``s3_tap``, as in the project's own
       report), 8,389 of 77,765 endpoints, TNS -656.1 ns; at TT -115.9 ps
       on one endpoint; met at FF. Hold -61.0 ps at SS (a scan input in
       ``u_ref_builder``, 184 endpoints), -77.0 at TT and -96.0 at FF
       (``above_data[42]`` into ``u_above_in/ram_wdata``, 517 endpoints at
       FF); output hold -3.7 ps at FF on ``above_ready`` from
       ``u_wake/awake``. Shift mode gives the same hold figures.
   * - electrical
     - fail
     - 6 of 13 items pass. Slew over the limit on 1,291 pins at SS, 481 at
       TT and 362 at FF (worst 960 ps at SS on ``u_pred_array/_164231_``,
       against 320 ps); ``scan_out[6]`` meets logic with no buffer, the
       port that the pass of commit 7636890 now buffers

The project's report and sign-off agree on setup at SS to the tenth of a
picosecond; sign-off's hold at FF (-96.0 ps) is 12.6 ps worse than the
project's (-83.4 ps).
