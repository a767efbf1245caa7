r14: bulk SLVT before the repair, split gates and the wake branch
=================================================================

Run r14 took the RTL of commit 9290e53 (gate enables from flops, the sleep
rule, and a copy of the core reset for the gate enables) through the flow of
commit 5f68d17 at 12 threads from synthesis to the clock tree. Against r13
the flow adds the bulk SLVT swap before the setup repair, clock gates that the
repair leaves alone, the gate split by tile, ``ICGx2`` in LVT for the root
and unit gates, and the wake registers on a branch of their own.

Stage times: synthesis 12 minutes (494,688 cells, 60,584 um2), floorplan 2.5,
global placement 32, resizing 4, detailed placement with the swap and the
repair 29.

Placement
---------

The resized database started the repair at -792.3 ps, on a ripple carry from
``u_inv_rec/u_dequant.product_q`` into ``u_inv_rec/feed_line`` (1,732 ps
through 40 cells, most of them ``AND3x1`` and ``OR3x1``). r13 started the same
step at -452.9 ps although ``imd_inv_rec`` is the same RTL in both runs:
synthesis mapped it to 174,509 cells in r13 and 174,161 in r14. Why the two
syntheses differ has not been traced. ``place_repair.tcl``::

  worst slack max -792.3
  place_repair: 146973 cells below -200 ps made SLVT
  worst slack max -293.5
  tns max -1369007.0
  final |  22 | 3337 | 151 | 0 | 109 | +0.0% | -136.868 | -207713.9 | -1240144.1 | 27245 | u_pred_rdo/u_params.s1_slope_v\[17\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  place_repair: 150157 SLVT cells of 576467 (26.0%)

``scripts/report_timing.tcl`` on ``3_place.odb``::

  worst slack max -145.5
  worst slack min -20.9
  tns max -339276.1
  128 registers, 5383 endpoints, by pin: D 5365 ENA 18
  -145.5      4  u_pred_rdo/u_row.s3_base
  -145.4    256  u_fwd_xq/sec_in
  -144.5    178  u_pred_rdo/u_row.s3_product
  -144.2    253  u_fwd_xq/sec_row
  -142.9    327  u_fwd_xq/u_fwd16.part_q

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - after detailed placement
     - r13
     - r14
   * - setup WNS at SS (ps)
     - -296.9
     - -145.5
   * - setup TNS at SS (ns)
     - -1,700.7
     - -339.3
   * - failing endpoints
     - 10,079 on 92 registers
     - 5,383 on 128 registers
   * - SLVT share
     - 0.5%
     - 26.0%
   * - hold WNS at FF, ideal clocks (ps)
     - -20.4
     - -20.9

The SLVT share is close to the specification's 28%, and the clock tree and
hold buffers, all LVT, lower it afterwards. The misses are now spread over
the prediction rows of ``imd_pred_rdo``, the secondary and 16-point forward
transforms and the inverse path, all between -135 and -146 ps, with SLVT
everywhere on them. r13's trials put the SLVT floor of the worst paths at
about -168 ps, so what is left needs RTL.

Clock tree
----------

The split made 92 copies of 45 gates. The wake registers (five) and the SRAM
clock pins were held back from the tree builder::

  clock: 5 wake registers held back from the tree
  gate_clone: 842 gates below the root, 45 split into 92 copies (tile 100 um, at least 8 sinks)
  clock: mean arrival at slow, clk_core 720.5969856391363 ps, clk_cfg 187.65090911198735 ps
  clock: 34 delay buffers on clk_cfg, mean arrival 710.051562843237 ps against 720.5969856391363 ps
  clock: 5 wake registers at 363.4 ps behind 18 buffers, 357.2 ps ahead of the clk_core mean

The mean insertion at SS fell to 720.6 ps, against 924.4 ps in r13b and
983.1 ps in r13a. No trial separates the share of the stronger root and unit
gates from that of the repair leaving the clock gates whole, which removed
r13b's deepest branch.

The repair after the tree began at -675.2 ps on the SE pin of a split gate,
reached from ``scan_en``. The flow's own SDC mode leaves ``scan_en`` free so
that the chains get hold repair, and so it timed ``scan_en`` at 1 GHz into a
gate clocked early, a path that neither sign-off mode times. Commit 498c791
gives those paths the shift period in the flow's mode only. The repair then
worked on the root gate's enable, which with this RTL still takes the busy
terms of the engine from registers clocked at the mean arrival::

  0*   | ... | -675.153 | -462174.3 | -5153184.5 | 45983 | u_cg_rdo.u_icg_tile2/SE
  260* | ... | -428.785 | -460988.8 | -5786892.5 | 45983 | u_cg_core.u_icg/ENA

Commit e29e818, merged after this run's synthesis, takes the root enable
from the two registers of ``imd_wake`` only, which this branch clocks 357 ps
early. No run has placed that RTL yet.

The repair after the tree ran 620 of the 45,983 failing endpoints in 35
minutes without moving the worst slack and was stopped. Trial r14n built the
same tree from r14's placement with no repair after it
(``GRISON_POST_CTS_REPAIR=none``). ``scripts/tree_depth.py``,
``scripts/check_targets.tcl`` and ``scripts/report_timing.tcl`` on its
``4_cts.odb``::

  tree    cells per path: min 0, mean 9.1, max 11
  delay   cells per path: min 0, mean 6.6, max 44
  path length: min 81 um, mean 572 um, max 795 um
  gated flops: 37553 of 37613 (99.8%), 98.7% behind two gates or more
  SLVT cells: 150159 of 585430 (25.6%)
  utilization 62.7% (cells and taps 69616 um2, macros 3210 um2, core 116159 um2)
  slow clk_core: mean insertion 750.5 ps, setup skew 697.8 ps
  slow: clk_core and clk_cfg insertion 19.7 ps apart
  fast clk_core: mean insertion 444.5 ps, setup skew 426.6 ps
  fast: clk_core and clk_cfg insertion 27.6 ps apart
  worst slack max -623.1
  worst slack min -488.2
  tns max -935564.4
  441 registers, 11305 endpoints, by pin: D 11020 ENA 283 ...
  -623.1      1  u_cg_core.u_icg
  -371.4      3  u_wake/hold
  -369.7      1  u_wake/awake

The delay buffers on a mean clock path fell from 16.9 (r13b) to 6.6. The
deepest path is now ``rst_core``, an ungated register that the balancing
pads with 44 delay buffers. With the wake registers clocked early, their own
inputs fail instead of the root gate's: the engine's busy terms reach them
through about 700 ps of logic and wire from registers at the mean arrival.
The RTL of e29e818 removes the busy terms from the root enable but keeps them
at the wake registers' inputs, so they must be registered near those
registers before this closes. Hold before any repair is -488.2 ps at FF.

Not run
-------

Global and detailed routing, GDS and sign-off on this run, tests/scan and
tests/power on its netlists.
