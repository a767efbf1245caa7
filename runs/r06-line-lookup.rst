r06: flag lookups as indexed reads
==================================

The RTL of commit 80c9510, which writes the line RAM's flag lookups in
``u_above_in`` as indexed reads, went through the flow of commit b40f640 to
detailed placement at 8 threads. Its database was not kept, so this record
has no layout picture.

Synthesis took 14.4 minutes and gave 513,986 cells and 61,986 um2 with the
SRAMs. The floorplan took 7 minutes, global placement 42 (the placer's
overflow ended near 0.5%), resizing 4 and detailed placement 7. The cells
took 70,314 um2 after placement, which with the SRAMs' 3,210 um2 is 63.3% of
the core against the floorplan's 54%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - r05
     - r06
   * - WNS at SS, clk_core (ps)
     - -2127.6
     - -1322.4
   * - TNS at SS (ns)
     - -5,623
     - -5,813
   * - WNS at SS, clk_cfg (ps)
     - 35.8
     - -117.1
   * - hold at FF (ps)
     - -20.8
     - -20.9

The lookups left the worst paths. Every clk_core path worse than 850 ps now
ends in the RDO stage::

  u_inv_rec block_vertical -> rec_buf          -1322
  u_inv_rec block_valid -> rec_buf             -1258
  u_inv_rec -> u_inv16                         -1245
  u_dequant low_q -> store, corner_inv         -1043
  done_cand -> u_pred_rdo/u_row.mode_x         -1008
  u_row.s1_cut_b -> s2_operand                  -989
  cost sum                                      -974
  ref_line -> s1_sum                            -970
  plane_a -> prediction row                     -964
  ssd_orig -> ssd_half                          -869

The configuration clock's new miss ends at ``u_cfg_regs/cfg_rdata[0]``, a
read of the core status that starts on clk_core and meets the 80 ps of
inter-clock uncertainty. Commit cf4a292 pipelines the RDO paths above, and
:doc:`r07-rdo-pipelined` measures it.

The floorplan check on the placed database also flags the placement's repair
buffers (``wire*``, ``load_slew*``) as having no supply, because the supplies
are connected globally only after placement. This is not a defect of the
layout and is not yet filtered by the check.
