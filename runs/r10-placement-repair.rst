r10: setup repair before detailed placement, with SLVT on failing paths
========================================================================

Run r10 took r09's synthesized netlist (the frozen RTL, 506,598 cells)
through the flow of commit 404da1a at 8 threads from the floorplan
to the clock tree. The flow changes against r09:

- ``place_repair.tcl`` runs before detailed placement (``PRE_DETAIL_PLACE_TCL``)
  and repairs setup on placement parasitics. SLVT is loaded with LVT and RVT
  (``ASAP7_USE_VT``) and is on the dont-use list everywhere else, so that it
  goes only to paths that still fail after placement.
- ``floorplan.tcl`` sets the flow's dont-use list before the floorplan step's
  gate sizing, which sets none of its own.
- The tree builder's latency balancing is back on (``CTS_INSERTION_DELAY =
  1``), with the unit gates still among their sinks.
- The SRAM clock pins get a chain of buffers of their own when the net that
  the SRAM clock rule chooses arrives more than 30 ps before 50 ps ahead of
  the mean arrival of their input registers.

The floorplan database of this run was written by a second floorplan process,
left running from an attempt that was stopped a minute after it began, which
wrote ``2_1_floorplan.odb`` after the intended one. Its gate sizing ran
without the dont-use list and put 4,007 SLVT cells in the netlist (0.8%);
3,810 of them were still there after placement. The run was not repeated,
because a repeat from the floorplan would have cost the clock tree stage of
this session; the figures below therefore include those cells.

Placement
---------

Global placement took 31 minutes and resizing 3. The repair before detailed
placement took 22 minutes::

  worst slack max -546.8
  tns max -5793194.0
  [INFO RSZ-0094] Found 44429 endpoints with setup violations.
      final |       7 |    7340 |      348 |     12 |   221 |    +0.1% | -251.047 |  -789970.4 | -5180504.5 |  44241 | u_pred_rdo/u_row.s2_tap\[1\]\[16\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 7340 instances: 223 up, 0 up match, 0 down, 7117 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  place_repair: 10840 SLVT cells of 595116 (1.8%)

These figures are read with the flow's SDC, in which ``scan_en`` is free, so
they count shift paths at the functional period too. ``scripts/report_timing.tcl``
on ``3_place.odb`` (func mode, placement parasitics, ideal clocks)::

  worst slack max -265.3
  worst slack min -19.9
  tns max -1833455.6
  116 registers, 11095 endpoints, by pin: D 11087 ENA 8
  -265.3     29  u_inv_rec/ssd_half
  -255.0    192  u_inv_rec/feed_line
  -254.9     64  u_inv_rec/late_head
  -254.9    237  u_fwd_xq/block_group
  -254.8    256  u_inv_rec/sec_line
  -254.0    303  u_fwd_xq/u_quant.low_q

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - after detailed placement
     - r09
     - r10
   * - setup WNS at SS, func (ps)
     - -589.3
     - -265.3
   * - setup TNS at SS (ns)
     - -2,485
     - -1,833
   * - failing endpoints
     - 11,395 on 97 registers
     - 11,095 on 116 registers
   * - hold WNS at FF (ps)
     - -20.9
     - -19.9
   * - SLVT cells
     - 0
     - 10,840 (1.8%)

The repair brings every failing register to a wall near -250 ps and stops
there: on these paths sizing, SLVT and buffering no longer help, and what is
left is the depth of the RDO stage's arithmetic plus the wire across the
stage. The worst paths are the ones that run r09's record lists, in a new
order.

.. image:: r10-placement.png

Clock tree
----------

The tree stage took 78 minutes (15.9 GB), 73 of them in the post-tree
script: the ``clk_cfg`` chain and hold repair. Two earlier attempts stopped
in the new SRAM clock step, which read the arrival at the macro's clock pin,
where the timer keeps none; the step now reads it at the driver. The
post-tree script's lines::

  clock: u_cu_ram.u_macro clk on clknet_leaf_15_gclk_core_regs, driver at 1091.0 ps against 1078.7 ps for its 89 input registers (slow), 24.5 um away
  clock: u_lvl_best_ram.u_macro clk on delaynet_381_clk_core, driver at 1011.0 ps against 1026.5 ps for its 80 input registers (slow), 13.6 um away
  clock: u_rec_best_ram.u_macro clk on clknet_leaf_9_gclk_core, driver at 1004.8 ps against 983.2 ps for its 94 input registers (slow), 37.7 um away
  clock: no SRAM clock more than 30.0 ps before its aim
  clock: mean arrival at slow, clk_core 1030.1014629853942 ps, clk_cfg 190.98661752857902 ps
  clock: 53 delay buffers on clk_cfg, mean arrival 1018.9970303966817 ps against 1030.1014629853942 ps
  [INFO RSZ-0046] Found 4838 endpoints with hold violations.
      final |     145 |    8440 |            0 |    +1.4% | -84.724 | -292.227 | u_above_in/low_valid$_DFFE_PP_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the balancing on, every SRAM's chosen net arrives within 22 ps of its
input registers, so no SRAM buffer chain was built; that step has not yet
run in a flow. ``scripts/tree_depth.py`` and ``scripts/check_targets.tcl`` on
``4_cts.odb``::

  tree    cells per path: min 4, mean 10.4, max 12
  delay   cells per path: min 0, mean 13.4, max 42
  repair  cells per path: min 2, mean 2.8, max 5
  path length: min 440 um, mean 791 um, max 1181 um
  SLVT cells: 10840 of 617575 (1.8%)
  utilization 65.0% (cells and taps 72249 um2, macros 3210 um2, core 116159 um2)
  FAIL utilization 65.0% is outside 51 to 57%
  slow clk_core: mean insertion 1030.1 ps, setup skew 1146.8 ps
  slow: clk_core and clk_cfg insertion 28.7 ps apart
  fast clk_core: mean insertion 602.6 ps, setup skew 725.2 ps
  fast: clk_core and clk_cfg insertion 0.4 ps apart

``scripts/report_timing.tcl`` on ``4_cts.odb`` with the tree built::

  worst slack max -1260.2
  worst slack min -103.5
  377 registers, 12127 endpoints, by pin: D 11920 ENA 204 SI 1 ...
  -1260.2      1  u_cg_core.u_icg
   -691.5      1  clone_1_u_decision/_5505_
   -557.4      1  u_cg_search.u_icg
   -451.4    150  u_inv_rec/u_inv16.odd_q
  25 registers, 162 endpoints, by pin: D 161 SI 1     (hold at FF)
  -103.5      1  u_above_in/low_valid
   -64.2      1  u_above_in/busy

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - with the tree built
     - r09 (no balancing)
     - r10 (balancing)
   * - clk_core mean insertion at SS (ps)
     - 862.4
     - 1030.1
   * - delay buffers on a mean clock path
     - 0
     - 13.4
   * - hold endpoints found by the repair
     - 9,027
     - 4,838
   * - hold buffers inserted
     - 13,616
     - 8,440
   * - hold WNS at FF after repair (ps)
     - -292.5
     - -103.5
   * - failing hold endpoints at FF
     - 534
     - 162
   * - setup WNS at SS (ps)
     - -1034.5
     - -1260.2
   * - worst data register at SS (ps)
     - -833.3 (``rec_line``)
     - -451.4 (``u_inv16.odd_q``)

The balancing halves the hold repair and leaves the worst hold misses on
port registers of ``u_above_in`` and ``u_cu_in``, whose minimum input budget
counts from the mean arrival. It costs 168 ps of insertion, which the root
gate's enable pays in full (-1260.2 ps); the clock gates' enables and the
port-side paths remain the worst setup misses, and they need the clock
architecture change in the r09 record. The data registers gain from the
repair before detailed placement: the worst is -451.4 ps with the tree
against -833.3 ps in r09.

Not run
-------

Global and detailed routing, GDS and sign-off, setup repair after the tree,
and the scan and power scripts on this run's netlists. The RTL timing changes
of commit 7c822ae (runs r11 and r12) are not in this run.
