Runs
====

Each row is one run of the flow on the full RTL at 8 threads (12 from r13 on,
and detailed routing at the count its record gives). WNS and TNS are
setup at SS in func mode, hold is at FF, and both come from
``scripts/report_timing.tcl`` with the parasitics of the stage reached (none
at synthesis). Overflow is global routing's, and the DRC count the router's.
Area is the standard-cell area without the SRAMs. A run that decided
something has its own record.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 12 9 10 8 15

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01-first-synthesis`
     - synthesis
     - -1907
     - -4,305
     - -30
     -
     -
     - 72,200
   * - :doc:`r02-global-place`
     - global placement
     -
     -
     -
     - 0.80% of tiles (placer)
     -
     - 88,550
   * - :doc:`r03-placement`
     - detailed placement
     - -2282
     - -11,623
     - -21
     -
     -
     - 88,560
   * - :doc:`r04-six-lanes`
     - detailed placement
     - -2193
     - -9,945
     - -20
     -
     -
     - 74,993
   * - :doc:`r05-pipelined`
     - detailed placement
     - -2128
     - -5,623
     - -21
     -
     -
     - 75,795
   * - :doc:`r06-line-lookup`
     - detailed placement
     - -1322
     - -5,813
     - -21
     -
     -
     - 70,314
   * - :doc:`r07-rdo-pipelined`
     - global route (no repair after placement)
     - -573 (placed), -1305 (tree)
     - -2,357 (placed)
     - -21 (placed), -309 (tree)
     - 0
     -
     - 69,329 (placed)
   * - :doc:`r08-first-full-pass`
     - detailed route, first round only (no repair after placement), and GDS; killed for memory at 47 GB, then run with swap
     - -672 (placed), -1288 (tree), -1550 (global route)
     - -2,486 (placed), -3,285 (tree), -4,278 (global route)
     - -21 (placed), -256 (tree), -251 (global route)
     - 0
     - 168,278 (router, first round)
     - 71,249 with taps (tree)
   * - :doc:`r09-tree-without-balancing`
     - clock tree (hold repaired, setup not)
     - -589 (placed), -1035 (tree)
     - -2,485 (placed), -4,340 (tree)
     - -21 (placed), -293 (tree, after 13,616 hold buffers)
     -
     -
     - 72,058 with taps (tree)
   * - :doc:`r10-placement-repair`
     - clock tree (setup repaired before detailed placement, hold after the tree)
     - -265 (placed), -1260 (tree)
     - -1,833 (placed), -2,648 (tree)
     - -20 (placed), -104 (tree, after 8,440 hold buffers)
     -
     -
     - 72,249 with taps (tree)
   * - :doc:`r11-synthesis-trials` (r11)
     - floorplan (ABC speed script, frozen RTL)
     - -606 (before wires)
     - -1,964 (before wires)
     -
     -
     -
     -
   * - :doc:`r11-synthesis-trials` (r12)
     - floorplan (RTL timing changes)
     - -124 (before wires)
     - -128 (before wires)
     -
     -
     -
     -
   * - :doc:`r13-gate-split` (r13)
     - detailed placement (RTL of 92d6047, 12 threads)
     - -297 (placed)
     - -1,701 (placed)
     - -20 (placed)
     -
     -
     -
   * - :doc:`r13-gate-split` (r13a)
     - clock tree of r13, gates whole, no repair after it
     - -1200 (tree)
     - -2,448 (tree)
     - -249 (tree)
     -
     -
     - 69,139 with taps (tree)
   * - :doc:`r13-gate-split` (r13b)
     - clock tree of r13, gates split by tile, no repair after it
     - -1074 (tree)
     - -2,397 (tree)
     - -187 (tree)
     -
     -
     - 69,212 with taps (tree)
   * - :doc:`r14-bulk-slvt-and-wake-branch` (r14)
     - clock tree, repair after it stopped (RTL of 9290e53, 12 threads)
     - -146 (placed)
     - -339 (placed)
     - -21 (placed)
     -
     -
     -
   * - :doc:`r14-bulk-slvt-and-wake-branch` (r14n)
     - clock tree of r14, no repair after it
     - -623 (tree)
     - -936 (tree)
     - -488 (tree)
     -
     -
     - 69,616 with taps (tree)
   * - :doc:`r14n-routed` (r14n)
     - detailed routing, first round (tree of r14 without repair)
     -
     -
     -
     - 0, 3,962 mm
     - 152,595
     -
   * - :doc:`r15-wake-register-inputs` (r15)
     - clock tree stopped in its hold repair (RTL of 1aba1ce)
     - -164 (placed)
     - -258 (placed)
     - -21 (placed)
     -
     -
     -
   * - :doc:`r16-depth-and-tree` (r16)
     - detailed placement (RTL of a839e64)
     - -141 (placed)
     - -291 (placed)
     - -21 (placed)
     -
     -
     -
   * - :doc:`r16-depth-and-tree` (r16c)
     - clock tree of r16 with hold repair
     - -403 (tree)
     - -828 (tree)
     - -5 (tree)
     -
     -
     - 70,786 with taps (tree)
   * - :doc:`r17-frozen-rtl-placement` (r17)
     - detailed placement (RTL of ccf2c12)
     - -90 (placed)
     - -166 (placed)
     - -20 (placed)
     -
     -
     - 68,103 with taps (placed)
   * - :doc:`r17-frozen-rtl-placement` (r17p)
     - repair after legalization on r17
     - -49 (placed)
     - -86 (placed)
     - -20 (placed)
     -
     -
     - 68,164 with taps (placed)
   * - :doc:`r17-frozen-rtl-placement` (r18)
     - detailed placement with the repair after legalization (RTL of ccf2c12)
     - -46 (placed)
     - -69 (placed)
     - -21 (placed)
     -
     -
     - 68,178 with taps (placed)
   * - :doc:`r17-frozen-rtl-placement` (r17 tree)
     - clock tree of r17 with setup and hold repair
     - -148 (tree)
     - -416 (tree)
     - -289 (tree)
     -
     -
     - 70,734 with taps (tree)
   * - :doc:`r17-frozen-rtl-placement` (r17h)
     - hold repair on r17's tree, global routing
     - -148 (tree)
     - -416 (tree)
     - 10 (tree)
     - 0
     -
     - 70,786 with taps (tree)
   * - :doc:`r17h-routed` (r17h)
     - detailed routing (first round), fill and GDS of r17h
     - -475 (extracted)
     - -656 (extracted)
     - -83 (extracted)
     - 0
     - 159,545
     - 70,786 with taps

   * - :doc:`r17h-signoff` (r17h)
     - the whole sign-off run on r17h's final database, ended unfinished with its machine (no verdict)
     - -475 (sign-off)
     - -656 (sign-off)
     - -96 (sign-off)
     - 0
     - 2,272 deck markers, 11,096 LVS shorts
     - 70,786 with taps
   * - :doc:`r17r-grt-repair` (r17r)
     - repair on r17h's global routes (grt_repair.tcl), setup pass unfinished
     - -158 (global routes)
     - -484 (global routes)
     - -77 (global routes, before repair)
     - 0
     -
     -
   * - :doc:`r24-rebuild` (r24)
     - ``make grt`` from a clean build at commit a315209 (r23's flow inputs); sign-off's rtl and gatesim checks on its synthesis
     - -75 (placed)
     - -130 (placed)
     - -21 (placed, ideal clocks)
     -
     -
     - 72,493 with taps (placed)
   * - :doc:`r23-layout` (r23)
     - ``make cts`` from a clean build at commit 7019991 (RTL of e12c11c, wake registers ending chain 14), then ``make grt``
     - -75 (placed), -139 (tree), -187 (global routes)
     - -130 (placed), -649 (global routes)
     - -21 (placed, ideal clocks); -274 (tree before repair), -6 (tree and its repair), flow's mode; -0.2 (global routes, after 774 hold buffers)
     - 0
     - 180,585 (router's first round, bounded trial)
     - 72,493 with taps
   * - :doc:`r22-placement` (r22)
     - ``make place`` on the synthesis that keeps every register (c3914c3; floorplan on 804febc); tree with its repair
     - -46 (placed), -131 (tree)
     - -90 (placed)
     - -21 (placed, ideal clocks), -344 (tree and its repair, flow's mode, stage log; scan inputs worst)
     -
     -
     - 72,450 with taps
   * - :doc:`r22-rtl-gatesim` (r22)
     - sign-off's rtl and gatesim checks on r22's synthesis (floorplan database)
     -
     -
     -
     -
     -
     -
   * - r21 (no record of its own)
     - ``make place`` on commit ecd5491 (synthesis keeping every register), ended in placement repair with its machine
     - about -98 (placement repair, last reading)
     - about -196 (placement repair, last reading)
     -
     -
     -
     - 65,258 at synthesis
   * - r20 (no record of its own)
     - ``make place`` on commit a6505b9 (RTL with masked output valids)
     - -68 (placed)
     - -127 (placed)
     - -21 (placed)
     -
     -
     - not measured

Run r19, ``make place`` on commit 5c11d54, was stopped in detailed
placement when its session ended and was not restarted, because the RTL
changed (a6505b9). Run r20 placed that RTL with the flow of the same commit in
``build/flow_r20``: -67.8 ps and TNS -126.7 ns on 3,583 endpoints at SS,
hold -20.6 ps at FF on SRAM write data, 24.0% SLVT, against r18's -46.0 ps
on ccf2c12. It was stopped before its tree, because the synthesis change
of c6bb92e (sign-off's rtl check, :doc:`r17h-signoff`) makes run r21 the
next candidate.

Run r21 placed the synthesis of c6bb92e (``build/flow_r21``, 12 threads):
540,007 cells and 65,258 um2 at synthesis, 59.1% utilization at its
floorplan. It ended in the repair after legalization, at about -98 ps and
TNS -196 ns after 2,740 iterations by its log, when the machine was
replaced, together with the whole sign-off run on r17h and trial r17r.
Run r22 repeats it from committed files at commit c3914c3.
