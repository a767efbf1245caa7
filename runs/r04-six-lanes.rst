r04: six lanes, reworked RDO stage, core resized
================================================

The RTL of commit a3cc04f (LANES = 6, the RDO stage with plain arithmetic
and fixed-position writes) was synthesized with the same script as
:doc:`r01-first-synthesis` and placed on a core sized from it.

.. image:: r04-placement.png

Synthesis took 13 minutes and gave 503,073 cells and 59,879 um2 with the
SRAMs (56,669 um2 of standard cells, 34,128 flops, 787 clock gates):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - unit
     - r01 cells
     - r04 cells
   * - ``u_inv_rec``
     - 224,181
     - 183,795
   * - ``u_fwd_xq``
     - 153,781
     - 155,249
   * - ``u_pred_rdo``
     - 52,532
     - 50,508
   * - ``u_pred_array`` (8 lanes in r01, 6 in r04)
     - 140,244
     - 84,274
   * - ``u_ref_builder``
     - 14,843
     - 11,660
   * - ``u_satd_search``
     - 6,404
     - 5,944
   * - control, ports and configuration
     - 10,462
     - 11,643
   * - all
     - 602,693
     - 503,073

The cells, 2,490 um2 more for the scan flops, 3,210 um2 of SRAMs and 0.35%
of taps at 54% give a core of 416.88 x 278.64 um (193 and 129 steps of
2.16 um, 1.496 to 1). The floorplan reported 62,841 um2 and 54%.

Global placement took 38 minutes. Its timing-driven passes grew the cells by
11,598 um2 (+18.5%) to 74,993 um2. Detailed placement took 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - group
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - clk_core
     - -2192.9
     - -7.0
     - -723.1
     - -19.9
   * - clk_cfg
     - -257.6
     - 40.8
     - 46.6
     - -3.7

TNS at SS is -9,945 ns. The worst path is still the line RAM's written-flag
lookup into ``u_line_ram`` (3.1 ns of logic and wire), which commit d1113f1
registers a cycle ahead, and the clk_cfg path is still the raw core reset in
the AXI read path, which the same commit removes. Neither fix is in this
netlist. The RDO and lane paths behind them are the subject of
:doc:`r05-pipelined`.
