r07: RDO stage pipelined, clock tree and global route
=====================================================

The RTL of commit cf4a292 (the RDO stage pipelined on r06's worst paths) went
through the flow of that commit to global routing at 8 threads. The clock
tree stage ran the post-tree script with ``GRISON_POST_CTS_REPAIR=none`` and
global routing with ``SKIP_INCREMENTAL_REPAIR=1``, so that the pass reached
routing: neither setup nor hold is repaired after placement in this run.

.. image:: r07-placement.png

Synthesis took 12 minutes and gave 506,598 cells and 61,688 um2 with the
SRAMs. Global placement took 29 minutes, resizing 3, detailed placement 6,
the clock tree 23 (15 GB) and global routing 42 (14 GB).

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - r06
     - r07
   * - WNS at SS, clk_core (ps)
     - -1322.4
     - -573.3
   * - TNS at SS (ns)
     - -5,813
     - -2,357
   * - WNS at SS, clk_cfg (ps)
     - -117.1
     - 86.2
   * - hold at FF (ps)
     - -20.9
     - -20.9
   * - utilization (cells, taps and SRAMs over the core)
     - 63.3%
     - 62.4%

``scripts/report_timing.tcl`` now groups the violating endpoints by register.
11,292 endpoints on 97 registers miss, all in the RDO stage, from -573 ps
down::

  -573.3    128  u_inv_rec/rec_line
  -436.2    256  u_fwd_xq/sec_col
  -435.7    256  u_fwd_xq/sec_row
  -428.6    437  u_inv_rec/u_dequant.upper_q
  -410.9     30  u_inv_rec/ssd_half
  -402.7    192  u_inv_rec/feed_line
  -385.1    512  u_pred_rdo/u_row.s2_tap
  -381.0    256  u_inv_rec/sec_line
  -378.2    323  u_fwd_xq/u_quant.low_q
  -291.0   1886  u_inv_rec/coef_buf

The worst path starts at ``u_pred_rdo/tok_shape[1]``, whose select fans out
through three placement buffers (330 ps) before the reconstruction sum of
``rec_line``. Placement buffers make about a third of that path's 1519 ps.

Clock tree
----------

The unit gates stand at the clk_core port, the six SRAM clock pins hang on
register leaves of their own net (4 to 50 um from the driver), and the
clk_cfg root got 57 ``BUFx4f`` stages, which put its mean arrival at the slow
corner at 1086.6 ps against clk_core's 1084.4 ps. ``scripts/check_targets.tcl``
on the tree before that chain (``4_1_pre_repair_hold_setup.odb``) fails as it
should::

  slow clk_core: mean insertion 1084.4 ps, setup skew 1185.0 ps
  slow clk_cfg: mean insertion 194.0 ps, setup skew 117.6 ps
  FAIL slow: clk_cfg and clk_core insertion differ by 890.4 ps, over 50 ps
  fast clk_core: mean insertion 639.2 ps, setup skew 745.2 ps
  FAIL fast: clk_cfg and clk_core insertion differ by 534.9 ps, over 50 ps

The same check on the final tree (``4_cts.odb``) was killed for memory while
global routing ran beside it, so the matched figures above come from the
post-tree script's own report, not from the check.

With the tree built and the port budgets counted from it, setup reads
-1304.5 ps and hold -309.5 ps. The first attempt of this stage, with hold
repair on, found 18,374 hold endpoints at FF, the worst -285.4 ps on a scan
input (``u_above_in/written[25]/SI``); after 11,090 iterations and 14,545
buffers it still stood at -285.4 ps with TNS at -141 ns (-222 ns at iteration
1,900), and it was stopped. The chains are stitched by location, so consecutive flops often
sit on different gated branches, whose arrivals the tree builder balances only
coarsely (setup skew 1185 ps at SS). Stitching each chain along one branch,
and a tree with less insertion, are the fixes to take before hold repair.

Global route
------------

Global routing finished with no overflow on any layer and 3,997 mm of wire.
Use was 56.8% on M2, 44.6% on M3, 38.5% on M4, 13.1% on M5, 14.7% on M6 and
2.3% on M7.

Not run
-------

Detailed routing, GDS, the full sign-off run, the power windows and the scan
shift simulation on this netlist. At the rate of the flat 59,000-cell block
in the flow notes (about 50 minutes of detailed routing on 8 cores), this
block's 600,000 cells would need several hours of detailed routing, which did
not fit the session.
