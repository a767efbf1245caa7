Integration notes
=================

Grison-IMD is delivered as one flat ASAP7 hard macro, ``grison_imd``, with
a core of about 195 x 130 um (estimate, set from the first synthesis) and
six SRAM macros inside. The encoder SoC carries four instances, one for each
CTU row of a four-row wavefront. This document gives what the SoC must
provide and what it can rely on. Port behaviour and registers are specified
in :doc:`interface`, and the design in :doc:`spec`.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout of the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - Routed layout of the block. The six SRAMs are fakeram abstracts with
       no layout, so they appear as empty cells of the macro names.
   * - abstract LEF
     - Outline, signal pins on M4 and M5, the ``VDD`` and ``VSS`` pins on the
       M9 straps, and obstructions. The block uses every layer up to M9, so
       no SoC signal may cross it.
   * - netlist
     - Gate-level Verilog of the routed block with scan inserted.
   * - SDC
     - One file per mode (func and shift) with the clocks, port delays and
       every exception with its reason.
   * - Liberty
     - Timing models of the block at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C).
   * - SPEF
     - Parasitics of the routed block.

The kit's SRAM models are typical only (0.7 V, 25 C) and are used at every
corner, so any path through a macro in the timing models is an estimate. The
README states whether the delivered views are signed off.

Bitstream settings
------------------

The engine's decisions assume a sequence header with the secondary transform
enabled (``secondary_transform_enable_flag`` = 1), short-distance intra
prediction enabled and weighted quantization off. An encoder that codes with
other settings must not use the engine's levels or reconstruction.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 56 22

   * - edge
     - layer
     - interfaces
     - position
   * - west
     - M4
     - ``clk_core``, ``rst_core_n``
     - middle
   * - west
     - M4
     - CU in (``cu_*``)
     - north half
   * - west
     - M4
     - row above in (``above_*``)
     - south half
   * - west
     - M4
     - ``scan_en``, ``scan_in[15:0]``
     -
   * - east
     - M4
     - reconstruction out (``rec_*``)
     - north half
   * - east
     - M4
     - entropy-coder out (``ec_*``)
     - south half
   * - east
     - M4
     - ``scan_out[15:0]``
     -
   * - north
     - M5
     - ``clk_cfg``, ``rst_cfg_n``, AXI4-Lite (``cfg_*``)
     - middle

Inputs face the CU source and the row-above path, and outputs face the
reconstruction sink and the entropy coder, so the block is best placed with
its west edge toward the CU fetch and its east edge toward the entropy coder.

Clocks
------

``clk_core`` runs at 1.0 GHz. ``clk_cfg`` must be ``clk_core`` divided by
two in the SoC clock controller, with its rising edges aligned to rising
edges of ``clk_core``. The block times every path between the two clocks as
a synchronous path and has no synchronizer, so the two rising edges must
arrive at the pins within 50 ps of each other at every corner. In shift mode
both pins take the 100 MHz test clock.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and synchronous to their own
clocks. Either can be applied alone while the other domain runs. The exact
cycles at which the ports stop and restart are given in :doc:`interface`.

After a core reset, the SoC must restart the CU row at its first CU and send
that row's line words again. The configuration registers keep their values.
A packet cut short at either output by the reset is not completed, so the
reconstruction and entropy-coder sinks must drop a packet whose last beat
has not arrived. After a configuration reset ``CTRL.ENABLE`` is 0 and must
be written to 1 again before CUs are accepted.

CU and line-word traffic
------------------------

A CU is sent as 32 beats with ``cu_first`` on beat 0 and its descriptor on
that beat. CUs of one engine must follow the raster order of its row. The
``below_left_avail`` bit of the descriptor must be 0, because the CU below
and to the left is never coded first. A 1 is treated as 0 and sets
``STATUS.DESC_ERR``.

A line word is the bottom row of a CU of the row above, which is beats 30
(``above_half`` = 0) and 31 (``above_half`` = 1) of that CU's
reconstruction packet. The reconstruction stream has no column field, but
CUs leave in the order in which they arrive, and ``ec_side[15:8]`` of the
same CU carries its column. The SoC sends a line word only if a CU of the
next row served by this engine will read it, which is when that CU marks the
word's column as above or above-right available. A word that no CU reads
blocks the next write to its column. ``above_ready`` stays low while the
column still holds a word that the engine has not read, which can last until
that engine reaches the column, so the path that forwards line words should
buffer them rather than hold the reconstruction stream.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9, and the SoC grid
connects to them from above. The block's static IR analysis takes the whole
3% per rail from its M9 pins to every cell and macro, assuming 2 mW for each
active 128x64 SRAM and 4 mW for the 256x128 SRAM. Drop in the SoC grid up to
those pins adds to it and must be budgeted by the SoC.

An idle engine keeps its clocks running. The root clock gate behind the
``clk_core`` pin then stops the whole engine tree, and idle standard-cell
power is at most 15% of full-load power. The SoC has nothing to do for this.
A CU or line word offered to an idle engine is taken at the same edge as at
a busy one, so idling adds no latency at the ports.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, and one ``scan_en``. Each chain stays in one clock
domain, and one of them holds all the ``clk_cfg`` flops. The other fifteen
are about 1,050 flops long (estimate from the planned flop count). Shift
runs at 100 MHz with 2.0 ns of external delay on every port. ``scan_en`` must
be held at 0 in functional mode, because it also forces every clock gate of
the block open.

Port budgets of the neighbours
------------------------------

The block's budgets count from the clock edge at its own pins. The SoC's
skew between those pins and a neighbour's flops therefore falls in the
neighbour's share.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - interface
     - external
     - what the neighbour must meet
   * - CU in, row above in
     - 400 ps
     - Inputs settle at the pins at most 400 ps after the ``clk_core``
       edge, from a driver at least as strong as BUFx2.
   * - reconstruction out
     - 450 ps
     - The sink captures with at most 450 ps for wire, setup and skew.
   * - entropy-coder out
     - 500 ps
     - The sink captures with at most 500 ps, and the pin load is at most
       10 fF.
   * - AXI4-Lite
     - 1.0 ns
     - Measured from the ``clk_cfg`` edge, in both directions.

The minimum external delay is 0 on every port, so an input may change right
after the edge and the block repairs its own hold against that. The other
outputs must see at most 5 fF. Two instances must never be
joined port to port without a register between them. The reconstruction
output of one may take up to 520 ps inside the block and the row-above input
of the other up to 570 ps, which is more than one cycle together.
