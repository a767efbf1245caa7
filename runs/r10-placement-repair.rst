r10: setup repair before detailed placement, with SLVT on failing paths
========================================================================

Run r10 took r09's synthesized netlist (the frozen RTL, 506,598 cells)
through the flow of commit PLACEHOLDER_FLOW at 8 threads from the floorplan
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

PLACEHOLDER_TREE
