r22: placement of the synthesis that keeps every register
=========================================================

Run r22 is ``make place`` and then ``make cts`` on 12 threads in
``build/flow_r22``, from committed files: the synthesis of commit c3914c3
(with c6bb92e's passes, which keep one flop for each RTL register), and
from the floorplan on the flow of commit 804febc, whose SRAM macro grid has
M5 straps of its own (Implementation flow, Power grid). A first start on
c3914c3 was stopped in global placement when the grid changed; the
synthesis stamp was unchanged, so only the floorplan and later stages ran
again.

.. image:: r22-placement.png
   :alt: run r22 after placement: cells, flops, SRAMs, power straps and pins

Stages and figures
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - time
     - figure
   * - synthesis
     - 24 min, 21.6 GB
     - 65,258 um2 of cells and macros, the same as run r21's synthesis of
       the same files
   * - floorplan
     - 4 min
     - 68,691 um2 with taps, 59% utilization by the flow's count;
       ``scripts/try_pdn.tcl`` on this floorplan reads the worst VDD node at
       1.24% (slow corner, flat activity 0.2, not sign-off's power)
   * - global placement
     - 27 min
     - timing-driven, two timing iterations
   * - repair after placement (``place_repair.tcl``)
     - 57 min
     - -468.4 ps and TNS -1,473.7 ns at the start; 134,203 cells below
       -200 ps made SLVT, -197.6 ps; repair -72.7 ps, TNS -137.9 ns
   * - legalization and second repair (``place_recover.tcl``)
     - 50 min
     - -84.9 ps after legalization; -46.2 ps and TNS -90.5 ns after the
       second repair on 3,775 endpoints; 24.3% SLVT (150,998 of 620,270)

Setup at SS in func mode after placement (``scripts/report_timing.tcl`` on
``3_place.odb``, placement parasitics, clocks ideal): -46.2 ps on
``u_fwd_xq/f4_in[831]`` to ``u_fwd_xq/sec_in[174]``, within the placement
target of 5% of the period, against -46.0 ps for r18 on the RTL of ccf2c12
with the old synthesis. ``clk_cfg`` meets setup by 56.7 ps
(``cfg_rdata[0]``), where r18 missed by 33.6 ps. Hold at FF with ideal
clocks: -20.6 ps from ``u_cfg_regs/command_toggle`` (``clk_cfg``) to
``u_decision/command_seen``, and -10.3 ps inside ``clk_cfg``; hold is
repaired after the tree.

``make check-targets`` on ``3_place.odb``: gated flops 39,814 of 39,874
(99.8%), SLVT 24.3%, and utilization 65.1% (cells and taps 72,450 um2,
macros 3,210 um2, core 116,159 um2), which fails the 51 to 57% target, as
r18's 61.5% did; the synthesis of c6bb92e adds 6.4% of area.

Clock tree
----------

``make cts`` started on the placed database with ``CTS_SNAPSHOTS=1``, so
that the tree was also saved before the post-tree script
(``4_1_pre_repair_hold_setup.odb``). ``clock.tcl`` and the tree builder took
8 minutes (771 delay buffers from the latency balancing). ``post_cts.tcl``
hung every SRAM on a net within 11 ps of its input registers' mean arrival
(``u_line_ram`` 781.6 against 792.2 ps, the others within 7.2 ps), so no
SRAM needed a chain of its own; put 35 delay buffers on ``clk_cfg``, whose
mean arrival went from 194.6 to 730.4 ps against 734.3 ps for ``clk_core``
at SS; and clocked the 5 wake registers 347.9 ps ahead of the mean behind
21 buffers. After the SDC was read again with the tree built, setup at SS
was -426.9 ps (TNS -501.3 ns, 7,769 endpoints), worst on the enable of a
cloned clock gate (``clone_1_u_decision/_5462_/ENA``). The setup pass
(1,553 endpoints, 63 minutes) ended at -130.4 ps and TNS -396.0 ns on
6,762 endpoints, held from its 1,430th move on ``u_inv_rec/feed_line``, as
trial r17r's pass was. The hold pass found 3,411 endpoints, worst -491.4 ps
on the scan input of ``u_work/work_q``, added 2,328 buffers (+0.5% area)
and stopped at -404.8 ps on the scan input of ``u_above_in/written[22]``.
The post-tree script took 6,568 s and ended with setup -130.7 ps and hold
-344.3 ps in the flow's mode, whose free ``scan_en`` times the shift paths
too. The worst hold misses are on scan inputs, and they count: sign-off's
func mode holds ``scan_en`` at 0 and still checks hold at a scan flop's
scan input, its shift mode checks it too, and a hold miss on a chain link
breaks shift at every test clock. These figures are from the stage's log.
The tree's database (``4_1_cts.odb``) was written at the end of the
session and was lost with the machine before any report or check was run
on it, so the cause was not read from a path. The chain order makes one
likely: the scan stitching after global placement put the seven flops on
the ungated clock (``u_wake``, ``u_work``, ``u_rst_core``) on one stretch
at the head of chain 0, ahead of ``u_above_in``, and the tree clocks the
wake registers about 350 ps ahead of the mean, so a link out of them into
a flop at the mean arrival needs that much hold delay. The worst endpoint
before repair (``u_work/work_q``) and the one the pass stopped on
(``u_above_in/written[22]``) are the flops that such links reach. The
stitching now ends the last clk_core chain with the wake registers
(Implementation flow, Scan chains), and the next layout closes hold on every
chain link or lists the figure.

On the snapshot, ``scripts/try_port_clock.tcl`` ran the post-tree script
without repair: 556 registers on port paths, worst 89.8 ps from the mean
at SS (144 over 50 ps) and 68.9 ps at FF (6 over); worst setup -426.9 ps
and worst hold -479.8 ps before any repair. The same with
``port_clock.tcl`` after the wake registers read 188.9 ps at SS (160 over)
and 92.6 ps at FF (107 over): the step's move of late registers up their
branches makes the spread worse (Implementation flow, Routing), and the
flow does not call it.
