Grison-IMD interface
====================

This document gives what is seen at the ports and registers of ``grison_imd``.
A testbench can be written from it alone, together with the algorithm in
:doc:`algorithm`. Every port is registered inside the block, and no input
reaches an output without passing a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - signal
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - Engine clock, 1.0 GHz.
   * - ``rst_core_n``
     - in
     - clk_core
     - Synchronous active-low reset of the engine domain.
   * - ``cu_valid``, ``cu_ready``
     - in, out
     - clk_core
     - CU input handshake. A beat transfers at a rising edge where both are 1.
   * - ``cu_first``
     - in
     - clk_core
     - 1 on beat 0 of a CU.
   * - ``cu_data[63:0]``
     - in
     - clk_core
     - Eight 8-bit original samples.
   * - ``cu_desc[31:0]``
     - in
     - clk_core
     - CU descriptor, taken with beat 0 only.
   * - ``above_valid``, ``above_ready``
     - in, out
     - clk_core
     - Row-above handshake.
   * - ``above_col[7:0]``
     - in
     - clk_core
     - CU column of the line word, 0 to 239.
   * - ``above_half``
     - in
     - clk_core
     - 0 for samples 0 to 7 of the line word, 1 for samples 8 to 15.
   * - ``above_data[63:0]``
     - in
     - clk_core
     - Eight 8-bit reconstructed samples of the bottom row of the CU above.
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - clk_core
     - Final reconstruction handshake.
   * - ``rec_last``
     - out
     - clk_core
     - 1 on beat 31 of a CU.
   * - ``rec_data[63:0]``
     - out
     - clk_core
     - Eight reconstructed samples.
   * - ``ec_valid``, ``ec_ready``
     - out, in
     - clk_core
     - Entropy-coder handshake.
   * - ``ec_data[63:0]``
     - out
     - clk_core
     - Header or four quantized levels.
   * - ``ec_side[15:0]``
     - out
     - clk_core
     - Beat type, prediction unit, last beat and CU column.
   * - ``clk_cfg``
     - in
     -
     - Configuration clock, 500 MHz, ``clk_core`` divided by two with rising
       edges aligned.
   * - ``rst_cfg_n``
     - in
     - clk_cfg
     - Synchronous active-low reset of the configuration domain.
   * - ``cfg_*``
     - in/out
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chain ends. ``scan_out`` is 0 until scan insertion.

Sample packing
~~~~~~~~~~~~~~

Every 64-bit sample beat carries sample ``i`` (``i`` = 0 to 7, left to
right) in bits ``[8i+7:8i]`` as an unsigned 8-bit value. Every 64-bit level
beat carries level ``j`` (``j`` = 0 to 3) in bits ``[16j+15:16j]`` as a
two's-complement 16-bit value.

Sleep
~~~~~

The engine clock stops while the engine has no work. The engine is awake
in the cycle after edge *e* if, at one of the edges of the hold count that
end with *e*, ``cu_valid`` or ``above_valid`` was sampled 1 or the engine had
work, and if ``rst_core_n`` has been sampled 1 at every edge since.
Otherwise it sleeps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - work
     - A CU from the edge that takes its beat 0 until the edge that takes
       the last beat of both its outputs, a line word from the edge that
       takes its second half until it is written, a write of 1, with its
       strobe bit, to ``STATS_CLEAR`` or to a W1C bit, or a change of
       ``CTRL.ENABLE``, until the engine acts on it, and a core reset from
       edge *k* + 1 to *m*. Other register writes leave a sleeping engine
       asleep.
   * - hold count
     - 8 edges (``AWAKE_CYCLES``), so edges *e* - 7 to *e*.
   * - ``cu_ready``, ``above_ready`` while asleep
     - 0.
   * - wake latency
     - A valid sampled 1 at edge *e* by a sleeping engine makes the ready of
       the rules below visible after *e*, so the beat is taken at *e* + 1,
       one edge later than at an awake engine.
   * - register write
     - A register write that is work and takes effect at ``clk_cfg`` edge
       *e* is acted on by the engine at edge *e* + 1 if the engine is awake
       in the cycle after *e* or *e* is one of the edges *k* to *m* - 1 of a
       core reset. Otherwise it is acted on at edge *e* + 2, because the
       write first wakes the engine at *e* + 1, and the engine then stays
       awake up to the cycle after edge *e* + 9.

A stream with gaps shorter than the hold count, a stream to an engine that
holds work, and the cycles after a core reset therefore see no change.
Throughput and strip turnaround do not depend on sleep. Only a register write
that is work, made while the engine sleeps, waits one edge more than at an
awake engine.

CU input
--------

A CU is 32 beats in raster order. Beat ``b`` holds row ``b >> 1`` and
columns ``8*(b & 1)`` to ``8*(b & 1) + 7``. ``cu_first`` is 1 on beat 0 and
0 on the other 31 beats. ``cu_desc`` is sampled on beat 0 and ignored on the
others.

.. list-table:: CU descriptor
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - ``[7:0]``
     - ``column``
     - CU column in the line, 0 to 239.
   * - ``[13:8]``
     - ``qp``
     - Quantization parameter, 0 to 63.
   * - ``[14]``
     - ``left_avail``
     - The left neighbour (the previous CU of this engine) is available.
   * - ``[15]``
     - ``above_avail``
     - The CU above is available. Line word ``column`` is read.
   * - ``[16]``
     - ``above_right_avail``
     - The CU above and to the right is available. Line word ``column + 1``
       is read.
   * - ``[17]``
     - ``below_left_avail``
     - Must be 0. The engine serves 16x16 CTUs in raster order, so the CU
       below and to the left is never coded first. The bit is treated as 0,
       and a 1 sets ``STATUS.DESC_ERR``.
   * - ``[27:18]``
     - ``lambda_mant``
     - Lambda mantissa.
   * - ``[31:28]``
     - ``lambda_exp``
     - Lambda exponent. Lambda is ``lambda_mant * 2^lambda_exp / 16``.

A beat with ``cu_first`` = 1 always starts a new CU. If it arrives before the
previous CU has its 32 beats, the partial CU is dropped, the new CU takes the
same slot and ``STATUS.SYNC_ERR`` is set. A CU cut short reads no line words,
and the words sent for it would block the next row's words at their columns.
The CU that cuts it short must therefore be the same CU sent again, or the SoC
must apply a core reset. After a core reset the port discards beats until one
with ``cu_first`` = 1. The four CU slots hold two CUs in process (search and
rate-distortion stages) and two buffered. With both outputs held, up to six
CUs are accepted and not yet sent.

Outside a core reset and while the engine is awake, ``cu_ready`` is 1 while
a CU is partly received, up to and including its last beat, and otherwise
while ``CTRL.ENABLE`` is 1 and a CU slot is free. A CU whose beat 0 has been
taken is therefore taken whole, and so is a CU that a beat with
``cu_first`` = 1 starts in its place. A write that changes ``CTRL.ENABLE``
takes effect at a ``clk_cfg`` edge *e*, and ``cu_ready`` follows the new
value after the edge at which the engine acts on it (see `Sleep`_), which is
*e* + 1 at an awake engine and *e* + 2 at a sleeping one. Before that edge an
awake engine applies the previous value. A write that clears ``ENABLE``
while the engine sleeps therefore wakes it with ``cu_ready`` at 1 in the
cycle after *e* + 1 if a CU slot is free, and a beat 0 offered in that cycle
is taken at *e* + 2 together with the rest of its CU.

Row-above input
---------------

A line word is the bottom row of the CU above, 16 samples. It is sent as two
beats with the same ``above_col``, ``above_half`` = 0 first. The word is
written into the line RAM after its second beat. ``above_ready`` is 0 from the
edge that takes the second beat of a word until the edge that writes it, and a
word waits while its column holds a word that no CU has read. It is also 0
during a core reset and while the engine sleeps.

Each line word is read from the RAM once. A CU reads word ``column + 1`` if
``above_right_avail`` is 1. It takes its above word from the previous CU's
above-right read when that CU was at ``column - 1`` and read it, and otherwise
reads word ``column`` if ``above_avail`` is 1. The reference build of a CU
waits until the words that it reads have been written, and reading a word
frees it. A word marked unavailable is neither waited for nor read. The SoC
must therefore send a line word only if a CU of the next row served by this
engine will read it, or that word blocks the next write to its column.

The corner sample of a CU (row -1, column -1) is sample 15 of line word
``column - 1``, which the engine holds from the previous CU. It is used when
``left_avail`` and ``above_avail`` are both 1, so a CU with both bits set must
follow a CU at ``column - 1`` whose ``above_avail`` was 1.

A core reset clears every written flag and drops a half-assembled word. After
a core reset the SoC restarts the CU row at its first CU and sends that row's
line words again.

Reconstruction output
---------------------

Each CU gives 32 beats in the same order as the CU input, with ``rec_last`` on
beat 31. CUs leave in the order in which they arrived. ``rec_data`` is the
reconstruction of the winning partition, clipped to 0 to 255.

Entropy-coder output
--------------------

Each CU gives one header beat and then 64 level beats. ``rec_*`` and ``ec_*``
are independent streams, and either can be held by its ready without stalling
the other until the engine runs out of output slots.

.. list-table:: ``ec_side``
   :header-rows: 1
   :widths: 14 86

   * - bits
     - meaning
   * - ``[1:0]``
     - Beat type: 1 header, 2 levels.
   * - ``[5:2]``
     - Prediction unit of the levels: 0 square, 1 to 4 horizontal strips top
       to bottom, 5 to 8 vertical strips left to right. 0 in the header.
   * - ``[6]``
     - 1 on the last beat of the CU.
   * - ``[7]``
     - Always 0.
   * - ``[15:8]``
     - CU column from the descriptor.

.. list-table:: Header beat ``ec_data``
   :header-rows: 1
   :widths: 14 86

   * - bits
     - meaning
   * - ``[1:0]``
     - Partition: 0 square, 1 four horizontal 16x4 strips, 2 four vertical
       4x16 strips.
   * - ``[7:2]``
     - Always 0.
   * - ``[13:8]``
     - Mode of the first prediction unit of the partition.
   * - ``[19:14]``, ``[25:20]``, ``[31:26]``
     - Modes of the second to fourth strip. 0 for the square.
   * - ``[63:32]``
     - Cost of the winning partition, 32-bit unsigned.

The level beats follow in prediction-unit order. For the square, beat ``k``
holds coefficients ``4k`` to ``4k+3`` of the 16x16 block in raster order (row
``k >> 2``). For horizontal strips, strip ``s`` takes beats ``16s`` to
``16s+15`` and its 16x4 block (16 wide, 4 high) is in raster order. For
vertical strips, strip ``s`` takes beats ``16s`` to ``16s+15`` and beat
``16s + r`` holds row ``r`` of its 4x16 block (4 wide, 16 high).

Configuration registers
-----------------------

Addresses are byte addresses of 32-bit registers. The decode uses address
bits ``[11:2]`` and ignores ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]``, so
0x000 to 0x01B reach the seven registers below. A read or write at 0x01C or
above returns ``SLVERR`` (2'b10) and has no effect, and a read with
``SLVERR`` returns ``cfg_rdata`` = 0. All other responses are ``OKAY``,
including writes to read-only registers, which have no effect.

``cfg_wstrb`` gates each byte of a write. ``CTRL.ENABLE`` and
``CTRL.STATS_CLEAR`` act only with ``cfg_wstrb[0]``, the W1C bits of
``STATUS`` only with ``cfg_wstrb[1]``, and each byte of ``SCRATCH`` only with
its strobe bit. Bits that the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - ``[0] ENABLE``: the engine accepts CUs. ``[1] STATS_CLEAR``: writing 1
       clears ``CU_COUNT`` and ``TURNAROUND_MAX``, reads 0.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - ``[0] BUSY`` (RO): the engine holds a CU, see below.
       ``[8] DESC_ERR`` (W1C): a descriptor had ``below_left_avail`` = 1.
       ``[9] SYNC_ERR`` (W1C): a CU was cut short by ``cu_first``.
   * - 0x008
     - ``CAPABILITY``
     - RO
     - see fields
     - ``[7:0]`` LANES. ``[15:8]`` CU size, 16. ``[23:16]`` version, 1.
   * - 0x00C
     - ``CU_COUNT``
     - RO
     - 0
     - CUs whose entropy-coder packet has been sent. A packet counts at the
       edge that takes its last ``ec`` beat.
   * - 0x010
     - ``TURNAROUND_MAX``
     - RO
     - 0
     - Largest strip turnaround seen, in clk_core cycles.
   * - 0x014
     - ``CU_PERIOD``
     - RO
     - 0
     - Cycles of the gated engine clock between the last two starts of the
       rate-distortion stage. 0 until the second start after a core reset.
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0x00000000
     - No function.

``BUSY`` is 1 while any of the following holds:

* A CU slot is in use, from the edge that accepts beat 0 of the CU until the
  slot is freed at the end of the CU's rate-distortion stage.
* The rate-distortion sequencer holds a CU, from the edge after its search
  starts until its winner is handed to the output ports.
* An output port has beats of a CU left to send, or holds a beat on its
  valid.

Line words do not count. Note that ``BUSY`` reads 0 in the single
``clk_core`` cycle in which the winner of the last held CU is handed to the
output ports, because the ports count as busy only from the next edge.

The root clock gate stops while the engine sleeps, so ``CU_PERIOD`` equals
the time between the two starts only when the engine did not sleep between
them, as in a sustained stream of CUs.

Core status (``STATUS``, ``CU_COUNT``, ``TURNAROUND_MAX`` and ``CU_PERIOD``)
lives in the engine domain. A read whose address handshake completes at
edges *k* + 1 to *m* of the core reset (see `Resets`_) returns 0 for these
four registers. The registers themselves are cleared at edge *k* + 1 and
hold 0 until the engine next updates them.

A W1C write or ``STATS_CLEAR`` that takes effect at ``clk_cfg`` edge *e*
acts in the engine at ``clk_core`` edge *e* + 1, or at *e* + 2 if the engine
sleeps in the cycle after *e* (see `Sleep`_).

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave holds one write and one read at a time. ``cfg_awready`` and
``cfg_wready`` are 1 while the slave has no write in progress, and each falls
after its own handshake, so the address and the data may arrive in either
order or together. A write takes effect at the rising edge at which the later
of its two handshakes completes, and ``cfg_bvalid`` rises at that same edge.
Both readies return to 1 at the edge at which the response handshake
completes. ``cfg_arready`` is 1 while no read is in progress. The register is
sampled at the edge at which the read address handshake completes, and
``cfg_rvalid`` rises at that edge with that value. ``cfg_arready`` returns to
1 at the edge at which the read response handshake completes.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A read address handshake at the same edge as the write to that
       register takes effect.
     - The read returns the value from before the write.
   * - A W1C write to ``STATUS`` that takes effect at the edge at which the
       engine sets that bit, or one ``clk_core`` edge before it.
     - The bit stays 1.
   * - ``STATS_CLEAR`` that takes effect at the same edge as a counter
       update.
     - The update is lost and the counter reads 0 afterwards. An update at
       the next ``clk_core`` edge, where the clear acts, is counted after the
       clear.
   * - ``CTRL.ENABLE`` cleared during beat 0 to 31 of a CU.
     - That CU is taken whole, and ``cu_ready`` is 0 from the next CU.
       Every accepted CU is processed and sent.
   * - A CU arrives as a slot frees.
     - The freed slot can take the CU's beat 0 at the edge after the slot is
       freed. The order is then free, and only the throughput is specified.
   * - A line word write meets the read of the same column.
     - A write waits while the column holds an unread word. The read of the
       word that was already there completes first, and the new word is
       written afterwards.
   * - A line word write and the read of another column.
     - Both proceed. The order is free.
   * - ``rec`` and ``ec`` outputs of one CU.
     - Independent. The order between the two streams is free.

Resets
------

Each domain has its own active-low synchronous reset, and a reset of one
domain leaves the other running. Let edge *k* be the first rising edge of the
domain's clock at which its reset pin is sampled 0, and edge *m* the first
later edge at which it is sampled 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - value
   * - ``cu_ready``, ``above_ready``, ``rec_valid``, ``ec_valid``
     - 0 after edge *k* through edge *m*. After edge *m* ``above_ready`` is
       1, ``cu_ready`` is ``CTRL.ENABLE``, and ``rec_valid`` and ``ec_valid``
       are 0 until a new CU has been processed.
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_rvalid``
     - 0 after edge *k* through edge *m*. After edge *m* the three readies
       are 1 and both valids are 0.

No handshake completes at edges *k* + 1 to *m*. A transfer offered in the
first cycle after edge *m* completes at edge *m* + 1 and is processed,
because the reset is work and keeps the engine awake after edge *m*. A core
reset that starts while the engine sleeps gives the same cycles.

A core reset drops every accepted CU, every line word and written flag, any
half-assembled word and every pending output. Both outputs restart at a packet
boundary with the next CU, and the CU port waits for ``cu_first``.
``CTRL`` and ``SCRATCH`` keep their values.

A configuration reset returns ``CTRL`` and ``SCRATCH`` to their reset values,
and the four core status registers keep theirs. It drops an AXI transfer in
progress without a response. ``CTRL.ENABLE`` becomes 0, so the engine
finishes the CUs that it has accepted and then keeps ``cu_ready`` at 0.
``ENABLE`` falls at ``clk_cfg`` edge *k* + 1, and the engine acts on it as on
a write that takes effect at that edge. Whether the engine acts on a W1C or
``STATS_CLEAR`` write that takes effect at edge *k* is free.
