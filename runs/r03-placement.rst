r03: detailed placement and the early sign-off run
===================================================

The database of :doc:`r02-global-place` went through ``repair_design``
(4 min 29 s) and detailed placement (8 min 48 s). At SS in func mode, with
placement parasitics, the worst setup slack is -2282 ps against the plan's
target of -50 ps (5% of the period), so this run misses the placement target
by 2.2 ns. Hold is -21 ps at FF before any repair, as expected before the
clock tree.

.. image:: r03-placement.png

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - group
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - clk_core
     - -2281.9
     - -4.0
     - -776.3
     - -20.9
   * - clk_cfg
     - -378.5
     - 20.7
     - -50.0
     - -6.8

TNS at SS is -11,623 ns, against -4,305 ns at synthesis, because placement
stretched the wires of the 650,000-cell netlist across a 466 um core.

Paths
-----

The worst ``clk_core`` paths are still the line-RAM flag lookup of
:doc:`r01-first-synthesis`, now 3.2 ns long with wire::

  u_line_ram.u_macro/addr_in[0] (fakeram_256x128)        920.0 3201.9 -2281.9 (VIOLATED)
  u_line_ram.read_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       945.8 3213.6 -2267.7 (VIOLATED)
  u_above_in/written[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 947.1 3210.9 -2263.7 (VIOLATED)

The ``clk_cfg`` paths start at the ``rst_core_n`` pin and reach
``u_cfg_regs/cfg_rdata`` through one NAND2 at the top level, without a
register, so 750 ps of buffered wire from the west edge to the configuration
registers in the north middle come on top of the 400 ps budget::

  400.0 1400.0 v input external delay
   52.1 1456.2 v input1175/Y (BUFx8_ASAP7_75t_R)
   99.6 1555.8 v place393895/Y (BUFx6f_ASAP7_75t_R)
  ...
   39.0 2274.6 v u_cfg_regs/_786_/Y (NOR2x1_ASAP7_75t_L)
                -378.5   slack (VIOLATED)

The plan registers each port reset once in its own domain before it fans
out. Here the raw core reset pin selects the core status in the
configuration read path, which crosses the block.

Early sign-off
--------------

``signoff run signoff/grison_imd.toml --early`` on ``3_3_place_gp.odb``
(4 cores, 9 minutes)::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
        note: only taps were judged, by the rows and by the 808599 of 808816 cells that lie on one
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=1.4976e+05 exceptions=2 excepted_endpoints=0
  SIGNOFF PARTIAL grison_imd (not signed off): 5 passed

Clock gating on the floorplan database: 36,681 of 36,725 flops (99.9%) sit
behind a clock gate and 98.7% behind two or more (``check_clocks.tcl``).

Next
----

No flow setting can recover 2.2 ns. The two paths above and the size of
:doc:`r01-first-synthesis` go back to the RTL, and the next run starts from
its next synthesis. Clock tree, routing and the grid's drop were not run.
