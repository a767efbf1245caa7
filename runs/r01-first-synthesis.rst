r01: first synthesis of the full RTL
====================================

The first synthesis of the complete RTL (8 lanes) gave 649,784 cells and
72,200 um2 of standard cells, nine times the plan's 74,000 cells and seven
times its area. The specification's planned size is 100,000 cells, and
sign-off accepts 1.5 times that in logic cells, so the netlist is about three
times over before any buffer is counted. The front end could not read
``imd_rdo_inv16.sv`` as written, because its functions take ``inout``
arguments (``unsupported language feature`` from the SystemVerilog reader),
so this run used a copy in ``build/flow`` in which the two helper functions
were written out in place. Every other file was read unchanged.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 20

   * - unit
     - cells
     - area (um2)
     - plan (cells)
   * - ``imd_inv_rec``
     - 231,407
     - 26,500
     - 12,000 and buffers
   * - ``imd_fwd_xq``
     - 173,288
     - 19,000
     - 12,000 and buffers
   * - ``imd_pred_array`` (8 lanes)
     - 161,414
     - 17,100
     - 24,000
   * - ``imd_pred_rdo``
     - 49,648
     - 5,180
     - 6,000
   * - ``imd_ref_builder``
     - 15,109
     - 1,820
     - 3,500
   * - ``imd_satd_search``
     - 7,755
     - 904
     - 2,500
   * - ``imd_decision``
     - 3,860
     - 507
     - 2,500
   * - ports, configuration, top
     - 7,303
     - 4,130 with the SRAMs
     - 3,000

The netlist holds 36,729 flops (the plan counted 16,000) and 819 clock
gates, and 234,592 of its cells are inverters and buffers. The two
coefficient units and the lanes hold 87% of the cells.

Timing at synthesis
-------------------

Without wires, at SS in func mode, the worst setup slack is -1907 ps and the
total -4,305 ns over 15,240 failing endpoints. Hold is -30 ps at FF before any
repair. The worst paths all start at ``u_ref_builder/need_above`` and
``need_right`` and run through the written-flag lookup of ``u_above_in``,
where the 240-entry flag vector is reduced by a chain of NAND3 and NOR3 gates
about 25 stages deep (2.87 ns) into the line RAM's ``ce_in``,
``u_line_ram.read_q`` and the ``written`` flags::

  u_ref_builder/need_above$_DFFE_PP_/D    961.3 2868.6 -1907.3 (VIOLATED)
  u_line_ram.read_q$_DFF_P_/D             952.6 2844.1 -1891.4 (VIOLATED)
  u_line_ram.u_macro/ce_in                920.0 2799.4 -1879.4 (VIOLATED)
  u_above_in/written[175]$_DFFE_PP_/D     960.7 2792.9 -1832.3 (VIOLATED)

The configuration domain meets its period with 351 ps to spare.

Comparison and decisions
---------

The same RTL with the speed script took 39.6 minutes and gave 602,693 cells
and 70,500 um2 of standard cells. Its worst slack was -1169 ps, in the
bilinear term of the lane predictor
(``u_pred_array/g_lane[4].u_lane.u_row.s2_bilinear_first[17]``), and its
total -5,656 ns. The area script's run is the one carried forward.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ABC script
     - time
     - cells
     - WNS (ps)
     - TNS (ns)
   * - speed
     - 39.6 min
     - 602,693
     - -1169
     - -5,656
   * - area
     - 19.4 min
     - 649,784
     - -1907
     - -4,305

The outline was sized from this netlist: 72,200 um2 of cells, 2,680 um2 more
for the scan flops, 3,210 um2 of SRAMs and about 0.35% of taps at 54% give a
core of 466.56 x 311.04 um (144 steps of 2.16 um in height). ABC's area
script (``ABC_AREA = 1``, which maps for delay with ``map -B``) replaced the
speed script because it takes half the time. The speed script's better worst
slack comes from the lanes, and neither result is near the clock, so the
choice is to be read again once the RTL has its planned size.

Open
----

The size and the line-RAM flag lookup belong to the RTL: at this size
neither the 12-minute budget of the flow in continuous integration nor the
specification's cell count can be met by the flow. No SLVT was offered to
either run.
