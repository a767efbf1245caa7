Implementation flow
===================

``grison_imd`` is built by the installed OpenROAD flow scripts, driven by the
top-level ``Makefile`` with ``flow/config.mk`` and the block's own Tcl in
``flow/tcl/``. Every result lands in ``build/flow`` (the flow's
``WORK_HOME``), and ``make`` rebuilds all of it from committed files.

Stages
------

Each stage saves its database, and ``make STAGE`` runs every stage up to it.
A stage runs again only when the content of its inputs changes: its scripts,
its own section of ``flow/config.mk``, the common settings, the thread count
and the stamp of the stage before it. A section runs from its label line
(``# [floorplan]``) to the next label, comments included, and every setting
stands in one; the label-free head and the sources, macros and corners
sections are common to every stage. ``flow/stage.py`` keeps a SHA-256 stamp
of these in ``build/flow/stamps``, so that a fresh checkout with new file
dates reuses a result whose inputs are unchanged, and a changed script
reruns its stage and every later one. The SDC enters at the floorplan stage,
which copies it beside the netlist, so that a change to the constraints
leaves the 20-minute synthesis alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - target
     - database
     - block scripts
     - time and peak memory (run r23)
   * - ``synth``
     - ``1_2_yosys.v``
     - ``flow/synth.tcl``, ``flow/sdff_map.v``
     - 37 min, 21.7 GB
   * - ``floorplan``
     - ``2_floorplan.odb``
     - the SDC, ``floorplan.tcl`` (outline, ports), ``scan_swap.tcl``,
       ``macros.tcl``, ``pdn.tcl``
     - 4 min
   * - ``global_place``
     - ``3_3_place_gp.odb``
     - ``scan_stitch.tcl``, ``port_buffers.tcl``
     - 36 min
   * - ``place``
     - ``3_place.odb``
     - ``place_repair.tcl``, ``place_recover.tcl``
     - 1 h 38 min
   * - ``cts``
     - ``4_cts.odb``
     - ``clock.tcl``, ``gate_clone.tcl``, ``post_cts.tcl``,
       ``sram_clock.tcl``
     - 2 h 21 min, 16.6 GB
   * - ``grt``
     - ``5_1_grt.odb``
     - ``grt_repair.tcl``, ``port_clock.tcl``, ``sram_clock.tcl``
     - 2 h 56 min, 22.2 GB
   * - ``route``
     - ``5_route.odb``
     - ``post_route.tcl``
     - first round alone 4 h 30 min with pin access, 86.5 GB of memory
       and swap
   * - ``finish``
     - ``6_final.odb``, ``6_final.gds``
     -
     - about 45 min (trial r17h)

The times are those of run r23 at 12 threads on a machine of 15 cores and
47 GB. From a clean build the stages up to global routing take 8 hours
12 minutes, the router's first round brings that to about 12 hours
40 minutes, and the final database and GDS to about 13 hours 30 minutes,
before the router's later rounds, which have not been run on
this block, and before sign-off's whole run, whose rtl check alone took
between one and two hours (runs r22 and r17h).

``flow/tcl/setup.tcl`` replaces the platform's parasitics file in every
stage. Runs use 8 threads by default and 12 from run r13 on (``NUM_CORES``,
given to every target of a build, since it is in every stamp), and a run
repeats exactly at a fixed thread count. The flow's per-stage metrics reports are switched off
(``SKIP_REPORT_METRICS``), because each took several minutes on the full
netlist. The results that ``signoff/grison_imd.toml`` names are
``1_2_yosys.v``, ``6_final.odb`` and ``6_final.gds`` under
``build/flow/results/asap7/grison_imd/base``.

Constraints
-----------

``flow/sdc/grison_imd.sdc`` serves every mode. The mode is taken from
``SIGNOFF_MODE`` where sign-off sets it, else from ``GRISON_SDC_MODE``,
which the flow sets to ``flow``. Times are in ps and loads in fF, the units of
the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - mode
     - clk_core
     - clk_cfg
     - scan_en
   * - func
     - 1000 ps
     - 2000 ps
     - case analysis 0
   * - shift
     - 10000 ps
     - 10000 ps
     - case analysis 1
   * - flow
     - 1000 ps
     - 2000 ps
     - free, so that the scan paths get hold repair

Both clocks have their rising edges at 0, so every path between them is
timed as a synchronous path. Setup uncertainty is 30 ps and hold uncertainty
8 ps. Between the two clocks the uncertainty is 80 ps for setup and 58 ps for
hold in both directions, which adds the 50 ps that the integration notes
allow between the two pins. Cells and nets are derated by 5% early and late,
and the SRAM macros, which have a typical view only, by 10%.

Every input is driven by ``BUFx2_ASAP7_75t_R``, and every output carries
5 fF (``ec_*`` 10 fF). Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``), so they take the built tree into account
once the SDC is read again after clock tree synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - ports
     - clock
     - func max
     - shift max
   * - ``cu_*``, ``above_*``, ``rst_core_n``, ``scan_en``
     - clk_core
     - 400 ps
     - 2000 ps
   * - ``rec_*``
     - clk_core
     - 450 ps
     - 2000 ps
   * - ``ec_*``
     - clk_core
     - 500 ps
     - 2000 ps
   * - ``cfg_*``
     - clk_cfg
     - 1000 ps
     - 2000 ps
   * - ``rst_cfg_n``
     - clk_cfg
     - 400 ps
     - 2000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk_core
     - 400 ps
     - 2000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_cfg
     - 400 ps
     - 2000 ps

Minimum delays are 0 on every port. The func and shift modes, which
sign-off reads, have no false path, multicycle path or clock group. The
flow's own mode, which leaves ``scan_en`` free so that the chains get hold
repair, gives the paths from ``scan_en`` a multicycle of 10 for setup and 9
for hold. ``scan_en`` changes only under shift timing (0 by case analysis in
func, a 10 ns period in shift), so at 1 GHz these paths are not real: after
run r14's tree the repair began on ``scan_en`` into the SE pin of a split
gate at -675.2 ps, which neither sign-off mode times. Both multicycles count
capture periods (``-end``): the hold multicycle counted by default in periods
of the launching ``clk_core`` left the hold edge of ``clk_cfg`` captures about
9 ns after launch, and run r15's hold repair chased -8,782.5 ps on their SE
pins.

Synthesis
---------

``flow/synth.tcl`` runs in place of the flow's synthesis script. The units
instanced by the top keep their hierarchy until technology mapping, so that
``synth_units.txt`` counts cells by unit, and the netlist is flattened after
mapping. Synchronous resets are first folded into D and, where the reset acts
regardless of the enable, into the enable as well (``flow/sdff_map.v``).
Yosys ``clockgate`` then puts an ``ICGx1_ASAP7_75t_L`` in front of every set
of at least two flops that share an enable. The SE pin of every clock gate,
inferred or instanced in the RTL, is connected to ``scan_en`` in the netlist,
because the stock mapping ties it low and scan shift would then stop at every
closed gate.

Register arrays are mapped to flops before the generic steps, each flop
named after its element, and the generic steps are synth's own without FSM
recoding and with ``-keepdc``, so that every RTL register keeps exactly one
flop. Sign-off's rtl check proves the netlist against the RTL from any
start state. On trial r17h it failed 17,987 of 31,296 registers, because
synth's memory passes had folded arrays into wider words (909 flops then
paired with the wrong RTL register) and registers equal to others or
constant only after reset had been merged or removed (runs/r17h sign-off
record). Unit runs of the same comparison gave every register one partner
with the change. On the whole RTL (run r21) it costs 1,720 flops and 6.4%
of synthesized area (540,007 cells and 65,258 um2 against run r17's 502,559
and 61,337), and synthesis takes 31 minutes and 21.5 GB against 16 minutes
and 3.4 GB.

Flops map to ``DFFHQNx1``. ``DFFHQx4`` is kept out by ``DONT_USE_CELLS`` on
the command line of the flow, because the platform overwrites the variable
and that cell has no scan twin. The stock adder map is left out
(``ADDER_MAP_FILE`` empty), adders are mapped by the Kogge-Stone map and ABC,
and synth's own fast ABC pass is not run. ABC runs the flow's area script
(``ABC_AREA = 1``), which maps for delay with ``map -B`` and took half the
time of the speed script on the full RTL. Synthesis uses the WC (SS)
libraries, and LVT and RVT are both free. The SLVT libraries are loaded
(``ASAP7_USE_VT``) but SLVT is on the dont-use list of every step except the
setup repair before detailed placement (Placement below), since ABC and the
other repairs would take it everywhere.

Floorplan
---------

The outline follows the plan: a 3:2 core at 54% utilization, counting the
standard cells after scan insertion, taps and macros. Its height is a
multiple of 2.16 um, because the macros' M4 pins land on tracks only at
multiples of 48 nm and rows are 270 nm high, and only then can a macro sit
flush with a core edge. The first full synthesis gave 72,200 um2 of cells,
and scan adds 2,680 um2 (36,729 flops at 0.073 um2 each). With 3,210 um2 of
SRAMs and about 0.35% of the core in taps, 54% needs 145,600 um2, which sets
the core to 466.56 x 311.04 um. The plan's 195 x 130 um assumed a seventh of
these cells.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - region
     - contents
   * - west port strip, 20 um
     - input port registers, clock and reset entry
   * - west column
     - ``u_line_ram`` (south) and ``u_cu_ram`` abutted in one 105.6 um
       stack, centred, both MY so that their pins face east
   * - pin channel, 6 um or more
     - left free of macros for the wrapper read registers and hold buffers
   * - east column
     - ``u_rec_best_ram`` flush with the north edge with ``u_rec_cand_ram``
       below it, ``u_lvl_best_ram`` flush with the south edge with
       ``u_lvl_cand_ram`` above it, R0 so that their pins face west
   * - east port strip, 20 um
     - output port registers
   * - north middle third
     - AXI4-Lite pins and the configuration registers

``macros.tcl`` finds each macro by the name of its wrapper instance and
places it with ``place_macro``. The tap step cuts rows 2 um around every
macro. Every row beside a macro is at least 14 um long, because a shorter row
gets no tap.

``floorplan.tcl`` places every port on the tracks of its layer: ``cu_*`` in
the north half and ``above_*`` in the south half of the west edge with the
core clock, reset and ``scan_en`` between them, ``rec_*`` in the north half
and ``ec_*`` in the south half of the east edge, all on M4, and the
configuration port in the middle third of the north edge on M5. The
``scan_in`` ports are spread along the west edge and the ``scan_out`` ports
along the east edge in chain order. The ports are fixed, so the flow's pin placer leaves them alone.

The flow's floorplan step sets no dont-use list of its own before its gate
sizing on the netlist without wires, so ``floorplan.tcl`` sets it first. Up
to run r09 that sizing could reach cells that the flow keeps out.

Power grid
----------

``pdn.tcl`` builds M1 and M2 rails on every row, M5 straps (0.12 um) and M6
straps (0.288 um) at a 10.8 um pitch over the core and the macros, M8 straps
(0.8 um) at 10.8 um and M9 straps (1.6 um) at 21.6 um. The M9 straps are the
block's ``VDD`` and ``VSS`` pins. Each net's straps sit midway between the
other net's. The M5 straps connect the macros' M4 supply bars. The M5 to M8
stack and the M8 to M9 vias use the cut pitches that the layout rules need
(78 nm and 114 nm). M8 straps lie between the M6 straps, because pdngen
leaves out the M5 to M8 stack where an M6 strap of the same net runs under
M8.

The strap pitch comes from the static IR-drop limit of 3% per rail, which is
21 mV at the typical corner (0.70 V). The derivation works with current per
unit area, so it holds for any core size at the same power density. The block is given half of it, so that
the SoC grid above the M9 pins keeps the other half. The standard cells are
taken at 60 mW at full load (an estimate, to be replaced by the workload's
measured power) over the 21,980 um2 of cells that the plan estimated, which
is 3.9 uA/um2. The SRAMs draw 2 mW for each 128x64 and 4 mW for the 256x128,
which is 7.9 and 4.1 uA/um2 over their own area. Sheet resistances are the
kit's (M2 0.832, M5 0.463, M8 0.401 ohm per square), and vias are 17.2 ohm
(V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8) a cut. A
strap of pitch P fed at both ends by straps of pitch Q drops
J x P x R x Q^2 / 8, where J x P is the current that it collects per um and R
its resistance per um.

.. list-table:: Worst drop per rail, standard-cell area, in mV
   :header-rows: 1
   :widths: 40 20 20 20

   * - segment
     - M5 at 5.4 um
     - M5 at 10.8 um
     - M5 at 21.6 um
   * - M2 rail between M5 straps
     - 0.35
     - 1.42
     - 5.67
   * - M2 to M5 stack (one cut)
     - 0.53
     - 1.05
     - 2.10
   * - M5 strap between M8 straps (10.8 um)
     - 1.18
     - 2.37
     - 4.74
   * - M5 to M8 stack (10 cuts)
     - 0.64
     - 1.28
     - 2.56
   * - M8 strap between M9 straps (21.6 um)
     - 1.23
     - 1.23
     - 1.23
   * - M8 to M9 vias (20 cuts)
     - 0.29
     - 0.29
     - 0.29
   * - total
     - 4.2 (0.6%)
     - 7.6 (1.1%)
     - 16.6 (2.4%)

Over a 128x64 SRAM the M5 straps carry twice the current density, and the
path from its M4 bars to M9 drops 10.5 mV (1.5%). 10.8 um is therefore the
widest M5 pitch that keeps the block within its 1.5% half of the limit, and
the narrower 5.4 um would take twice the M5 and M6 tracks for no need. The
figure is checked by sign-off's drop analysis at the measured power.

That estimate spread the straps evenly, but an SRAM is 16.72 um wide, so
only one or two straps of each net cross it, and one VDD strap carried a
whole 128x64 macro. The whole sign-off run on r17h read 3.20% (22.4 mV) at
the supply node of ``u_lvl_best_ram``, the first SRAM of the east column,
against 3% (runs/r17h sign-off record). Since commit 804febc the SRAMs'
macro grid has M5 straps of its own, 0.12 um wide every 1.08 um, VDD and
VSS in turn (seven of each over a macro), each joined to the core's M8
straps above it by the same 78 nm cut pitch. pdngen gives M5 and M6 over
the macro and its halo to the macro grid, so the core's straps on those
layers stop at the halo. ``scripts/try_pdn.tcl`` rebuilds a grid on a
database and reads the worst VDD node with ``analyze_power_grid``, at the
slow corner and a flat activity of 0.2, so its figures compare grids and
are not sign-off's. On the floorplan of run r22's first start (the same netlist, with the grid before 804febc) it read:

.. list-table:: Worst VDD node by grid, run r22's floorplan (scripts/try_pdn.tcl)
   :header-rows: 1
   :widths: 55 25 20

   * - grid
     - worst node
     - drop
   * - core straps alone over the SRAMs (before 804febc)
     - ``u_lvl_best_ram``
     - 14.33 mV (2.27%)
   * - macro grid M5 straps joined to M5 and M6 (trial 1)
     - ``u_rec_cand_ram``
     - 52.18 mV (8.28%)
   * - macro grid M5 straps joined to M8 (the flow's grid)
     - ``u_lvl_best_ram``
     - 7.79 mV (1.24%)
   * - core M5 straps at 5.4 um everywhere (trial 4)
     - ``u_lvl_best_ram``
     - 6.22 mV (0.99%)

Trial 1 lost the core's M6 straps over the macros and had no way up from
its own M5. A second trial with M6 straps of its own failed pdngen's
connectivity check. Halving the core's M5 pitch everywhere gains another
0.25 points, for twice the M5 tracks over the whole core.

Placement
---------

Global placement is timing-driven and routability-driven at a target
density of 0.62. ``scan_stitch.tcl`` orders the chains after it (Scan
below). Before detailed placement, ``place_repair.tcl`` repairs setup on
placement parasitics, and this is the one step in which SLVT cells are free.
It first reads the worst slack at the output of every logic cell and makes
SLVT every cell below ``GRISON_VT_SLACK`` (-200 ps), reading all cells before
the first swap because each swap makes the next query time the block again.
The flow's repair (sizing, threshold-voltage swaps, buffering and cloning)
then works on what is left, with every clock gate held by ``set_dont_touch``
so that the clock-tree step finds the gates of the netlist. The step prints
the SLVT share, and ``scripts/check_targets.tcl`` holds it to 28%. Detailed placement then
legalizes the repaired cells with the rest.

Legalization moves cells off the places that the repair timed, and in run
r17 it cost 22 ps (-67.6 ps at the end of the repair, -89.6 ps after it).
``place_recover.tcl`` therefore repairs setup once more on the legalized
placement, with the same moves, SLVT and held cells, and legalizes again.
Its moves are small, so the second legalization cost under 1 ps in trial
r17p, which ended at -48.8 ps.

In run r13 the repair alone stalled at -291 ps after swapping 3,037 cells,
since it works on one path at a time and tens of thousands of paths fail
together. Swapping every cell below -120 ps took the placed WNS from -296.9
to -168.3 ps, and every cell below 0 ps no further (-168.5 ps), so SLVT buys
about 130 ps on the worst paths and the rest is logic depth. Below -200 ps lie
114,426 cells, about 20% of the block.

Scan
----

Scan is inserted by the block's own scripts, because ASAP7's
``scan_replace`` crashes. ``scan_swap.tcl`` runs at the end of the floorplan
step and replaces every ``DFFHQNx1``, ``x2`` and ``x3`` by the
``SDFHx1``, ``x2`` or ``x3`` of the same flavour and name, with D, CLK and QN
kept and SE on ``scan_en``. ``SDFHx1`` has only QN, so data inverts at every
stage of a chain. No scan flop has an asynchronous reset, and the RTL has
none.

``scan_stitch.tcl`` runs after global placement. It traces every scan flop's
clock back through gates and buffers to its port. The ``clk_cfg`` flops form
chain 15. The ``clk_core`` flops are ordered by clock branch: unit branch by
unit branch (the nets behind the unit gates, in name order), and inside each
unit one leaf branch (the net behind a leaf gate) after another, always on
to the branch whose centre is nearest to the last flop so far, entered from
its nearer end. Inside a leaf branch of up to 6,000 flops the walk goes from
flop to nearest flop; a larger one snakes in columns as wide as its flops'
spacing. The wake registers, which the tree clocks about 350 ps ahead of
the mean (Clock tree), leave that walk and end the order, so that they end
chain 14: the link into them gains their lead as hold margin, at the same
cost in setup on a 10 ns shift path, and only the ``scan_out[14]`` port
follows them.
Placed anywhere else, a link out of them into a flop at the mean arrival
needs about 350 ps of hold delay. That order is cut into 15 runs of equal
count, chains 0 to 14. A
shift path then crosses from one gated branch to another only where a branch
ends: 833 of the 38,182 ``clk_core`` shift paths in run r08 (the script's own
count). Run r07 stitched bands of the die with no regard to branches, and its
hold repair after the tree met 18,374 failing endpoints, the worst on scan
inputs between gated branches whose arrivals differed by up to 1.2 ns; r08's
tree has 260 scan inputs among its 2,829 hold misses at FF. The price is
wire: a leaf branch's flops can lie far apart. On r08's placement the
``clk_core`` chains measure 137.6 mm from flop to flop with this walk,
against 200.9 mm for every flop from the driver of its scan input with r08's
own order (leaf branches by centre, 2 um columns inside), and 59.0 mm for
all flops in 16 bands as in r07 (a script run for the r08 record).
Each chain starts at its ``scan_in`` and ends on its ``scan_out``, which
replaces the tie cell that the RTL gives it. The flow's port buffering before
global placement skips unread inputs and constant outputs, so no scan port
has a buffer of its own at that point (run r18: 238 of 258 data inputs and
187 of 206 outputs buffered, none of them a scan port), and until commit
7636890 only the long-wire repair after placement put one on most of them;
scan_in[10], scan_in[15] and scan_out[6] stayed bare in r18, and sign-off's
electrical check fails a port that meets logic without a buffer. Since then
``port_buffers.tcl`` gives every scan port whose net reaches anything other
than one buffer a ``BUFx2`` of its own beside the port, after stitching (on
r18's placement it adds the three and, run again, none). The net on the
port's side of the buffer bears the port's name: an input keeps its net
and its loads move to a new one, and an output, which stitching joins to
the net of its chain's last flop, moves to a new net of its own name.
``write_verilog`` names an input port's net after the port and joins an
output to a net of another name only by an ``assign``. From commit
7636890 to 644fe8f the pass moved every scan port to a new net of another
name, and the netlist written from the database drove the input
``scan_in[1]`` from its buffer (found by ``tests/scan`` on run r24's
placement, whose Verilator build stopped on 16 assignments to an input). A chain no longer covers one band of the die, so the wires
from the ports to the first and last flop of a chain can be long; they carry
only shift data, timed at the 10 ns shift period. The shift paths get hold
repair with the rest, because the flow leaves ``scan_en`` free.

Clock tree
----------

``clock.tcl`` takes the SRAM clock pins off their nets before the tree is
built, because the tree builder would give them a macro tree of their own and
clock them well before their flops. ``post_cts.tcl`` hangs each SRAM clock pin
on a net of its own tree, chosen by ``sram_clock.tcl``: of the root net and
the buffered nets below it (never past a gate, which would change the
macro's enable, nor after an odd number of inverters), the one whose
driver's clock arrival at SS is nearest the mean arrival of the registers
that feed the macro's inputs, with 0.25 ps a micron of distance added and no
driver beyond 150 um. Run r08 chose the nearest leaf instead, which clocked
the macros about 280 ps after their data registers; on r08's tree the new
rule takes the worst SRAM hold miss from -256.4 to -147.9 ps with setup into
and out of every macro met (``scripts/try_sram_clock.tcl``, in the r08
record). It then measures the
mean clock arrival of both domains at the slow corner and adds
``BUFx4f_ASAP7_75t_L`` stages at the ``clk_cfg`` root until ``clk_cfg``
arrives within 12 ps of ``clk_core``, so that the crossings keep their hold
margin. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
and the tree uses ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` in LVT. Before the
tree is built, ``clock.tcl`` places the root gate beside the ``clk_core`` port
and gives the root and unit gates ``ICGx2`` in LVT. The tree builder moves
clock gates towards the middle of their sinks, and up to run r17 it took the
root gate to the die's centre (x = 201.3 um on r17's tree), so that the port
net crossed half the die ungated and the root gate was clocked 179 ps after
the port on r17h's routed database. Since commit 7e0c5ef the gate is
``FIRM`` once placed. Two trials of ``clock.tcl`` and the tree builder on
r17's placement, without the steps after the tree, with the placement
estimate at SS: held, the gate stayed at the port (x = 6.3 um), its clock
pin arrived at 58.6 ps instead of 178.3, and the mean ``clk_core``
insertion fell from 755.3 to 724.8 ps, with the middle 80% of the
registers within 84.5 ps of each other in both. ``gate_clone.tcl`` then
splits every gate below the root whose sinks span more than 100 um
(``GRISON_GATE_TILE``): each 100 um tile that holds at least eight of its
sinks gets a copy of the gate, with the same clock, enable and test enable,
at the mean place of those sinks, smaller groups join the nearest copy, and
every gate ends at the mean place of its own sinks. Only the root gate's tree
then crosses the die. In run r13 the split took the mean clock path from 765
to 601 um and the mean insertion at SS from 983 to 924 ps (trials r13a and
r13b). The wake registers of ``imd_wake`` leave the tree builder too. After
the tree, ``post_cts.tcl`` clocks them on a chain of ``BUFx4f`` stages of
their own from the port, ``GRISON_WAKE_LEAD`` (350 ps) ahead of the mean
arrival, because they take the input pins, whose budgets count from the
mean arrival, and drive the root gate's enable, whose gate is clocked at the
port. They are listed as offset registers in ``signoff/grison_imd.toml``.
The tree builder's latency balancing is on. Run r09 turned it off
(``CTS_INSERTION_DELAY = 0``, ``-no_insertion_delay``): the mean path lost
its 16 delay buffers and the mean insertion at SS fell from 1,081 to 862 ps,
but the registers under fewer gates were then clocked up to 400 ps before
the rest, and hold repair met 9,027 endpoints (runs/r09 record). If an
SRAM's chosen net arrives more than 30 ps before 50 ps ahead of the mean
arrival of its input registers, ``sram_clock.tcl`` puts a chain of
``BUFx4f`` stages of its own in front of the macro's clock pin, sized from
the delay of the first stage. The 50 ps lead is the hold that the macro's
inputs need. With the balancing on (run r10) every SRAM's net arrived within
22 ps of its registers and no chain was needed, so the chain has not yet been
built in a run. The
``clk_cfg`` chain is sized from the delay of its second stage, because the
first one also unloads the port's driver.

The flow's own repair after the tree is switched off
(``SKIP_CTS_REPAIR_TIMING``). ``post_cts.tcl`` instead sets
``::clock_tree_built``, reads the SDC again so that the port delays count
from the built tree, and repairs at SS and FF together: setup first, then
hold with a margin of 10 ps, each in a pass of its own, followed by detailed
placement. The setup pass may use SLVT and holds the clock gates, like the
repair after placement, and works on the worst 20% of the
failing endpoints beyond the worst one (``GRISON_POST_CTS_TNS``). Run r14's
repair of both in one pass ran 620 of its 45,983 failing endpoints in 35
minutes without moving the worst slack, while trial r16s's setup pass took
r16c's tree from -403.1 to -209.0 ps in 870 moves. ``GRISON_POST_CTS_REPAIR``
(``setup hold`` in ``config.mk``) can narrow the repair to ``hold`` or drop it
(``none``).

Routing
-------

Global routing puts signal wires on M2 to M7 and clock wires on M4 to M7
(the platform's lowest clock layer), and the timing estimate takes clock
wires on M5, as ``setup.tcl`` sets. The clock routes do not follow that
estimate: on r17h 74% of the clock guides lay on M1 to M4, and setup fell
from -147.9 ps with the tree to -369.5 ps with the global routes'
parasitics, hold at FF from +10.0 to -66.3 ps. The stock repair at this
stage may not use SLVT and repairs setup and hold together, so it stays off
(``SKIP_INCREMENTAL_REPAIR = 1``) and ``grt_repair.tcl``
(``POST_GLOBAL_ROUTE_TCL``) repairs on the routes' parasitics in three
passes: slew and capacitance, setup with SLVT and the clock gates held
whole (the worst endpoints and ``GRISON_GRT_TNS``, 20%, of the rest), and
hold. Each pass is followed by detailed placement and an incremental global
route, and the guides are written again at the end, because the stock
stage writes them before the hook. On r17h's tree (trial r17r) the slew
pass took 881 slew violations to 9 and setup from -369.5 to -312.6 ps, and
the setup pass reached -155.3 ps. Antenna repair before detailed routing
stays in.

Sign-off also wants the registers on port paths within 50 ps of their
clock's mean arrival at every corner, and on r17h's routed database 105 of
451 lay further off, up to 199.1 ps late (``u_above_in/ram_wdata[43]``,
behind 18 delay buffers of the tree). ``port_clock.tcl`` is a step for
that, which ``grt_repair.tcl`` runs first when ``GRISON_GRT_REPAIR`` names a
``clock`` pass, and which the flow does not yet call. A port register is a
flop that an input port reaches, or that reaches an output port, through
enabled arcs, the scan ports and the wake registers left out. One that
arrives more than 20 ps after the mean moves to the net of its own gated
branch, above its leaf net through buffers and never past a gate, whose
driver arrives nearest the mean; one that arrives more than 20 ps early
gets ``BUFx4f`` stages in front of its clock pin, one a round, shared by the
early registers of one net. ``scripts/try_port_clock.tcl`` ran the
post-tree script with and without the step on run r22's tree snapshot
(``4_1_pre_repair_hold_setup.odb``, before any repair, placement
parasitics):

.. list-table:: Port registers against the mean arrival, run r22's tree (scripts/try_port_clock.tcl)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - post-tree script
     - worst at SS (ps)
     - over 50 ps at SS
     - worst at FF (ps)
     - over 50 ps at FF
   * - without the step
     - 89.8
     - 144 of 556
     - 68.9
     - 6 of 556
   * - with the step
     - 188.9
     - 160 of 556
     - 92.6
     - 107 of 556

Before the step 7 registers were early and 186 late by more than 20 ps at
SS; it moved 108 of the late ones and found no earlier net for 78. The
moves made the spread worse: a moved register hangs at the far end of a
trunk net and loads it, so the net's other sinks arrive later too. The late
registers need a buffer of their own for each group, placed with the group
and fed from an earlier net, rather than a move. That is not written yet,
and the port-skew miss stays open.

Detailed routing is its own stage in the ``# [routing]`` section of
``config.mk`` and runs on ``ROUTE_CORES`` threads (12 by default) rather than
the 8 of the other stages, since nothing runs beside it; the count is part of
the stage's stamp, so that a run repeats at the same count. At about 600,000
cells pin access alone takes over half an hour in each routing stage (run
r08). The router runs its full course of rounds, and antenna repair follows
it, with the stock settings. A trial that only needs the first round gives
its bound in ``ROUTE_TRIAL`` on the command line of every target from
``route`` on, for example ``make route finish NUM_CORES=12
ROUTE_TRIAL='DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1'``:
the words go to the router's stage and into its stamp, so that a later
``make route`` without them routes again in full, and ``finish`` follows
whichever route ran. The router stops once its round count exceeds
``DETAILED_ROUTE_END_ITERATION``, and in run r08 a bound of 1 ran the first
round and began a second; antenna repair after the router would route again,
so a trial skips it too. The router writes nothing before it ends,
and the stock stage writes ``5_2_route.odb`` only after its antenna check
and its test that every net is routed; ``post_route.tcl``
(``POST_DETAIL_ROUTE_TCL``) therefore saves the database as soon as the
router returns.

The router's memory follows the routed design, not its threads: on r08's
600,000 cells it held 42.9 GB a tenth of the way into its first round at 12
threads and 41.5 GB at 6, and at its peak about 93 GB of memory and swap
together (48 GB resident). The stage therefore starts with
``scripts/check_memory.sh $(ROUTE_MEMORY_GB)`` (96 GB by default), which
fails at once where memory and swap together are smaller, rather than
letting the router be killed hours in (seen to fail: asked for 500 GB on a
machine with 135 GB of memory and swap, it printed ``MEMORY FAIL 135 GB of
memory and swap, the stage needs 500 GB`` and exited 1). On a machine of 47 GB, a swap file
makes up the rest; r08's router kept its threads busy with half its pages
in swap. Run r23's router (649,000 instances after the repair at global
routing) held 86.5 GB of address space and did not: from about three
quarters of its first round the swap daemon bound it, and the tenth from
80 to 90% took 68 minutes against 12 to 16 for each of the first five
(runs/r23-layout.rst). A machine with memory for the whole router, or a
smaller netlist, is what shortens the stage; more threads do not.

Checks in continuous integration
--------------------------------

``make ci-flow`` runs synthesis, the floorplan and global placement with 8
threads, and then:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - fails on
   * - ``check-constraints``
     - an SDC query that matches nothing, an unconstrained endpoint, an
       unclocked register or a port without a delay, in func and in shift
       (``scripts/check_constraints.tcl``). In shift, OpenSTA passes no edge
       through a clock gate whose SE is 1, so unconstrained endpoints and
       unclocked registers are left to sign-off there.
   * - ``check-floorplan``
     - the outline ratio, utilization outside 51 to 57%, an SLVT share of
       28% or more, a macro that is not fixed, in its column and orientation,
       abutted, flush, on the grid and clear of the others, a row in a halo or
       under 14 um, a macro in a pin channel, a port on a net of another name
       or on the wrong edge, half
       or layer, a supply pin left open, block supply pins off M9, a grid that
       does not reach its pins, routing layers other than M2 to M7, and a scan
       chain that is broken, spans domains, is unbalanced or leaves a scan
       flop out (``scripts/check_floorplan.tcl``)
   * - ``early``
     - ``signoff run signoff/grison_imd.toml --early`` on the globally placed
       database
   * - ``check-utilization``
     - utilization outside 51 to 57% on the same database. ``ci-flow`` runs
       ``check-floorplan`` with the bounds opened, and CI judges
       utilization in a step of its own, which is a listed miss while the
       ``utilization`` row of ``signoff/pending`` stands

The part of the flow that CI runs is meant to take about 12 minutes. On the
first full synthesis (650,000 cells) it took 82 minutes, 20 in synthesis and
57 in global placement, and the early sign-off run another 9 minutes on 4
cores. The run records in ``runs/`` give the figures.
