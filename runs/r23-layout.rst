r23: layout with the RDO corner mend, full stage stamps and the wake registers at a chain's end
===============================================================================================

Run r23 is ``make cts`` on 12 threads in a clean ``build/flow`` from
committed files: the RTL of commit e12c11c (E[0] of the RDO stage's first
units from the left neighbour's reconstruction), the stage stamps of
dba299a, whose sections run from one ``# [name]`` label to the next, and
the scan stitching of 7019991, which ends chain 14 with the five wake
registers. The machine had been replaced, so nothing of run r22 was left.
The same build then went on with ``make grt`` and a detailed-routing
trial bounded to the router's first round.

.. image:: r23-placement.png
   :alt: run r23 after placement: cells, flops, SRAMs, power straps and pins

Stages and figures
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - time
     - figure
   * - synthesis
     - 37 min, 21.7 GB
     - 65,276.7 um2 of cells and macros (r22: 65,258)
   * - floorplan
     - 4 min
     - 68,709 um2 with taps, 59% utilization by the flow's count
   * - global placement and scan stitching
     - 36 min
     - 39,744 clk_core flops on 892 leaf branches, 5 wake registers at the
       end of chain 14, chains of 2,649 and 2,650 flops and 125 on
       ``clk_cfg``; ``make check-floorplan`` passes (chains, ports, macros)
   * - repair after placement (``place_repair.tcl``)
     - 50 min
     - -497.3 ps at the start; 145,129 cells below -200 ps made SLVT,
       -199.6 ps; repair -77.7 ps on 4,500 endpoints
   * - legalization and second repair (``place_recover.tcl``)
     - 48 min
     - -87.1 ps after legalization; -75.1 ps and TNS -130.0 ns after the
       second repair; 26.0% SLVT (161,167 of 620,384)

Placement
---------

``scripts/report_timing.tcl`` on ``3_place.odb`` (placement parasitics,
ideal clocks) gives -75.1 ps at SS on one endpoint, 25 ps beyond the
placement target of 5% of the period, where run r22 ended at -46.2 ps. The
rest of the 3,863 failing endpoints lie at -72 ps and better, spread over
the coefficient units as in r22. The worst path runs from ``ec_ready`` to
``u_decision/packet_late``:

.. code-block:: text

                      500.0  500.0 ^ input external delay
     1   23.4  182.5   94.4  594.4 ^ ec_ready (in)
     2    1.2   17.2   26.2  620.6 ^ input1544/Y (BUFx12f_ASAP7_75t_SL)
     1    1.3   24.5   26.0  646.6 ^ u_ec_out/_1778_/Y (AND3x1_ASAP7_75t_SL)
     1   24.9   23.6   28.6  675.2 ^ u_decision/place207453/Y (BUFx10_ASAP7_75t_SL)
     1    4.8   23.4   69.7  744.9 ^ u_decision/_5378_/Y (AND2x4_ASAP7_75t_SL)
     1   51.1   26.1   30.1  775.0 ^ place199928/Y (BUFx16f_ASAP7_75t_SL)
               548.3  181.6  956.6 ^ u_decision/packet_late$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -75.1   slack (VIOLATED)

The port is at the south end of the east edge (420.5, 6.6 um), its buffer
62 um north of it, and the register at (180.1, 275.9 um) beside the CU
count that it feeds, so one unbuffered net of about 290 um carries the last
181.6 ps with a slew of 548 ps. The repair held on this endpoint for the
whole of its second pass. The register belongs in the east port strip
(Implementation flow, Floorplan), which nothing in the flow enforces; in r22
the placer put it nearer its port.

Hold at FF with ideal clocks: -20.8 ps from ``u_cfg_regs/command_toggle``
(``clk_cfg``) to ``u_decision/command_seen``, as in r22. ``clk_cfg`` meets
setup by 88.5 ps. ``make check-targets``: gated flops 39,814 of 39,874
(99.8%), SLVT 26.0%, utilization 65.2% (fails 51 to 57%).

Clock tree
----------

``make cts`` ran with ``CTS_SNAPSHOTS=1``. ``clock.tcl`` and the tree
builder took about 10 minutes. ``post_cts.tcl`` hung the two west SRAMs on
a leaf at 768.5 ps against 762.3 and 757.1 ps for their input registers and
the four east SRAMs on delay nets within 4 ps of theirs, put 35 delay
buffers on ``clk_cfg`` (mean 192.3 to 732.4 ps against 734.0 ps for
``clk_core`` at SS), and clocked the five wake registers 353.2 ps ahead of
the mean behind 21 buffers.

On the snapshot before the post-tree script, ``scripts/try_port_clock.tcl``
ran that script without repair (placement parasitics): worst setup
-285.7 ps and worst hold -273.6 ps before any repair, where r22's tree read
-426.9 and -479.8 ps the same way. Of 555 registers on port paths, 2 are
early and 257 late by more than 20 ps at SS, worst 109.0 ps from the mean,
34 over 50 ps; at FF 2 are over 50 ps (worst 71.5 ps). The over-50 ps
registers fall in three groups (``port_clock.tcl``'s report, SS):

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - registers
     - from the mean
     - clock branch
   * - ``rst_core``, ``u_work/work_q``
     - +109 ps
     - the ungated ``clk_core`` branch, which serves only these two, behind
       the tree's delay-buffer chain (``delaybuf_690`` to ``692``,
       ``clkbuf_regs_0``, ``clkbuf_0`` and a leaf, 785 to 852 ps)
   * - ``u_cu_in/desc[0..31]``
     - +69 to +70 ps
     - gate ``u_cu_in/_376_`` (ICGx1) at 763 ps, then two buffer levels for
       32 flops (788 and 811 ps); the gate is clocked at about the mean, so
       its subtree's two levels come on top
   * - ``u_fwd_xq/orig[14][28]``
     - -54.7 ps
     - a BUFx8 leaf at 686 ps

In the flow, the post-tree script's setup pass (1,758 of 8,791 failing
endpoints, 90 minutes) took setup from -285.7 to -138.3 ps, held from about
its 700th move on ``u_pred_rdo/u_params.s1_slope_h[23]`` and
``u_inv_rec/ver_line``. The hold pass found 2,977 endpoints, worst
-296.3 ps on the D input of ``u_cu_in/used[1]``, then ``rst_core`` and
``u_cu_in/desc``, the late input-port registers of the table above, whose
0 ps minimum input delay counts from the mean arrival. It added 7,639
buffers (+0.7% area) in 8 minutes and ended at +10.0 ps, the hold margin,
where r22's pass stopped at -404.8 ps on a scan input. No scan input
was among its worst endpoints. The stage took 2 hours 21 minutes (16.6 GB)
and ended, after detailed placement, with setup -139.2 ps and hold -5.9 ps
in the flow's mode.

``scripts/report_timing.tcl`` on ``4_cts.odb`` (func mode, the tree built,
placement parasitics): setup -139.2 ps at SS from
``u_pred_rdo/ref_line[302]`` to ``u_pred_rdo/u_params.s1_slope_h[23]``,
TNS -436.6 ns on 7,270 endpoints of 362 registers (``u_inv_rec/feed_line``
-137.6 ps, ``u_fwd_xq/slot_level`` -133.0 ps); ``clk_cfg`` -110.4 ps from
``rst_core``, one of the two registers 109 ps late on the ungated branch,
to ``u_cfg_regs/cfg_rdata[16]``; hold -5.9 ps at FF from
``u_decision/cu_period[1]`` to ``u_cfg_regs/cfg_rdata[1]``. The shift mode
was not reported on this database. ``make check-targets``: mean insertion
742.7 ps for ``clk_core`` and 763.3 ps for ``clk_cfg`` at SS (20.6 ps apart),
445.3 and 434.6 ps at FF (10.8 ps apart), 26.1% SLVT, utilization 67.4%
(fails). ``scripts/report_port_clock.tcl`` reads the port registers as on
the snapshot (worst 109.0 ps at SS, 34 over 50 ps; 71.5 ps at FF, 2 over):
the repairs after the tree moved no clock.

A variant of ``port_clock.tcl`` that moved a late register only to a net
of its own branch whose driver lay within 40 um, charged 0.25 ps/um, and
moved a clock gate only when every register below it was late, ran on the
snapshot through ``scripts/try_port_clock.tcl``. It moved no gate and 220
registers, and left the worst at 201.5 ps (``u_cu_in/wr_last`` at 931.7 ps
against a mean of 734.0 ps), because the moves pile onto the same few
nets, whose extra load the estimate leaves out. It is not kept. The three
groups need fixes of their own: fewer delay buffers ahead of the two
ungated registers, one buffer level under ``u_cu_in/_376_`` or a gate
clocked earlier, and one stage less in front of the early leaf.

Global routing
--------------

``make grt NUM_CORES=12`` continued from the stamps of the tree in the same
build, with the committed routing section (``grt_repair.tcl`` passes
``design setup hold``). The stage took 2 hours 56 minutes (10,534 s, peak
22.2 GB): pin access 13 minutes, global routing 10.5 minutes, and the
repair 2 hours 29 minutes (8,931 s).

Global routing left no overflow on any layer: 634,842 nets, 4,446.5 mm of
wire, usage M2 61.6%, M3 47.6%, M4 43.1%, M5 17.7%, M6 17.8% and M7 4.3%
of the derated resources. The incremental routes after each repair pass
wrote no congestion report, which the router writes only where
congestion remains.

The repair passes, each followed by legalization and an incremental route
of the nets it touched, with the global routes' parasitics, in the flow's
mode (stage log):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - pass
     - time
     - result
   * - before repair
     -
     - setup -358.8 ps, TNS -743.3 ns; hold -66.4 ps; 420 slew violations
   * - slew and capacitance
     - 6 min
     - 116 buffers in 62 nets, 6 cells resized; setup -312.5 ps, 28 slew
       violations
   * - setup, 1,989 of 9,949 failing endpoints (20%)
     - 77 min
     - 234 buffers, 4,089 cells resized (3,869 of them to SLVT), 360 pin
       swaps; from about move 580 it held at -183 to -186 ps on
       ``u_inv_rec/feed_line[162]`` and
       ``u_pred_rdo/u_params.s1_slope_h[18]`` and ``[19]``; setup
       -187.1 ps, TNS -648.8 ns, 61 slew violations
   * - hold, 1,185 endpoints (worst ``u_above_in/low_valid`` D)
     - 52 min
     - 774 hold buffers (RSZ-0032); the worst held at -35.0 ps on
       ``u_pred_array`` lane 5 ``s2_edge_index[2][1]`` from move 70 to
       move 1,180 while the rest closed, and then closed in 70 moves;
       +10.0 ps at the end of the pass
   * - after the last reroute
     -
     - setup -187.1 ps, hold -0.1 ps, 61 slew violations

``scripts/report_timing.tcl`` on ``5_1_grt.odb`` (func mode, the tree
built, global routes' parasitics):

- setup -187.1 ps at SS from ``u_inv_rec/i4_cand`` to
  ``u_inv_rec/feed_line[162]``: 36 cells after the flop, five of them buffers, 1,062 ps of data
  behind an 879 ps clock arrival. TNS -649.1 ns on 9,333 endpoints of 429
  registers (9,008 D and 325 clock-gate enables); the worst groups are
  ``u_inv_rec/feed_line`` (-187.1 ps, 192 endpoints),
  ``u_pred_rdo/u_params.s1_slope_h`` (-183.4 ps),
  ``u_inv_rec/u_dequant.product_q`` (-172.6 ps, 420) and the forward
  transform and quantizer registers of ``u_fwd_xq`` (-160 to -169 ps,
  several hundred each). The repair reaches none of them by sizing: they
  are logic depth, against the tree's placement estimate of -139.2 ps.
- ``clk_cfg`` -162.6 ps from ``rst_core`` to
  ``u_cfg_regs/cfg_rdata[16]``: ``rst_core`` is clocked at 928.9 ps at SS
  on the ungated branch and ``cfg_rdata`` at 734.8 ps, and the path runs
  through the placement's buffer tree of the reset (34 loads on its last
  buffer).
- hold at FF -0.2 ps on ``u_cu_in/wr_data[37]`` (from ``cu_data[37]``) and
  -0.1 ps on one ``s2_edge_index`` register; none at SS. No scan input
  misses hold at SS or FF in func mode, where sign-off times the check at
  every scan input with ``scan_en`` at 0.

The flow's timer cannot report the shift mode: with ``scan_en`` held at 1,
OpenSTA passes no rising edge through a clock gate held open, so the
registers behind gates go untimed and the mean arrival that the port
budgets count from is taken over the rest (a trial on ``4_cts.odb`` gave a
mean of 210.8 ps at FF against a func mean of 445.3 ps, and a hold miss of
-161.8 ps at ``rst_core``, whose func-mode check counts from the true mean
and passes). Sign-off times shift mode with
a Liberty view of the clock gate that passes the edge; its figures come
from the whole sign-off run.

Detailed routing (bounded trial)
--------------------------------

``make route finish NUM_CORES=12 ROUTE_TRIAL='DETAILED_ROUTE_END_ITERATION=0
SKIP_ANTENNA_REPAIR_POST_DRT=1'`` started at once after global routing,
with nothing else beside it after its first quarter of an hour (one
timing report on ``5_1_grt.odb``). Pin access took 13.9 minutes, and the
router's first round then reported (router log, elapsed time of the round):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - round done
     - elapsed
     - violations so far
     - router's memory (MB)
   * - 10%
     - 0:04:40
     - 0
     - 44,793
   * - 30%
     - 0:30:41
     - 41,343
     - 45,957
   * - 50%
     - 0:57:22
     - 66,677
     - 41,976
   * - 70%
     - 1:37:58
     - 102,227
     - 36,833
   * - 80%
     - 2:08:10
     - 112,572
     - 37,775
   * - 90%
     - 3:16:12
     - 133,062
     - 35,376
   * - 100%
     - 4:12:04
     - 143,537
     - 40,344

Trial r17h's round took 2 hours 17 minutes in all. Here the process held
86.5 GB of address space against 47 GB of memory, with up to 46 GB in swap
(a third swap file of 16 GB was added at 70%, when 15 GB of swap were left),
and from about 75% it ran against the swap: at one reading the kernel's
swap daemon took 91% of a core and the router 45% of one; at a reading
after 90% the router used nine cores again. The tenth from 80 to 90% took 68 minutes
against 12 to 16 minutes for each of the first five. The round ended after 4 hours 16 minutes (peak 47.6 GB by the router's
count) with 180,585 violations against r17h's 159,545, in the same classes
and on the same layers::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0   2215      0   1259      0     95      0     71      0
  EOL                  0      0  11628      0   3132      0   1688      0    180      0     15      0      7
  Metal Spacing      959      0   5546      0   6792      0   3019      0    546      0    232      0     18
  Recheck             99      0  20254      0  12714      0   3143      0    681      0    131      0     26
  Short                0     19  20070    734   4224     81   2663    118    445     16    172     10     21
  eolKeepOut           0      0  58383      0  10734      0   7512      0    837      0     66      0     28

(two corner-spacing items on M2 and M3 left out). The wire is 3,568.6 mm
(M2 840, M3 1,177, M4 962, M5 314, M6 220, M7 56 mm; r17h 3,232 mm) with
6,432,212 vias. M2's end-of-line keep-out (58,383) and shorts (20,070)
lead, as on every routed trial of this block: M2 carries 61.6% of its
resources in the global routes at 67.4% utilization.

What was not run
----------------

After the round the stage's antenna check found 0 net and 0 pin
violations, the flow counted 78,520 um2 of design area at 68% utilization,
and ``5_2_route.odb`` was written. Fill, the final report and the GDS were
still running when the machine was shut down, and every database of r23
went with it, so r23 has no final database, no GDS and no sign-off run.
Run r24 builds the same commit's flow again from a clean build
(:doc:`r24-rebuild`).
Shift-mode timing was not reported by the flow (see Global routing).
