r13: the frozen RTL placed, bulk SLVT trials and clock gates split by tile
==========================================================================

Run r13 took the RTL of commit 92d6047 (the RDO stage timing changes and the
19-bit SSD sums) through the flow of commit eb150c5 at 12 threads, from
synthesis to detailed placement. Two clock-tree trials and two threshold
voltage trials then started from its placed database. The machine had been
replaced again, so nothing of runs r09 to r12 was left to start from.

Stage times: synthesis about 14 minutes (492,350 cells, 60,392 um2),
floorplan 4, global placement 31, resizing 4, detailed placement with the
setup repair 22.

Placement
---------

The floorplan's gate sizing stopped at -184.8 ps with 4,502 failing
endpoints, the worst on ``u_inv_rec/ssd_half``, whose sums grew by two bits
in 14eddc6. The setup repair before detailed placement met 46,522 failing
endpoints at -452.9 ps and stalled::

  0*    |  ... | -452.949 |  -783111.1 | -6976891.5 |  46522 | u_inv_rec/feed_line\[25\]$_DFF_P_/D
  1700+ |  ... | -296.635 |  -734993.4 | -6725542.5 |  46479 | u_inv_rec/feed_line\[69\]$_DFF_P_/D
  final |  ... | -291.165 |  -711287.5 | -4559291.5 |  42452 | u_inv_rec/u_inv16.even_q\[1\]\[49\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  place_repair: 3002 SLVT cells of 572378 (0.5%)

``scripts/report_timing.tcl`` on ``3_place.odb``::

  worst slack max -296.9
  worst slack min -20.4
  tns max -1700670.9
  92 registers, 10079 endpoints, by pin: D 10075 ENA 4
  -296.9    112  u_inv_rec/u_inv16.odd_b_q
  -296.1     34  u_inv_rec/ssd_half
  -295.2    448  u_inv_rec/u_dequant.product_q
  -293.2    576  u_inv_rec/ver_line
  -292.6    512  u_pred_rdo/u_row.s2_tap

The worst path runs 33 cells from ``u_inv_rec/feed_line`` through an
adder tree of ``XOR2x2`` stages into ``u_inv16.odd_b_q``, almost all RVT and
LVT. The repair had swapped only 3,037 cells to SLVT when it stopped: it works
on one path at a time, and here tens of thousands of paths fail together.

Threshold voltage trials
------------------------

A script read the worst slack at the output of every logic cell of
``3_place.odb``, then swapped to SLVT every cell below a threshold, and timed
the block again. Cells below each slack, of 530,925 logic cells::

  -250: 45,636   -200: 114,426   -150: 175,641   -120: 214,276
  -100: 239,818   -80: 264,302    -50: 297,879      0: 337,807

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - threshold (ps)
     - cells swapped
     - WNS at SS (ps)
     - TNS at SS (ns)
   * - none (r13 placed)
     - 0
     - -296.9
     - -1,700.7
   * - -120
     - 214,276
     - -168.3
     - -83.0
   * - 0
     - 337,807
     - -168.5
     - -6.9

SLVT takes about 130 ps off the worst paths and no more, however many cells
it is given, so the last -168 ps is logic depth that only the RTL can remove.
The flow now swaps cells below -200 ps (114,426, about 20% of the cells,
under the 28% that the specification allows) before the repair, which
then works on what is left.

Clock gates split by tile
-------------------------

r10's tree drew one tree for each gate over its whole fan-out, so a unit
gate's tree crossed the die after the root gate's had. ``gate_clone.tcl``
now gives each gate below the root whose sinks span more than 100 um a copy
for each 100 um tile that holds eight of its sinks or more, placed at the
mean place of that tile's sinks, with the same clock, enable and test enable.
Trial r13a ran the tree with every gate whole (``GRISON_GATE_TILE=0``), r13b
with the split (44 gates into 81 copies). Both left out the repair after the
tree (``GRISON_POST_CTS_REPAIR=none``); figures from ``scripts/tree_depth.py``,
``scripts/check_targets.tcl`` and ``scripts/report_timing.tcl`` with the
tree built:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - clock tree of r13's placement
     - r13a, gates whole
     - r13b, gates split
   * - clk_core mean insertion at SS (ps)
     - 983.1
     - 924.4
   * - clk_core mean insertion at FF (ps)
     - 575.9
     - 533.9
   * - tree buffers on a mean clock path
     - 10.7
     - 7.0
   * - delay buffers on a mean clock path
     - 12.5
     - 16.9
   * - mean clock path length (um)
     - 765
     - 601
   * - setup WNS at SS (ps), root gate enable
     - -1200.3
     - -1073.5
   * - worst data register at SS (ps)
     - -482.0
     - -488.3
   * - setup TNS at SS (ns)
     - -2,447.7
     - -2,397.2
   * - hold WNS at FF before repair (ps)
     - -248.8
     - -187.0
   * - utilization
     - 62.3%
     - 62.3%

The split shortens the tree but the latency balancing gives most of it back:
a mean path in r13b carries 16.9 delay buffers. The 255 registers that carry
none, the deepest branch, sit behind a gate that the setup repair had cloned
(``clone_1_u_pred_rdo/_110361_``), whose new net reached it through two
repair buffers::

  deepest without delay: u_pred_rdo/unit_modes\[8\]$_DFF_P_
    ... clkbuf_2_2_0_gclk_rdo_tile6, max_length227211, wire227209,
    clone_1_u_pred_rdo/_110361_, clkbuf_0_clonenet_1_..., clkbuf_1_0__f_clonenet_1_...

The repair before detailed placement therefore now leaves every clock gate
alone (``set_dont_touch``), and the root and unit gates take ``ICGx2`` in
LVT in place of the wrapper's ``ICGx1`` in RVT.

The split brought a miss of its own. The copies of ``u_cg_search`` are
clocked at about 612 ps and their enable came 1,046 ps late::

  rst_core$_DFF_P_/CLK                       1046.0
  rst_core$_DFF_P_/QN                        1183.8
  u_decision/place223118/Y                   1761.4   (the reset's buffer tree)
  u_decision/_5363_/Y (NAND2xp33)            1845.3
  18 wire buffers, BUFx2 and HB1xp67         2524.8
  u_cg_search.u_icg_tile4/ENA                2526.1   required 1543.6, slack -982.5

The enable takes the core reset, which reaches it through the buffer tree of
every synchronous reset, and the repair that ``gate_clone.tcl`` runs after
the split strung weak buffers along the enable to the far tiles. Commit
9290e53 gives the gate enables a copy of the core reset of their own
(in ``imd_wake``, which keeps its hierarchy through mapping, so that the two
registers are not merged); the repair after the tree, left out in these
trials, sizes the enable's buffers.

The root gate's enable (-1073.5 ps in r13b) comes from ``u_rec_out/active``
through the decision logic. With the RTL of r13 every term of it but the pins
comes from a register clocked at the mean arrival, and the gate is clocked
128 ps after the port, so the budget for such a path is the period less the
insertion below the gate (about 800 ps here), the register's clock-to-output
and the gate's setup: about -100 ps before any logic. The RTL of commit
f72b2cb takes the pins out of every gate enable (the sleep rule), which
removes the worst form of the path, but the register terms stay, so the root
gate's enable can only close with a tree that inserts well under 700 ps below
the gate, or with the root enable taken from one register clocked early
(listed under ``[[timing.offset]]``) at the price of one more edge of wake
latency for register writes made while the engine sleeps.

Not run
-------

The repair after the tree, global routing and everything after it on r13.
The bulk swap was judged on the placed database only, without legalization.
