r16: logic depth in three units, and the tree with hold repair alone
====================================================================

Run r16 took the RTL of commit a839e64 (``u_work`` and the depth changes in
``imd_fwd_xq``, ``imd_pred_row`` and ``imd_inv_rec``) through the flow of
commit 8466ec9 at 12 threads to detailed placement, in ``build/flow_r16``.
Trial r16c then built the tree from its ``3_place.odb`` with the corrected
``scan_en`` hold multicycle of commit e0d8984 (edited into the trial's copy
of ``3_place.sdc``), outside the stage stamps. Both shared the machine with
other runs.

Placement
---------

Synthesis gave 502,534 cells (r15: 494,284), 8,000 more for the registered
selects and their kept copies. The copies survive the flow's synthesis (16
``column_token`` flops, for example). ``place_repair.tcl`` started at
-465.7 ps, made 124,347 cells SLVT (139,119 in r15) and reached -199.1 ps
before the repair, which took 43 minutes and ended with 22.7% SLVT
(131,633 of 580,908 cells). ``scripts/report_timing.tcl`` on ``3_place.odb``::

  worst slack max -140.9
  worst slack min -20.5
  tns max -290842.2
  90 registers, 4687 endpoints, by pin: D 4682 ENA 5
  -140.9    192  u_inv_rec/feed_line
  -135.4     26  u_fwd_xq/u_fwd16.e3
  -135.0    180  u_pred_rdo/u_row.s3_product
  -133.2     32  u_decision/cu_count
  -132.8     14  u_pred_rdo/u_row.s3_first

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - after detailed placement
     - r14
     - r15
     - r16
   * - setup WNS at SS (ps)
     - -145.5
     - -164.3
     - -140.9
   * - setup TNS at SS (ns)
     - -339.3
     - -257.8
     - -290.8
   * - failing endpoints
     - 5,383 on 128 registers
     - 4,131 on 106
     - 4,687 on 90
   * - SLVT share
     - 26.0%
     - 25.4%
     - 22.7%
   * - ``clk_cfg`` WNS at SS (ps)
     - -11.8
     - -66.8
     - -54.4

The unit-level gains (``imd_fwd_xq`` from -2,286 to -40 ps before wires)
did not carry over: the repair again leaves every unit between -120 and
-141 ps, now with 3 points less SLVT. What binds at this point is not one
path's logic but the level at which the repair stops on hundreds of
registers at once. ``u_decision/cu_count`` is fixed in the RTL of commit
ccf2c12 (run r15's record), which no run has placed: run r17 was stopped by
a full disk in global placement.

Clock tree (trial r16c)
-----------------------

The tree stage with the hold repair alone took 55 minutes::

  clock: 5 wake registers at 410.4 ps behind 21 buffers, 355.5 ps ahead of the clk_core mean
  post_cts: repairing hold
  [INFO RSZ-0046] Found 2913 endpoints with hold violations.
  0    | 0 |    0 | 0 | +0.0% | -376.930 | -77585.453 | u_above_in/written[18]$_DFFE_PP_/SI
  4240 | 4 | 8477 | 0 | +0.8% |    7.227 |      0.000 | u_decision/_5485_/D

``scripts/check_targets.tcl``, ``scripts/tree_depth.py`` and
``scripts/report_timing.tcl`` on its ``4_cts.odb``::

  gated flops: 38093 of 38154 (99.8%), 98.7% behind two gates or more
  SLVT cells: 131635 of 598519 (22.0%)
  FAIL utilization 63.7% is outside 51 to 57%
  slow clk_core: mean insertion 770.0 ps, setup skew 576.0 ps
  slow: clk_core and clk_cfg insertion 7.3 ps apart
  fast: clk_core and clk_cfg insertion 12.9 ps apart
  deepest: u_work/work_q$_DFF_P_, tree 3, delay 49, repair 0, other 0, gate 0
  worst slack max -403.1
  worst slack min -5.3
  tns max -828213.9
  462 registers, 8813 endpoints, by pin: D 8539 ENA 268 ...
  -403.1      1  u_cg_out.u_icg
  -363.0      1  u_inv_rec/_352634_
  -341.5     15  u_inv_rec/dequant_scale
  -324.7      1  u_cg_rdo.u_icg_tile3

Against r14n (the same tree without repair, RTL of 9290e53) the root gate's
enable (-623.1 ps) and the wake registers' inputs (-371.4 ps) are gone from
the list, and hold went from -488.2 to -5.3 ps at FF with 8,477 buffers.
Setup with the tree is 262 ps worse than after placement: the worst
endpoints are unit and leaf gate enables (``u_cg_out``, ``u_cg_rdo`` and the
inferred gates of ``imd_inv_rec``), which are clocked early on their branch
and take enables from registers at the leaves, and 268 of the 8,813 failing
endpoints are ``ENA`` pins. ``u_work`` sits at the end of 49 delay buffers,
because the tree builder balances it, an ungated sink at the root, against
the gated leaves; that is where the plan wants it. Utilization fails as in
r14.

Not run
-------

Global routing of r16c, the setup repair after the tree, tests/scan and
tests/power on its netlists.
