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

``make views`` writes the hand-off views into ``build/views`` once the flow's
``finish`` stage has written ``6_final.odb`` and ``6_final.gds``. The GDS is
the flow's own ``6_final.gds``. Every other view is written by a script of
its own in ``scripts/``, each in an OpenROAD session of its own with four
threads, one session at a time. A script checks what it wrote and fails
otherwise. The file gets its name only after the checks pass, so a failed
step leaves a ``.tmp`` file and no view. The target first removes the views
of an earlier run, and the session logs go to ``build/views/work/logs``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - file
     - script
     - contents and checks
   * - ``grison_imd.v``
     - ``view_netlist.tcl``
     - Gate-level netlist from ``write_verilog``, with scan and without
       supply ports. The tap cells and the platform's fill cells (fillers
       and decaps) are left out, because they have no Liberty model and no
       logic. The ports must equal the database's signal ports, the cell
       count must equal the database's less the cells left out, and every
       cell must have a Liberty model.
   * - ``grison_imd.lef``
     - ``view_lef.tcl``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``. Each
       layer that the block occupies is one obstruction over the whole
       outline, pins included, and the threshold-voltage implant layers are
       listed too. The signal pins are on M4 and M5, and the ``VDD`` and
       ``VSS`` pins are the M9 straps. The size must equal the die, every port
       must have a pin on the layers of its pins in the database, the
       supplies must be ``USE POWER`` and ``USE GROUND``, and every routing
       layer up to the highest pin, M9, must be obstructed.
   * - ``grison_imd_func.sdc``, ``grison_imd_shift.sdc``
     - ``view_sdc.tcl``
     - Copies of the flow's SDC in which the lines that choose the mode from
       the environment and read the tree's state from the session are
       replaced by the mode and a built tree. The SDC is copied and not
       written by ``write_sdc``, because ``write_sdc`` drops the comments
       that give the reason of each exception. Each copy is read on the
       database and must give propagated clocks.
   * - ``grison_imd.spef``
     - ``view_spef.tcl``
     - The flow's ``6_final.spef``, which its final report extracts from the
       routed block with the platform's rules (``rcx_patterns.rules``),
       taken as it is when it is newer than the database. A routed database
       without one is extracted by ``extract_parasitics`` with the same
       rules. The file must name ``grison_imd`` and hold one net for every
       signal net with two pins or more.
   * - ``grison_imd_ss.lib``, ``grison_imd_ff.lib``
     - ``view_liberty.tcl``
     - Timing models from ``write_timing_model`` in the func mode, with the
       parasitics of ``grison_imd.spef``, at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C). Each is written with only its own corner's libraries
       loaded, because with both loaded the fast model takes the slow
       clock-to-output and hides hold misses at the top. The constraints
       are ``grison_imd_func.sdc`` with no driving cell on the clock ports,
       because ``write_timing_model`` adds that cell to every arc. The model
       must have a cell ``grison_imd`` with a pin for every port, a clock pin
       for ``clk_core`` and ``clk_cfg``, and timing arcs.

The SDC copies still source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` counts the port delays from the register nearest the
mean clock arrival. They are therefore read on the block's netlist, where
that command is installed. The shift mode is not in the timing models.

The kit's SRAM models are typical only (0.7 V, 25 C) and are used at every
corner, so any path through a macro in the timing models is an estimate. The
README states whether the delivered views are signed off.

Trial views
~~~~~~~~~~~

``VIEWS_ODB`` points the scripts at another database and leaves out the
flow, and ``VIEWS_DIR`` at another folder. For a database without routing,
``VIEWS_ALLOW_ESTIMATE=1`` lets the SPEF step write parasitics estimated from
placement, and it says so in its output. Without it, that step fails.
For example::

  make views VIEWS_ODB=build/flow/results/asap7/grison_imd/base/4_cts.odb \
    VIEWS_DIR=build/views_trial VIEWS_ALLOW_ESTIMATE=1

The target has been run twice in this way, on the databases of run r09
before routing, with ``VIEWS_ALLOW_ESTIMATE=1``. Every step passed its checks
on both.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 16 18

   * - database
     - parasitics
     - cells in the netlist
     - time
     - peak memory
   * - ``3_place.odb``
     - estimated from placement, 595,341 nets
     - 595,499
     - 13 min 53 s
     - 11.1 GB
   * - ``4_cts.odb``
     - estimated from placement, 614,182 nets
     - 617,047
     - 13 min 52 s
     - 8.1 GB

Both wrote all seven files. The timing models took four to five minutes
each and the largest memory. The netlists leave out the 11,482 tap cells,
which were the only cells of the two databases left out. Both abstracts
have 468 pins, with ``VDD`` on 19 and ``VSS`` on 20 M9 straps, and
obstructions on M1 to M9. The models of ``3_place.odb`` have no clock tree
and are of no use for timing. Those of ``4_cts.odb`` rest on estimated
parasitics and are estimates too.

No view has yet been made from a routed database, so the copy and the
extraction of the SPEF, and every view with routed parasitics, are untried
on this block.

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
that row's line words again. ``CTRL`` and ``SCRATCH`` keep their values.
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
An engine that has had no work for 8 cycles sleeps and holds ``cu_ready``
and ``above_ready`` at 0. A CU or line word offered to it wakes it and is
taken one edge later than at an awake engine, so a source must not wait for
ready before it raises valid. Sustained traffic does not see the sleep.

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

The block's budgets count every input and output delay, the 0 ps minimum
included, from the mean clock arrival at the block's registers, near which
the port registers are clocked. ``clk_core`` reaches it about 764 ps after its
pin at SS and 447 ps at FF, and ``clk_cfg`` about 769 and 429 ps (mean
insertion on trial r17h's routed database). The hand-off timing models
carry the figure of the final run. The SoC must clock the block's pins ahead
of the neighbours' flops by this insertion delay. A neighbour that budgets
from the pins loses it on every output (``ec_data`` can reach its pin about
1,264 ps after the ``clk_core`` edge at the pin at SS) and can miss hold at
the block's inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - interface
     - external
     - what the neighbour must meet
   * - CU in, row above in
     - 400 ps
     - Inputs settle at the pins at most 400 ps after the mean ``clk_core``
       arrival, from a driver at least as strong as BUFx2.
   * - reconstruction out
     - 450 ps
     - The sink captures with at most 450 ps for wire, setup and skew.
   * - entropy-coder out
     - 500 ps
     - The sink captures with at most 500 ps, and the pin load is at most
       10 fF.
   * - AXI4-Lite
     - 1.0 ns
     - Measured from the mean ``clk_cfg`` arrival, in both directions.

The minimum external delay is 0 on every port, so an input may change right
after the mean clock arrival and the block repairs its own hold against that.
The other outputs must see at most 5 fF. Two instances must never be
joined port to port without a register between them. Counted from the mean
clock arrival, the reconstruction output of one may take up to 520 ps to reach
its pin and the row-above input of the other up to 570 ps from its pin, which
is more than one cycle together.
