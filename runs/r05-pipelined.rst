r05: pipelined search, registered flag lookups, tied gates removed
=================================================================

The RTL of commit 796775d (the search pipelined to five predictor stages,
the line RAM's flag lookups registered, the core status masked by the
registered reset, the RDO dequantizer reworked) went through the flow of
commit 9ba255c with the floorplan post script of commit b40f640, which
removes clock gates whose enable is tied high after flattening.

.. image:: r05-placement.png

Synthesis took 16 minutes and gave 513,523 cells and 61,928 um2 with the
SRAMs (38,227 flops, 803 clock gates). The pipelining added 4,100 flops and
2,000 um2 to :doc:`r04-six-lanes`: ``u_pred_array`` grew from 84,274 to
93,634 cells, and ``u_ref_builder`` fell from 11,660 to 11,025. The core
stayed at r04's 416.88 x 278.64 um, so the floorplan starts at 56% (65,204
um2 with the floorplan's own repair buffers) instead of 54%.

The floorplan removed 24 clock gates whose enable had become a tie-high
after flattening. With them in place, the constraint check of the CI flow
had found 384 unconstrained endpoints, because OpenSTA passes no clock
edge through such a gate.

Global placement took 36 minutes, and its timing-driven passes grew the
cells by 10,055 um2 (+15.4%). Detailed placement took 9 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - group
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - clk_core
     - -2127.6
     - -8.2
     - -654.3
     - -20.8
   * - clk_cfg
     - 35.8
     - 40.9
     - 402.9
     - 0.0

TNS at SS is -5,623 ns against -9,945 ns in r04. The configuration clock
now meets setup. The two worst clk_core paths end at the registered flag
lookups of ``u_above_in``::

  u_above_in/rd_flag_q$_DFF_P_/D   935.6  3063.3  -2127.6 (VIOLATED)
  u_above_in/wr_flag_q$_DFF_P_/D   940.5  2841.7  -1901.2 (VIOLATED)
  u_inv_rec/rec_buf[0][424]$_DFF_P_/D   934.5  2294.0  -1359.4 (VIOLATED)

The lookup was written as a loop of 240 compares, and the path from the
reference builder's column register runs through about 120 cells of
``u_above_in`` in series. Commit 80c9510 writes the lookups as indexed
reads, which map to a mux tree; it is not in this run. Behind it, the RDO
stage's reconstruction buffer (``u_inv_rec/rec_buf``, -1.36 ns) and the
paths measured in quick synthesis (the 16-point transforms, the quantizer
input and the exact prediction row at 1.4 to 2.0 ns) remain. These belong to
the RTL, and the strip loop leaves no spare cycle on vertical strips.

Not run: clock tree, routing, the grid's drop and the power figures.
