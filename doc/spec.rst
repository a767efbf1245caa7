Grison-IMD specification
========================

Grison-IMD chooses the intra prediction of one 16x16 luma coding unit (CU)
for an AVS2 broadcast encoder. For each CU it evaluates the square partition
and the two short-distance strip partitions (four 16x4 horizontal strips or
four 4x16 vertical strips) over the standard's 33 luma modes. It returns the
winning partition with its modes and quantized levels to the entropy coder,
and its final reconstruction to the encoder. The engine is one flat ASAP7
hard macro with six fakeram SRAM macros, closed at 1.0 GHz. The level, the
top module and the sign-off configuration are all named ``grison_imd``.

A rough search ranks all 33 modes of each of the nine prediction units (PU)
by 4x4 Hadamard SATD, using the rough predictor of :doc:`algorithm` (section
Rough search). The rate-distortion (RDO) stage then codes the two best modes
of every PU with the standard's exact prediction. It transforms, quantizes,
dequantizes and reconstructs each strip before the next strip predicts from
it, and it compares SSD plus lambda-weighted estimated bits as a 32-bit
unsigned saturating cost. Transforms, quantizer scales, rounding offsets and the
rate table are bit-exact against the C model, and :doc:`algorithm` gives
them. The ports and registers are specified in :doc:`interface`, and the
unit boundaries in :doc:`units`.

Place in the encoder
--------------------

The encoder carries four instances. Each serves every fourth CTU row of the
picture, one row at a time in raster order, so the four rows of a wavefront
are coded side by side. The left neighbour of a CU is the previous CU of the
same engine. The row above comes from the engine that serves the row above,
through the SoC and the row-above port.

.. list-table:: Load of one instance at 4K and 60 frames/s
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - CUs per row (3,840 / 16)
     - 240
   * - CU rows per frame (2,160 / 16)
     - 135
   * - rows of the busiest instance (ceil(135 / 4))
     - 34
   * - CUs per second of the busiest instance (34 x 240 x 60)
     - 489,600
   * - cycles available per CU at 1.0 GHz
     - 2,042
   * - cycles needed per CU at 8 lanes (the requirement)
     - 1,152

The required period uses 56% of the cycles available. The rest covers the
lag of each row behind the row above and back-pressure at the outputs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 38 14

   * - unit
     - modules
     - function
     - cells (estimate)
   * - reference builder
     - ``imd_ref_builder``
     - Reads the line words of the CU in the search, keeps its left column
       (the original right column of the previous CU), applies the
       standard's availability and padding rules, and holds the reference
       arrays and the DC, plane and bilinear parameters of the nine PUs.
     - 3,500
   * - prediction lanes
     - ``imd_pred_lane`` (LANES copies), ``imd_pred_array``
     - Each lane predicts one line of a 4x4 block a cycle for the mode in
       progress with the rough predictor, subtracts its copy of the original
       samples and forms the block's Hadamard SATD in four cycles.
     - 3,000 a lane
   * - RDO predictor
     - ``imd_pred_rdo``
     - The standard's exact prediction (``imd_pred_row``), 16 samples wide,
       with its own reference registers and parameter logic for the CU in
       RDO. A strip predicts from the winning reconstruction of the strip
       before it.
     - 6,000
   * - SATD search
     - ``imd_satd_search``
     - Adds the block SATDs of each PU across the lanes and keeps the two
       lowest-cost modes of each PU.
     - 2,500
   * - forward transform and quantizer
     - ``imd_fwd_xq``
     - 16x16, 16x4 and 4x16 integer transforms in the standard's stage order
       and shifts, the secondary transform where the standard applies it,
       quantization and the level-bit estimate.
     - 12,000
   * - inverse path, reconstruction and cost
     - ``imd_inv_rec``
     - Dequantization, inverse transforms, reconstruction with clipping,
       SSD and the cost SSD + lambda x bits.
     - 12,000
   * - RDO buffers
     - in ``imd_fwd_xq`` and ``imd_inv_rec``
     - The 16x16 transpose store of the square, and the levels and
       reconstruction of both candidates of the strip in progress.
     - 8,000
   * - decision control
     - ``imd_decision``
     - Sequences the 18 RDO candidates, selects per strip and per
       partition, owns the SRAM slots and formats both outputs.
     - 2,500
   * - configuration
     - ``imd_cfg_regs``
     - AXI4-Lite slave on clk_cfg with control, status, capability and
       performance counters.
     - 1,000
   * - ports and wrappers
     - ``imd_cu_in``, ``imd_above_in``, ``imd_rec_out``, ``imd_ec_out``,
       ``imd_sram_128x64``, ``imd_sram_256x128``, ``imd_clock_gate``
     - Valid/ready ports with registered outputs, and the SRAM and clock
       gate wrappers.
     - 2,000

The estimates add up to 67,500 cells at 6 lanes, 73,500 at 8 and 85,500 at
12, with about 16,000 flops at 8 lanes. These are estimates, and the first
synthesis replaces them.

Lane count
~~~~~~~~~~

``LANES`` is a parameter of ``grison_imd`` from 6 to 12, planned at 8 and
readable in ``CAPABILITY``. It is set after the first synthesis to the value
whose cell count comes nearest 50,000. Every value meets the throughput
requirement (see the schedule below), so the choice only sets the size. The
estimates put even 6 lanes above 50,000 cells. If the measured count at the
chosen value is still off, the planned size is corrected to the measured one.
No function is cut and no logic is added to reach a size.

Schedule
--------

The engine works on two CUs at once. The search ranks the modes of CU n+1
while RDO codes CU n, and the loading of later CUs and the output of earlier
ones overlap both stages. The CU period is therefore the longer of the two
stages.

A mode covers 48 block jobs of four cycles each, 16 block positions in each
of the three partitions. Jobs are dealt to the lanes in contiguous runs
ordered by position, so a lane serves at most three positions and holds the
original samples of each. A mode takes 4 x ceil(48 / LANES) cycles. In the
search, the strips after the first and the CU's left column are predicted
from original samples, because their reconstruction is not known yet. RDO
uses only reconstructed samples.

.. list-table:: Search stage by lane count (cycles, estimates)
   :header-rows: 1
   :widths: 16 16 16 20 16 16

   * - LANES
     - a mode
     - 33 modes
     - search stage
     - 9,216 / LANES
     - margin
   * - 6
     - 32
     - 1,056
     - 1,136
     - 1,536
     - 400
   * - 7
     - 28
     - 924
     - 1,004
     - 1,316
     - 312
   * - 8
     - 24
     - 792
     - 872
     - 1,152
     - 280
   * - 9
     - 24
     - 792
     - 872
     - 1,024
     - 152
   * - 10
     - 20
     - 660
     - 740
     - 921
     - 181
   * - 11
     - 20
     - 660
     - 740
     - 837
     - 97
   * - 12
     - 16
     - 528
     - 608
     - 768
     - 160

The search stage adds at most 80 cycles to the 33 modes for the original
load, the reference build, the pipeline drain and the last top-two update.
The requirement allows 1,152 cycles at 8 lanes and 9,216 / LANES below
that. The design holds 9,216 / LANES at every lane count, which is tighter
than the requirement above 8 lanes and is the goal that sign-off checks
(cycles per CU times LANES at most 9,216). Note that 9 and 11 lanes run no
faster than 8 and 10.

.. list-table:: Measured cycles per CU
   :header-rows: 1
   :widths: 14 22 40 24

   * - LANES
     - cycles per CU
     - run
     - 9,216 / LANES
   * - 6
     - 1,114
     - tests/lanes at commit 7019991
     - 1,536
   * - 8
     - 850
     - tests/lanes at commit 7019991
     - 1,152
   * - 8
     - 845
     - workload run, signoff bench run of commit 44d2865
     - 1,152
   * - 12
     - 628
     - tests/lanes at commit 7019991
     - 768

At 6 and 8 lanes the measured period is within two cycles of the measured
search (see the search schedule in :doc:`units`), so the search sets it. At
12 lanes the period is longer than the search and is set by the
RDO stage, whose 566 cycles (see the RDO stage table below) come with the
left-column load and the hand-off.

.. list-table:: RDO stage (cycles, the same at every lane count)
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - left column load before ``rdo_start`` (16 reads of the reconstruction
       RAM that holds the previous winner)
     - 16
   * - square, two candidates, levels written at the RAM rate of 64 words a
       candidate
     - about 290 (estimate)
   * - eight strips, each two candidates of 4 rows, with the turnarounds
     - about 276 (estimate)
   * - ``rdo_start`` to ``rdo_done``, measured by the RDO unit test
       (tests/rdo)
     - about 566

The partition decision takes the results in
the ``rdo_done`` cycle, and the hand-off to the output ports follows when
they have sent the CU before.

Strip loop
~~~~~~~~~~

The strip turnaround counts from the cycle in which the last prediction row
of a strip's second candidate is registered (cycle 0) to the cycle in which
the first prediction row of the next strip is registered. It must not exceed
28 cycles. The depth of the loop is fixed by the transform, quantizer,
inverse and reconstruction path, so the stages are balanced inside the
tables below and none may be added. The secondary transform, where the
standard applies it, is fitted into the margin. The tables are the plan.
The RDO unit test (tests/rdo) measures a turnaround of 25 cycles for
horizontal strips and 28 for vertical strips, because the secondary
transform takes the whole margin of vertical strips.

.. list-table:: Horizontal strips (16x4)
   :header-rows: 1
   :widths: 58 12 30

   * - step
     - cycles
     - last row done at
   * - residual and forward 16-point row transform
     - 3
     - 3
   * - forward 4-point column transform, one coefficient row a cycle
     - 1
     - rows at 4 to 7
   * - quantization
     - 2
     - 9
   * - dequantization
     - 2
     - 11
   * - inverse 4-point column transform, bottom row first
     - 1
     - rows 3 to 0 at 12 to 15
   * - inverse 16-point row transform
     - 2
     - 17
   * - reconstruction (add and clip)
     - 1
     - 18
   * - SSD of the row and accumulation
     - 2
     - 20
   * - cost and comparison with the first candidate
     - 2
     - 22
   * - reference select for the next strip
     - 1
     - 23
   * - first prediction row of the next strip
     - 3
     - 26
   * - margin
     - 2
     - 28

Vertical strips keep the standard's order of stages, forward 4-point then
16-point and inverse 16-point then 4-point, with the same cycle counts per
stage. Their reference for the next strip is the right column, which the
last inverse stage produces first.

.. list-table:: Vertical strips (4x16)
   :header-rows: 1
   :widths: 58 12 30

   * - step
     - cycles
     - last column done at
   * - residual and forward 4-point row transform
     - 3
     - 3
   * - forward 16-point column transform, one coefficient column a cycle
     - 1
     - columns at 4 to 7
   * - quantization
     - 2
     - 9
   * - dequantization
     - 2
     - 11
   * - inverse 16-point column transform, one column a cycle
     - 1
     - 12
   * - inverse 4-point row transform, right column first
     - 2
     - columns 3 to 0 at 14 to 17
   * - reconstruction (add and clip)
     - 1
     - 18
   * - SSD of the column and accumulation
     - 2
     - 20
   * - cost and comparison with the first candidate
     - 2
     - 22
   * - reference select for the next strip
     - 1
     - 23
   * - first prediction column of the next strip
     - 3
     - 26
   * - margin
     - 2
     - 28

Level bits are summed from cycle 6 onward, so lambda x bits is ready before
the SSD. Both candidates' levels and reconstruction stay in registers until
the comparison, and only the winner is written to RAM (16 level words and 8
reconstruction words per strip, inside the partition's slot).

Memories
--------

Each macro has one port and takes one access a cycle. Read data is
registered in the wrapper beside the macro's pin edge, because the macro's
read takes 218 ps plus wire, so a read issued in cycle *t* is seen in cycle
*t* + 2. The wrapper of ``fakeram7_128x64`` carries its own behavioural
model, because the kit ships an empty stub. The kit's Liberty models of both
macros are typical only (0.7 V, 25 C) and are used unchanged at every
corner, so every timing figure through a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 18 34

   * - instance
     - macro
     - words x bits
     - slots
     - contents
   * - ``u_line_ram``
     - ``fakeram_256x128``
     - 256 x 128
     - 240 line words
     - Row-above line. A word is the 16 bottom samples of one CU column,
       addressed by the column that the row-above port carries.
   * - ``u_cu_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - four of 32 words
     - Input CUs, 8 samples a word in raster order. The slots form a ring.
   * - ``u_rec_cand_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - four of 32 words
     - Reconstructions of every other CU, 8 samples a word.
   * - ``u_rec_best_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - four of 32 words
     - Reconstructions of the CUs in between.
   * - ``u_lvl_cand_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - two of 64 words
     - Level slots 0 and 1, four 16-bit levels a word.
   * - ``u_lvl_best_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - two of 64 words
     - Level slots 2 and 3.

Each line word has a written flag, which makes the line flow-controlled. A
CU's reference build waits until the words that it reads are written, and a
write waits (``above_ready`` low) until the word that it replaces has been
read. A word is read once. The search passes it to the RDO predictor with
the CU, and the reference builder keeps a CU's above-right word as the above
word of the next CU in the row. The rules seen at the ports are given in
:doc:`interface`.

A CU holds its ``u_cu_ram`` slot from loading until its RDO ends, so two CUs
are in process while two more are buffered. The fill pointer of the ring is
kept by the CU port and the search and RDO pointers by the decision control.

The reconstruction RAMs alternate by CU. All candidates of one CU are
written into one RAM, and the previous CU's winner is sent from the other,
which also gives the left column of the CU in RDO. The four level slots
change roles by pointer. In both cases a winner is never copied.

.. list-table:: Slot roles (``p`` is the level slot being sent, modulo 4)
   :header-rows: 1
   :widths: 40 30 30

   * - role
     - reconstruction (32 words)
     - levels (64 words)
   * - square, candidate 0
     - slot 0 of the CU's RAM
     - slot ``p + 1``
   * - square, candidate 1
     - slot 1 of the CU's RAM
     - slot ``p + 2``
   * - horizontal partition (strip winners)
     - slot 2 of the CU's RAM
     - the losing square candidate's slot
   * - vertical partition (strip winners)
     - slot 3 of the CU's RAM
     - slot ``p + 3``
   * - previous CU's winner, being sent, also the left column of the CU in
       RDO
     - its slot in the other RAM
     - slot ``p``

The four level slots are exactly enough, because the square's comparison
frees one of its two slots before the first horizontal strip is written. The
RDO of a CU starts only after the previous winner has been handed to the
output ports, so the three slots after ``p`` are free.

.. list-table:: Accesses per CU against the shortest measured period (627)
   :header-rows: 1
   :widths: 30 50 20

   * - RAMs
     - accesses
     - per CU
   * - ``u_line_ram``
     - one word written and read, two of each for the first CU of a row
     - 2 to 4
   * - ``u_cu_ram``
     - 32 written, 32 search reads, at most 128 RDO reads
     - 192
   * - reconstruction pair
     - 128 RDO writes, 16 left-column reads, 32 output reads
     - 176
   * - level pair
     - 256 RDO writes, 64 output reads
     - 320

A unit that needs more than 8 samples a cycle keeps its own registers. The
lanes hold the original samples of their blocks (2,048 bits in all), and
the RDO path holds the originals of the PU that it codes, loaded while the
previous PU finishes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - clock
     - period
     - source
   * - ``clk_core``
     - 1.0 ns
     - Input pin. Engine, ports except AXI4-Lite, and all SRAMs.
   * - ``clk_cfg``
     - 2.0 ns
     - Input pin, made by the SoC clock controller as ``clk_core`` divided
       by two with rising edges aligned. AXI4-Lite slave and registers.

The constraints give both clocks the same origin, so every path between them
is timed as a synchronous 1.0 ns path and no synchronizer is used. The two
clocks share no path inside the block, so 50 ps of inter-clock uncertainty is
added in both directions, and hold is repaired against it. The SoC must
deliver the two rising edges within 50 ps of each other at the pins at every
corner. Both trees are built to the same insertion delay at their sinks. The
AXI4-Lite port is timed against ``clk_cfg`` at the boundary.

.. list-table:: Timing corners and margins
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - setup and hold
     - SS, 0.63 V, 100 C
   * - hold
     - FF, 0.77 V, 0 C
   * - on-chip variation
     - 5% derate
   * - clock uncertainty
     - 30 ps setup, 8 ps hold, plus 50 ps between the two clocks
   * - threshold voltage
     - SLVT at most 28% of cells, LVT and RVT free

Resets and modes
----------------

Each domain has its own active-low reset, synchronous to its clock
(``rst_core_n`` and ``rst_cfg_n``). The pin is registered once per domain
and then fanned out. The core reset register ``u_rst_core`` runs on the
free-running ``clk_core``, so the reset is registered whether the root gate
is open or not, and the registered reset opens the root gate for edges
*k* + 1 to *m*. No port accepts a transfer while the logic behind it is in
reset. The valid output flops take the pin directly, and the readies of the
input ports are masked by the wake register, which the pin clears. A reset
of one domain leaves the other running. A core reset
drops every accepted CU, every line word with its written flag and every
pending output, and the SoC then restarts the CU row at its first CU. A
configuration reset returns ``CTRL`` and ``SCRATCH`` to their defaults, so
``CTRL.ENABLE`` falls and the engine finishes the CUs that it holds. The core
status registers keep their values. The cycle-exact behaviour is given in
:doc:`interface`.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - mode
     - ``clk_core``
     - ``clk_cfg``
     - ``scan_en``
     - port delays
   * - func
     - 1.0 ns
     - 2.0 ns
     - 0
     - by interface, see port budgets
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 2.0 ns on every port

Clock gating
------------

Gating has two levels. The root gate ``u_cg_core``, an ICG placed directly
behind the ``clk_core`` pin, cuts the whole engine tree, the port registers
included. Idle engines in multi-channel products keep their clocks running,
so the tree must be cut near its root and not only at the leaves.

Every gate enable of the engine comes from flops, and the root gate's
enable comes from the two registers of ``imd_wake`` alone (``core_enable =
awake | gate_reset``). The root gate's clock pin is reached about 130 ps after
the port, and the registers at the mean insertion of the tree (924 to 983 ps
at SS in run r13). A path from a register clocked at the mean arrival to the
root gate's enable therefore has the period less the insertion below the gate
(about 800 ps), the register's clock-to-output and the gate's setup, which
leaves about -100 ps before any logic. With the busy terms in the enable, run
r13b missed by 1,073.5 ps. An input pin fares worse, because its budget also
counts from the mean arrival (run r09 missed by 1,034.5 ps). The
``imd_wake`` registers are therefore clocked on an early branch of their own,
about 300 to 400 ps before the mean arrival, and are listed as offset
registers for sign-off, so that both the paths into them and the path from
them to the root gate have margin. Every register that feeds the root gate's
enable must be in ``imd_wake``, and nothing else is placed there.

.. list-table:: Root enable terms
   :header-rows: 1
   :widths: 30 70

   * - term
     - needed for
   * - ``awake`` (``imd_wake``)
     - Any work below, a CU or line word offered to a sleeping engine, and
       the hold count after the last of them.
   * - ``gate_reset`` (``imd_wake``)
     - The synchronous reset needs edges *k* + 1 to *m*. It is the registered
       core reset pin, a copy kept apart from ``u_rst_core``.

.. list-table:: Work sampled by the awake register
   :header-rows: 1
   :widths: 45 55

   * - term
     - needed for
   * - ``cu_valid``, ``above_valid``
     - A CU or line word offered to a sleeping engine.
   * - a line word waiting to be written
     - The RAM write after the second beat.
   * - a CU from the edge that takes its beat 0 until its last beat is
       written and its slot is marked loaded
     - The last beats of an isolated CU, after ``cu_valid`` falls.
   * - a CU slot loaded, a stage busy or an output pending
     - Normal work.
   * - a command not yet acted on, or ``CTRL.ENABLE`` differing from the
       engine-side copy
     - A write of 1 to ``STATS_CLEAR`` or a W1C bit, or a change of
       ``ENABLE``, made while asleep.
   * - ``gate_reset``
     - The engine stays awake after edge *m*.

``awake`` is sampled every cycle from these terms, and it stays 1 for
``AWAKE_CYCLES`` (8) cycles after the last of them. A reset pin sampled 0
clears it. ``cu_ready`` and ``above_ready`` are the port's ready flop ANDed
with ``awake``, so a handshake can complete only at an edge that the root gate
passes. A sleeping engine therefore holds both readies at 0, and a valid wakes
it one edge before the transfer. The cycles are given in :doc:`interface`.
One register serves both as the wake register and as the awake register,
because a separate register for the pins would only add a cycle of wake
latency. The busy terms of the line word, the CU, the slots, the stages and
the outputs come from registers all over the die, while ``imd_wake`` is
clocked early (see Clock tree). They therefore pass one register at the mean
clock arrival first (``u_work``), and ``imd_wake`` reloads its hold count one
lower for that late copy. Work that starts without a valid at the same edge is
only a register write, which reaches ``imd_wake`` directly, so the late copy
changes no cycle of the rule above. Of the ``clk_core`` flops, only
``imd_wake`` (``awake``, three hold bits and ``gate_reset``), ``u_work`` and
``u_rst_core`` run on the ungated clock. They
have no enable, so that synthesis infers no gate with a pin in its enable
beside the root gate. Leaf gates that synthesis infers for the load enables of
the port registers do take pins, but they sit at the mean arrival like the
registers.

Work reaches the root gate one edge after it is held, through the awake
register. This costs nothing for work that follows a handshake, because the
valid of the handshake was sampled one edge earlier and the engine is already
awake. The engine also never loses an edge while it holds work, because its
busy terms have no gap from a CU's beat 0 to the last beat of its outputs. The fill state and the beat register overlap the loaded slot
count, which overlaps the search, the result waiting for the RDO, the RDO
sequencer, the start pulse of the outputs and the output ports with their
valid flops. A line word is work from its second beat until its write. A busy
term can therefore rise from an idle engine only at an edge that takes a beat.
A register write that is work is the exception, because it takes effect at a
``clk_cfg`` edge without a valid at the core ports. Such a write made while
the engine sleeps wakes it at the next edge and is acted on one edge later
than at an awake engine. tests/ctrl checks every cycle that the root gate
never blocks an edge while a busy term is 1, and that a write finds it closed
for at most one edge.

The output gate ``u_cg_out`` takes ``out_enable`` alone. In any state that
the engine reaches after a reset, a ``rec_valid`` or ``ec_valid`` flop that
holds 1 keeps its port busy, so the root gate and the output gate pass edge
*k*. At power-up, though, the state is arbitrary: the valid flop may hold 1
while ``awake`` and the output gate's enable hold 0, and then edge *k* does
not reach it. Each valid port is therefore the flop ANDed with the inverse of
``gate_reset``, which rises at edge *k* on the ungated clock and falls at edge
*m*. ``gate_reset`` opens both gates for edge *k* + 1, where the reset copy
``rst_core`` clears the flop, so the port is 0 after edge *k* through edge
*m* from any start. Sign-off's gate-level bench found the miss on a routed
netlist from one of its random starts, and the power-up step of
``tests/run_tests.sh`` shows it on the RTL before the change.

Unit gates (``imd_clock_gate``) sit below the root gate and are driven from
the enables of ``imd_decision``. Leaf gates are inferred from register
enables. The SE pin of every clock gate, inferred ones included, is driven
by ``scan_en``, so that a shift reaches every flop. At least 90% of all flops
must be behind a clock gate, and idle standard-cell power with both clocks
running must be at most 15% of full-load power, both measured from the
workload's activity. Note that the gate cuts no leakage, so the SLVT share
also bears on the idle figure.

Scan
----

Scan is full and is inserted after synthesis. No flop has an asynchronous
reset, so every flop maps to an SDFH scan flop. There are 16 chains
(``scan_in[15:0]`` on the west edge, ``scan_out[15:0]`` on the east edge)
with one ``scan_en``, stitched in placement order. A chain stays inside one
clock domain. The ``clk_cfg`` flops form one chain, and the ``clk_core`` flops
are shared evenly by the other fifteen, about 1,050 each at the estimated
flop count. The ICG latches are not scanned.

Floorplan
---------

The outline is a 3:2 rectangle (width to height) at 54% starting
utilization. Utilization counts the standard cells after scan insertion, the
taps and the macros over the core area.

.. list-table:: Core size
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate (8 lanes)
     - run r04 (6 lanes)
   * - scan flops (SDFHx1, 0.365 um2)
     - 16,000, 5,830 um2
     - 34,128, 12,460 um2 with the scan swap
   * - other cells
     - 58,000, 4,520 um2
     - 468,945, 46,700 um2
   * - taps and end caps
     - about 150 um2
     - about 0.35% of the core
   * - standard cells after scan insertion
     - 10,500 um2
     - 59,160 um2
   * - macros (five 16.72 x 21.6 um, one 16.72 x 84.0 um)
     - 3,210 um2
     - 3,210 um2
   * - core at 54%
     - 25,400 um2
     - 116,160 um2
   * - core, width x height at 3:2
     - 195 x 130 um
     - 416.88 x 278.64 um

The core is set from run r04's synthesis, in steps of 2.16 um (eight rows),
to 193 x 129 steps. The netlist is about ten times the estimate, because the
RDO stage and the search lanes synthesize far above their cell estimates
(see the design review's architecture changes). The next netlist, run r05,
starts at 56% on this core.

The data flows from west to east. Inputs enter on the west edge, outputs
leave on the east edge and the AXI4-Lite port is on the north edge.

.. list-table:: Regions
   :header-rows: 1
   :widths: 24 76

   * - region
     - contents
   * - west port strip, about 20 um
     - Input port registers and their hold buffers, the root gate beside the
       ``clk_core`` pin, the wake and reset registers and ``scan_in``.
   * - west macro column
     - ``u_line_ram`` (south) and ``u_cu_ram`` abutted in one stack, both
       mirrored (MY) so that their pins face east. A channel of at least
       6 um on the pin side holds the wrapper registers and hold buffers.
   * - west centre
     - Reference builder beside the line RAM pins, the lanes' original load
       beside the CU RAM pins, then the lane array.
   * - centre
     - SATD adder tree and top-two selection at the east edge of the lane
       array.
   * - centre east
     - The RDO loop (RDO predictor, forward path, inverse path, SSD and
       cost), kept compact because the 28-cycle loop closes through it.
       Decision control beside it.
   * - east macro column
     - ``u_rec_best_ram`` and ``u_rec_cand_ram`` abutted and flush with the
       north edge, ``u_lvl_best_ram`` and ``u_lvl_cand_ram`` abutted and
       flush with the south edge, in R0 so that their pins face west. The
       rows between the pairs hold the output registers.
   * - east port strip, about 20 um
     - Output port registers and ``scan_out``.
   * - north strip
     - AXI4-Lite slave and registers, in the middle of the edge.

The macros of one column abut, so no row lies between them, and every row
beside a macro must be at least 14 um long, because shorter rows get no
taps. The west stack is 105.6 um high (84.0 + 21.6), which leaves 24.4 um of
rows at the estimated height if the stack stays flush with one edge. Each
east pair is 43.2 um high, which leaves 43.6 um between the pairs before
halos. The port strips and macro columns take about 80 um of the width,
which leaves about 115 um for the lanes and the RDO loop. Macros carry a
halo, and soft blockages are added beside them where global routing shows
congestion. The SRAM clock pins join the register tree beside them.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 10 50 12 16

   * - edge
     - layer
     - interfaces
     - pins
     - tracks on the edge
   * - west
     - M4
     - core clock and reset (middle), CU in (north half), row above in
       (south half), ``scan_en``, ``scan_in``
     - 193
     - 2,700
   * - east
     - M4
     - reconstruction out (north half), entropy-coder out (south half),
       ``scan_out``
     - 165
     - 2,700
   * - north
     - M5
     - ``clk_cfg``, ``rst_cfg_n``, AXI4-Lite
     - 108
     - 4,060

Power grid and IR drop
----------------------

Signals route on M1 to M7. The grid has M1 and M2 followpin rails, M5 and M6
straps over the core and the macros, and M8 and M9 top straps. The macros'
M4 supply pins connect to the M5 straps above them. The block's power pins
are the M9 straps.

Static IR drop must stay within 3% of the supply on each rail (19 mV at the
0.63 V of the slow corner). The analysis assumes 2 mW for each active
``fakeram7_128x64`` and 4 mW for the ``fakeram_256x128``, 14 mW for the six,
with standard-cell power taken from the workload's activity. In a hierarchy
the limit is shared between the levels, because their drops add. This block
is flat and takes the whole 3% from its M9 pins to every cell and macro.

Port budgets
------------

Every port is registered inside the block, and no input reaches an output
without a register. The external delay is the neighbour's share of the
cycle. The block's share is the period less the external delay and the 30 ps
setup uncertainty. Both count from the mean clock arrival at the block's
registers (``at_mean_arrival``), and the SoC clocks the block's pins ahead of
the neighbours' flops by the insertion delay (see :doc:`integration`). For an
input the block's share covers the pin route and the first flop's setup, and
for an output the clock-to-output delay and the pin route. Of the clock tree
only the port register's offset from the mean arrival enters them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - interface
     - clock
     - external
     - block
     - edge
   * - CU in
     - ``clk_core``
     - 400 ps
     - 570 ps
     - west
   * - row above in
     - ``clk_core``
     - 400 ps
     - 570 ps
     - west
   * - reconstruction out
     - ``clk_core``
     - 450 ps
     - 520 ps
     - east
   * - entropy-coder out
     - ``clk_core``
     - 500 ps
     - 470 ps
     - east
   * - AXI4-Lite
     - ``clk_cfg``
     - 1.0 ns
     - 970 ps
     - north

The external shares grow with the distance to the neighbour. The CU source
and the row-above path are adjacent to the block and get 400 ps. The
entropy coder is the farthest neighbour and gets 500 ps, which leaves the
block its smallest share, so those output flops sit in the east strip
directly behind their pins and drive the 10 fF pin load of the
specification. The minimum external delay is 0 on every port, counted from
the same arrival, so an input needs hold delay only for its register's
lateness against the mean arrival and the 8 ps hold uncertainty. These
buffers are placed in the west strip and the macro channels.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - risk
     - answer
     - measured by
   * - The strip loop fixes the depth of the transform, quantizer, inverse
       and reconstruction path.
     - Stages are balanced inside the 28-cycle tables, the secondary
       transform takes the margin, both candidates stay in registers, only
       the winner is written and the loop is placed compactly in the centre
       east.
     - the workload's turnaround figure
   * - Angle, weight and quantizer-scale registers fan out to every lane
       and coefficient stage.
     - They are registered once per mode, and their drivers are cloned from
       placed timing.
     - signoff timing
   * - SRAM reads into the reference builder carry 218 ps plus wire.
     - Read data is registered beside the macro pins, the macro pins face
       the logic, and the reference builder sits beside the line RAM.
     - signoff timing (estimate, typical SRAM model)
   * - Root-level gates lengthen latency into the gated flops.
     - The port budgets count from the mean clock arrival, the SoC clocks
       the block's pins ahead by the insertion delay, both trees are
       balanced to the same insertion delay, and inputs get hold buffers in
       the west strip.
     - signoff timing at SS and FF
   * - The SATD accumulators span all lanes.
     - Jobs are dealt in contiguous runs by position, and the adder tree
       sits at the east edge of the lane array.
     - signoff timing
   * - Idle engines keep their clocks running.
     - The root gate cuts the engine tree, with the enable terms above.
     - idle power ratio and gated-flop share
