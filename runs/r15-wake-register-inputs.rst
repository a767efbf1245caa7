r15: busy terms through u_work, and a hold multicycle counted in the wrong periods
===================================================================================

Run r15 took the RTL of commit 1aba1ce (the busy terms reach the early wake
registers through ``u_work``) through the flow of commit 8466ec9 (hold repair
alone after the tree, no repair in global routing) at 12 threads, in
``build/flow``. It shared the machine with the router of r14n and the
placement of r16, so its stage times are not comparable with r14's: global
placement took 42 minutes and the placement repair 50.

Placement
---------

Synthesis gave 494,284 cells (r14: 494,688). ``imd_inv_rec``, ``imd_fwd_xq``
and ``imd_pred_array`` differ from r14's counts although their RTL is the
same, while ``imd_pred_rdo``, ``imd_ref_builder`` and ``imd_satd_search`` are
identical; only the top and the wake logic changed. ``place_repair.tcl``::

  worst slack max -445.0
  place_repair: 139119 cells below -200 ps made SLVT
  worst slack max -199.7
  final |  44 | 7716 | 653 | 5 | 320 | +0.1% | -169.324 | -181451.7 | -253193.7 | 4058 | u_decision/cu_count\[17\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  place_repair: 146263 SLVT cells of 574879 (25.4%)

``scripts/report_timing.tcl`` on ``3_place.odb``::

  worst slack max -164.3
  worst slack min -20.7
  tns max -257813.8
  106 registers, 4131 endpoints, by pin: D 4123 ENA 8
  -164.3     32  u_decision/cu_count
  -142.0    176  u_pred_rdo/u_row.s3_product
  -141.8     14  u_pred_rdo/u_params.s1_slope_v
  -138.9    316  u_fwd_xq/u_fwd16.part_q
  -138.9    256  u_fwd_xq/sec_in

The new worst register is the CU counter. Its path starts at the
``ec_ready`` port, whose budget leaves 500 ps, and crosses the die from the
east edge through three ``BUFx12f`` (855 ps at the counter) before the
32-bit increment::

  500.0  500.0 v input external delay
   42.0  654.3 v u_ec_out/_1781_/Y (AND3x4_ASAP7_75t_SL)
   71.6  855.1 v u_decision/place202185/Y (BUFx12f_ASAP7_75t_SL)
   ...
    9.5 1099.0 ^ u_decision/_5054_/Y (NOR2x1_ASAP7_75t_SL)
               -164.3   slack (VIOLATED)

Commit ccf2c12 registers the packet strobe and adds it back on the read
side (``cu_count = count_base + packet_late``), so ``CU_COUNT`` reads exactly
as before and the port reaches one flop only. ``clk_cfg`` misses by 66.8 ps
on ``cfg_rdata[0]``, the ``BUSY`` bit, from ``u_ec_out/ec_valid`` across the
die into the read mux (1.0 ns between the two clocks, less 80 ps of
uncertainty). ``BUSY`` is defined to the cycle (interface, Configuration
registers), so registering it would change the interface; it is left open.

Clock tree
----------

The wake registers came out 343.9 ps ahead of the mean, as in r14::

  clock: mean arrival at slow, clk_core 760.3168098182554 ps, clk_cfg 195.36394666854974 ps
  clock: 37 delay buffers on clk_cfg, mean arrival 764.5300475667879 ps against 760.3168098182554 ps
  clock: 5 wake registers at 416.4 ps behind 20 buffers, 343.9 ps ahead of the clk_core mean
  post_cts: repairing hold
  [INFO RSZ-0046] Found 3173 endpoints with hold violations.
  0 |  0 |  0 | 0 | +0.0% | -8782.538 | -1193670.125 | u_cfg_regs/w_data_q[20]$_DFF_P_/SE

The hold repair began at -8,782.5 ps on the SE pins of the ``clk_cfg``
registers. Commit 498c791 gave ``scan_en`` a multicycle of 10 for setup and
9 for hold in the flow's own mode. ``-hold`` counts launch-clock periods by
default, and the launch clock of the port is ``clk_core``: for a ``clk_cfg``
capture the setup edge lies 10 periods of 2 ns out, and moving the hold edge
back by 9 periods of 1 ns left it about 9 ns after the launch edge. The repair
had put in over 1,200 buffers on ``scan_en`` nets when it was stopped, 57
minutes into the stage; the database was not kept. Commit e0d8984 counts the
hold multicycle in capture periods (``-end``), which puts the hold edge on
the launch edge for both clocks. Neither sign-off mode has this exception.

Not run
-------

Global routing and everything after it. The tree of r16 (below, with the
corrected SDC) replaces this one.
