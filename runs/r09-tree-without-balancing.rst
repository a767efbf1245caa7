r09: unit gates among their sinks, tree without latency balancing
===================================================================

The frozen RTL (commit cf4a292, LANES = 6) went through the flow of commit
836c81a from an empty build folder on a new machine, at 8 threads, to the
clock tree. It is the first whole run of the two tree settings that the r08
record proposed: each unit gate at the mean place of its sinks
(``GRISON_UNIT_GATES=sinks``) and the tree builder's latency balancing off
(``CTS_INSERTION_DELAY = 0``, ``-no_insertion_delay``). The post-tree script
repaired hold only (``GRISON_POST_CTS_REPAIR=hold``), since setup is still
hundreds of picoseconds short after placement.

Stage times: synthesis 11 minutes (506,598 cells, as in r07 and r08),
floorplan 4, global placement 25, resizing 3, detailed placement 5, clock
tree 36 (14.1 GB; 13 of them in hold repair).

Placement
---------

``scripts/report_timing.tcl`` on ``3_place.odb`` (placement parasitics,
ideal clocks)::

  worst slack max -589.3
  worst slack min -20.9
  tns max -2485204.8
  97 registers, 11395 endpoints, by pin: D 11392 ENA 3
  -589.3    128  u_inv_rec/rec_line
  -443.9    256  u_fwd_xq/sec_row
  -443.9    256  u_fwd_xq/sec_col
  -441.1    439  u_inv_rec/u_dequant.upper_q
  -439.4    192  u_inv_rec/feed_line

The netlist is r08's, but global placement did not repeat r08's (-671.7 ps
there, with a model compile running beside it). The floorplan step's own
gate sizing, on the netlist without wires, ended at -131.6 ps with 6,162
failing endpoints, so wires and placement buffers add 300 to 450 ps to these
paths. The worst path starts at ``u_pred_rdo/tok_index[1]``, which reaches
the residual select of ``rec_line`` through an inverter and three placement
buffers (321 ps) before the add and clip (1,054 ps).

Clock tree
----------

The post-tree script's lines::

  clock: u_cg_out.u_icg at (409.2, 132.5) um, the mean of 30 sinks
  clock: u_cg_rdo.u_icg at (282.0, 155.5) um, the mean of 862 sinks
  clock: u_cg_search.u_icg at (91.8, 88.7) um, the mean of 5914 sinks
  clock: u_lvl_best_ram.u_macro clk on clknet_leaf_35_gclk_core, driver at 508.1 ps against 830.1 ps for its 80 input registers (slow), 5.5 um away
  clock: u_rec_cand_ram.u_macro clk on clknet_leaf_29_gclk_core, driver at 477.5 ps against 789.9 ps for its 94 input registers (slow), 11.5 um away
  clock: mean arrival at slow, clk_core 862.3659259266676 ps, clk_cfg 159.34577295786033 ps
  clock: 44 delay buffers on clk_cfg, mean arrival 852.1622152480933 ps against 862.3659259266676 ps

``scripts/tree_depth.py`` on ``4_cts.odb``, against r08::

  tree    cells per path: min 6, mean 12.6, max 13        (r08: mean 10.8)
  delay   cells per path: min 0, mean 0.0, max 0          (r08: mean 15.9)
  repair  cells per path: min 2, mean 3.0, max 3          (r08: mean 3.7)
  other   cells per path: min 0, mean 2.2, max 5
  gate    cells per path: min 1, mean 2.8, max 3
  path length: min 453 um, mean 794 um, max 1158 um       (r08: mean 829 um)

``scripts/check_targets.tcl`` on ``4_cts.odb``::

  gated flops: 38251 of 38305 (99.9%), 98.7% behind two gates or more
  SLVT cells: 0 of 617041 (0.0%)
  utilization 64.8% (cells and taps 72058 um2, macros 3210 um2, core 116159 um2)
  FAIL utilization 64.8% is outside 51 to 57%
  slow clk_core: mean insertion 862.4 ps, setup skew 562.9 ps
  slow clk_cfg: mean insertion 885.1 ps, setup skew 112.3 ps
  slow: clk_core and clk_cfg insertion 22.8 ps apart
  fast clk_core: mean insertion 506.9 ps, setup skew 353.8 ps
  fast clk_cfg: mean insertion 503.6 ps, setup skew 76.4 ps
  fast: clk_core and clk_cfg insertion 3.3 ps apart

Without the balancing delay buffers the mean path has 21 cells instead of
33, the mean insertion at SS falls from 1,081.1 to 862.4 ps and the setup
skew from 1,170.1 to 562.9 ps. The SRAMs' own tree, under one gate, now
arrives 100 to 320 ps before the registers that feed them (three gates
deep), so the SRAM clock rule takes the latest net it may and still clocks
the macros early.

Hold repair found 9,027 endpoints (r08's tree had 2,829 at FF without
repair) and stopped after 13,616 buffers::

  [INFO RSZ-0046] Found 9027 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -516.459 | -796899.250 | u_pred_rdo/follow_mode[4]$_DFF_P_/D
      final |      38 |   13616 |            0 |    +1.3% | -420.136 | -62355.094 | u_pred_rdo/follow_mode[1]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``scripts/report_timing.tcl`` on ``4_cts.odb`` with the tree built
(``REPORT_TREE_BUILT=1``)::

  worst slack max -1034.5
  worst slack min -421.9
  532 registers, 18315 endpoints, by pin: ENA 388 D 17904 ...
  -1034.5      1  u_cg_core.u_icg
   -833.3    128  u_inv_rec/rec_line
   -813.9     32  u_decision/cu_count
  29 registers, 534 endpoints, by pin: D 525 SI 9     (hold at FF)
   -292.5      6  u_pred_rdo/follow_mode
   -261.8     32  u_cfg_regs/cfg_rdata

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure, with the tree built
     - r08 (balanced, no repair)
     - r09 (unbalanced, hold repaired)
   * - setup WNS at SS (ps)
     - -1288.0
     - -1034.5
   * - setup TNS at SS (ns)
     - -3,285
     - -4,340
   * - failing setup endpoints at SS
     - 14,923
     - 18,315
   * - hold WNS at FF (ps)
     - -256.4
     - -292.5
   * - failing hold endpoints at FF
     - 2,829
     - 534 (after 13,616 buffers)

The remaining hold and the new setup misses have one cause: the registers
under fewer gates are now clocked far earlier than the rest. The worst hold
path launches from ``u_decision/rdo_modes[13]``, clocked at 310.1 ps at FF,
into ``u_pred_rdo/follow_mode[1]`` at 716.8 ps, and ``u_decision/cu_count``
is captured early enough to miss setup by 813.9 ps. The worst ``clk_cfg``
hold path starts at an early ``clk_core`` register
(``u_decision/status_sync_error``, 245.9 ps) and ends at a ``clk_cfg`` flop
matched to the ``clk_core`` mean (559.6 ps). Why the repair stopped short on these
paths (RSZ-0064) was not traced.

The root gate's enable is still the worst setup path. Its budget from
``rst_core_n`` counts from the mean arrival (897.7 ps at the reference pin),
it crosses 721 ps of placement buffers and enable logic, and the gate at the
port is clocked at 126.2 ps, with 111.5 ps of setup on its latch. With an
input budget of 400 ps, an enable taken from a pin can only meet the root
gate if the tree below the gate inserts well under 500 ps; this tree inserts
862 ps. The remedies (a wake-up register on a delayed branch beside the gate,
or a port that holds ready low while the gate is closed so that a registered
request opens it a cycle later) change the clock and port architecture and
are not in this run.

Fix for the next run
--------------------

The balancing goes back on, with the unit gates kept among their sinks, so
that shallow branches get delay again but no path runs from the port out to
the units and back. The SRAM clock pins get a chain of buffers of their own
up to 50 ps before their input registers' mean arrival. Both are in run r10.

Not run
-------

Global and detailed routing, GDS and sign-off on this run, the tests/scan and
tests/power scripts on its netlists, and setup repair after the tree.
