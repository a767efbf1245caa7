r11 and r12: mapping script and RTL timing changes, judged at the floorplan
===========================================================================

Both runs stop at the floorplan, whose gate sizing works on the netlist
without wires. Its last line gives the setup figures before placement, at
SS, with the flow's SDC (``scan_en`` free). Placement adds 300 to 450 ps to
these paths (runs r09 and r10), so they judge the logic, not the block.

r11: ABC's speed script
-----------------------

r11 synthesized the frozen RTL with ``ABC_AREA = 0`` (the flow's speed
script) and the flow of commit 404da1a. Two findings from reading the
mapping led to it: the area script (``map -B 0.9``) takes no delay target, so
``ABC_CLOCK_PERIOD_IN_PS`` does not reach it (netlists at 1,000 and 700 ps
were the same), and it maps multi-operand sums as long chains (a registered
four-operand 32-bit add came out 29 cells deep against 20 with the speed
script, in a test of that add alone).

r12: the timing changes of the RDO stage
----------------------------------------

r12 synthesized the RTL of commit 7c822ae with the flow of that commit (area
script, SLVT loaded but not used by synthesis). The changes move logic across
registers without adding a cycle, in answer to r09's placed report:

- ``imd_inv_rec``: the reconstruction adds both residual sources and clips
  them in parallel and selects last, from token fields kept in its own
  pipeline, so ``rec_line`` no longer waits for ``u_pred_rdo``'s token through
  placement buffers; lambda x bits is multiplied in three slices a cycle
  early; the 4-point stages read their own candidate muxes.
- ``imd_pred_row``: the triple step is formed two stages ahead as one sum.
- ``imd_fwd_xq`` and its modules: the 16-point input and the quantizer input
  are selected from registers decoded a cycle ahead, the secondary transform
  reads its own input register, the 16-point rounding is folded into the odd
  sums, and the dequantizer forms one product a lane and doubles it after the
  multiplier.

The bench (16 of 16 items), the RDO stage test, tests/lanes (1,114, 850 and
628 cycles per CU at 6, 8 and 12 lanes, turnaround 28, as before) and
tests/xcheck pass on it, and the mutant run on that commit keeps its two known survivors
(93.3%, coverage 96.1% of lines and 92.5% of branches). Repeated runs of one netlist moved single registers by 20 to 100 ps,
so only the larger differences below count.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - floorplan sizing, last line
     - r09 (frozen RTL, area script)
     - r11 (frozen RTL, speed script)
     - r12 (timing RTL, area script)
   * - WNS (ps)
     - -131.6
     - -606.2
     - -123.6
   * - TNS (ns)
     - -194.2
     - -1,964.3
     - -128.0
   * - failing endpoints
     - 6,162
     - 8,918
     - 3,147
   * - cells after synthesis
     - 506,598
     - 455,260
     - 502,259
   * - synthesis time (min)
     - 11
     - 28
     - 11

The speed script gives 10% fewer cells but paths 470 ps longer before wires,
so the area script stays. The RTL changes halve the failing endpoints and
take a third off TNS before wires, with 4,339 fewer cells. The worst register
was ``u_inv_rec/feed_line`` in r09 and is ``u_inv_rec/ssd_half`` in r12. The registers that the changes
did not reach are in the inverse path (``u_dequant.product_q``, the 16-point
inverse's odd sums, ``feed_line``, ``late_head``, ``sec_line``) at about -110
to -155 ps before wires, and their fixes need interface changes between units
(a private copy of the level register for the dequantizer, scale registers a
group of lanes, decoded row selects for the 4-point inverse). Register copies
made in the RTL with ``keep`` were merged again by the flow's synthesis, so
such copies must come from the physical flow. Neither run was placed.

Not run
-------

Placement, the tree and routing on either netlist, and the mutant and
coverage runs on r11's settings.
