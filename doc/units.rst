Unit interfaces
===============

All units run on the gated engine clock below ``u_cg_core`` and share the
engine reset ``rst`` (active high, registered once from ``rst_core_n``). The
reset register and ``imd_wake``, which forms the root gate's ``awake`` term
and masks the input readies, run on the free-running ``clk_core``.
Registers use clock enables, which synthesis maps to leaf clock gates, so a
register is written only where its enable says so. Unit gates
(``imd_clock_gate``) are instanced by ``grison_imd`` from the enables that
``imd_decision`` gives.

Common package
--------------

``imd_pkg`` holds the shared constants and types: ``LANES_MAX``, the mode
count (33), the prediction-unit indices (0 square, 1 to 4 horizontal strips,
5 to 8 vertical strips), the partition codes (0 square, 1 horizontal, 2
vertical) and the descriptor field positions of :doc:`interface`.

RAM access
----------

Every RAM is reached through its wrapper (``imd_sram_128x64`` or
``imd_sram_256x128``): ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. An access presented in cycle *t* reaches the macro at the end of
*t*. The wrapper registers the read data beside the macro, so ``rdata`` is
valid in cycle *t* + 2.

A unit that shares a RAM uses a client port: ``*_req``, ``*_addr`` (and
``*_we``, ``*_wdata`` for writers) in, ``*_gnt`` out. An access happens in a
cycle with ``req`` and ``gnt`` both 1, and the client sees its read data with
``*_rvalid`` two cycles later. ``gnt`` may depend combinationally on ``req``
of the same cycle.

.. list-table:: RAM owners
   :header-rows: 1
   :widths: 22 26 52

   * - RAM
     - arbiter
     - clients, by priority
   * - ``u_line_ram``
     - ``imd_above_in``
     - line word write, reference-builder read (``line_rd_*``)
   * - ``u_cu_ram``
     - ``imd_decision``
     - CU input write, search original read (``srch_ram_*``), RDO original
       read (``rdo_ram_*``)
   * - ``u_rec_cand_ram``, ``u_rec_best_ram``
     - ``imd_decision``
     - RDO write stream, left-column read, reconstruction output read
   * - ``u_lvl_cand_ram``, ``u_lvl_best_ram``
     - ``imd_decision``
     - RDO write stream, entropy-coder output read

``u_cu_ram`` holds four CU slots of 32 words, address ``{slot, word}``, word
``b`` being beat ``b`` of the CU. The slots form a ring, and the reconstruction
and level RAMs are divided into slots as given in `Decision control`_.

Line words
----------

``imd_above_in`` keeps a written flag for each of the 240 line words.
``line_rd_req`` with ``line_rd_col[7:0]`` is granted (``line_rd_gnt``) only
when that word's flag is set and no write uses the RAM in that cycle. The
grant clears the flag. ``line_rd_valid`` and ``line_rd_data[127:0]`` (sample
``i`` in bits ``[8i+7:8i]``) follow two cycles later.

Search stage
------------

``imd_ref_builder``, ``imd_pred_array`` (with ``LANES`` copies of
``imd_pred_lane``) and ``imd_satd_search`` form the search. The ports below
are those of the stage as a whole. The three modules, the wires between them
and their schedule are given in `Search lane`_.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``search_start``
     - in
     - Pulse. Starts the search of the CU in ``search_slot[1:0]`` with
       ``search_desc[31:0]``.
   * - ``srch_ram_*``
     - out/in
     - Original reads of ``u_cu_ram``.
   * - ``line_rd_*``
     - out/in
     - Line word reads.
   * - ``search_done``
     - out
     - Pulse. The outputs below are valid and held until the next
       ``search_start``.
   * - ``search_modes[107:0]``
     - out
     - For prediction unit ``p``, bits ``[12p+5:12p]`` are the lowest-cost
       mode and ``[12p+11:12p+6]`` the second. Ties go to the lower mode.
   * - ``search_above[263:0]``
     - out
     - The square's above references after availability and padding, as the
       search resolved them: sample 0 is E[0], samples 1 to 32 the above and
       above-right row. With left available and above not, sample 0 is the
       left neighbour's original sample at row 0, which only the search may
       use.

Rate-distortion stage
---------------------

``imd_pred_rdo``, ``imd_fwd_xq`` and ``imd_inv_rec`` form the RDO stage. It
codes the square (two candidates), the four horizontal strips (two candidates
each) and the four vertical strips (two candidates each), in that order.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``rdo_start``
     - in
     - Pulse. Starts the RDO of the CU in ``rdo_slot[1:0]`` with
       ``rdo_qp[5:0]``, ``rdo_lambda[13:0]`` (descriptor bits 31 to 18),
       ``rdo_avail[2:0]`` (bit 0 left, bit 1 above, bit 2 above-right),
       ``rdo_above[263:0]``
       (as ``search_above``), ``rdo_left[127:0]`` (the left neighbour's final
       reconstruction, column 15, row ``r`` in bits ``[8r+7:8r]``) and
       ``rdo_modes[107:0]`` (as ``search_modes``). All are held until
       ``rdo_done``.
   * - ``rdo_ram_*``
     - out/in
     - Original reads of ``u_cu_ram``.
   * - ``rdo_lvl_we``, ``rdo_lvl_part[1:0]``, ``rdo_lvl_cand``,
       ``rdo_lvl_word[5:0]``, ``rdo_lvl_data[63:0]``
     - out
     - Level write stream. ``word`` is the beat index of the entropy-coder
       packet for that partition. ``cand`` tells the square's two candidates
       apart and is 0 for strips, of which only the winner is written. The
       arbiter always accepts it.
   * - ``rdo_rec_we``, ``rdo_rec_part[1:0]``, ``rdo_rec_cand``,
       ``rdo_rec_word[4:0]``, ``rdo_rec_data[63:0]``
     - out
     - Reconstruction write stream, always accepted. For the square and the
       horizontal strips, word ``b`` is output beat ``b``. For vertical
       strips, word ``8s + k`` holds rows ``2k`` and ``2k+1`` of strip ``s``
       (samples 0 to 3 the upper row, 4 to 7 the lower row).
   * - ``rdo_done``
     - out
     - Pulse after the last write. ``imd_decision`` captures ``rdo_cost``,
       ``rdo_win_modes`` and ``rdo_win_sq`` in this cycle.
   * - ``rdo_cost[95:0]``
     - out
     - Costs of the partitions, 32 bits each: the square in ``[31:0]``, the
       horizontal strips in ``[63:32]``, the vertical strips in ``[95:64]``.
   * - ``rdo_win_modes[53:0]``
     - out
     - Winning mode of each prediction unit, 6 bits each, unit 0 first.
   * - ``rdo_win_sq``
     - out
     - Which square candidate won. Valid from the first level write of the
       horizontal partition, and every level write of the square comes
       before it.
   * - ``rdo_turn_valid``, ``rdo_turn[7:0]``
     - out
     - Pulse with the turnaround of each strip after the first, in cycles.

Bit 2 of ``rdo_avail`` is not used by the RDO stage. The above-right rule is
already applied in ``rdo_above``, which the reference builder pads. E[0] of
the square and of the first horizontal and vertical strip is
``rdo_above`` sample 0, except with left available and above not, where it
is ``rdo_left`` row 0, the left neighbour's reconstruction.

The predictor's token strobe (``pred_row_valid`` with ``tok_kind``,
``tok_shape``, ``tok_strip``, ``tok_cand`` and ``tok_index``, see `RDO
internal wires`_) is also the observable schedule of the stage. A forward
row of a strip is seen as ``pred_row_valid`` = 1 with ``tok_kind`` = 0 and
``tok_shape`` other than 0, and tests/lanes measures the strip turnaround
from these signals of ``u_pred_rdo``.

RDO internal wires
------------------

``grison_imd`` connects the three RDO modules by the wires below. The
predictor issues one token a cycle. A token is seen three times: as
``lead_*`` in its issue cycle, as ``early_*`` three cycles later, and as
``tok_*`` with its prediction row four cycles after issue (``pipe[0]``,
``pipe[3]`` and ``pipe[4]`` of the token pipe). The token kind
is 0 for a forward row, 1 for a forward column of the square read from the
transpose store, 2 for an inverse column of the square and 3 for a
reconstruction row. ``shape`` and ``strip`` name the unit as in
``imd_pred_row``, and ``index`` is the row, or the column of a vertical
strip or of a square pass.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - signal
     - from, to
     - meaning
   * - ``orig_rows[4:0]``
     - fwd, pred
     - Original rows of the CU loaded so far. A forward row of the square
       is issued only after its originals.
   * - ``lead_valid``, ``lead_kind[1:0]``, ``lead_shape[1:0]``,
       ``lead_index[3:0]``
     - pred, inv
     - Token in its issue cycle. A reconstruction token of the square reads
       its row of the transpose store here.
   * - ``early_valid``, ``early_kind[1:0]``, ``early_shape[1:0]``,
       ``early_strip[1:0]``, ``early_index[3:0]``
     - pred, fwd
     - Token one cycle before its row. Forward and reconstruction tokens
       read their originals, and a column token reads its store column.
   * - ``pred_row_valid``, ``tok_kind[1:0]``, ``tok_shape[1:0]``,
       ``tok_strip[1:0]``, ``tok_cand``, ``tok_index[3:0]``,
       ``tok_sec[1:0]``, ``pred_row[127:0]``
     - pred, fwd and inv
     - Token with its prediction row (sample ``c`` in bits
       ``[8c+7:8c]``). ``tok_sec`` enables the vertical (bit 0) and
       horizontal (bit 1) secondary-transform passes of the candidate.
   * - ``store_row_we``, ``store_row_index[3:0]``, ``store_row_data[16]``
     - fwd, inv
     - Row of the square after the forward row pass, written into the
       transpose store.
   * - ``store_col_index[3:0]``, ``store_col_data[16]``
     - fwd, inv
     - Column read of the store for a column token, combinational,
       registered by the forward path.
   * - ``ssd_orig[127:0]``
     - fwd, inv
     - Originals of the row in reconstruction, valid the cycle after its
       reconstruction token.
   * - ``slot_valid``, ``slot_kind[1:0]``, ``slot_shape[1:0]``,
       ``slot_cand``, ``slot_col[3:0]``, ``slot_last``, ``slot_sec[1:0]``,
       ``slot_group[1:0]``, ``slot_mask[15:0]``, ``slot_level[16]``
     - fwd, inv
     - Sixteen levels of one quantizer slot, two cycles after the slot.
       Kinds: 0 a group of four strip words, 1 a strip corner, 2 a square
       column, 3 the square corner. ``slot_group`` is 0 to 2 for groups and
       3 for a corner. ``slot_mask`` marks the levels that count, so the
       corner rows of the first four square columns are left to the corner
       slot. ``slot_last`` marks the last slot of a strip candidate.
   * - ``cand_bits[2]`` (14 bits each)
     - fwd, inv
     - Level bits of each candidate so far, cleared by its first slot.
   * - ``strip_done``, ``strip_edge[127:0]``
     - inv, pred
     - Pulse in the cycle of a strip comparison, with the winner's bottom
       row (horizontal) or right column (vertical), sample ``n`` in bits
       ``[8n+7:8n]``.

Levels stay within 4096 in magnitude for every QP, so the dequantizer and
the level buffer keep 14 bits of them. The forward and the inverse path
each run both secondary-transform passes through one unit, because corners
reach a path at least four cycles apart. The inverse 4-point stage of a
horizontal strip makes 12 samples of a line in one cycle and the line's four
corner samples, which wait for the secondary transform, a cycle later. A
vertical strip gets all four of its lines in the cycle after its last 16-point
output, and reconstruction selects one of them a cycle. A single multiplier,
with its inputs registered, forms lambda x bits for both candidates in turn.

Decision control
----------------

``imd_decision`` starts the search of the next loaded CU slot when the search
stage is free and the RDO stage has taken the previous search result. It
loads the left column from the previous CU's winning reconstruction, starts
the RDO when the search result and the left column are ready, picks the
partition with the lowest cost (the lower partition code on a tie), and hands
slot pointers to ``imd_rec_out`` and ``imd_ec_out``. The RDO of a CU starts
only after the winner of the previous CU has been handed to the output
ports, and that hand-off waits until both ports have sent the CU before.

The ring of four CU slots is split between two units. ``imd_cu_in`` owns the
fill pointer and the count of slots in use, which rises when beat 0 of a CU
is accepted and falls with ``cu_slot_release``, a pulse in the cycle after
``rdo_done``. ``imd_decision`` owns the search pointer, which advances with
each ``search_start``, and the RDO pointer ``rdo_slot``, which takes the
searched slot when the RDO starts.

The two reconstruction RAMs alternate by CU. Every candidate of one CU is
written into one RAM, in slot 0 and 1 for the square's candidates, slot 2
for the horizontal partition and slot 3 for the vertical partition (address
``{slot, word}``). The winner of the previous CU stays in the other RAM, from
which it is sent and its column 15 is read as the left column. The names
``cand`` and ``best`` therefore do not name roles.

The two level RAMs hold four level slots of 64 words. Slot ``s`` is half
``s[0]`` (address bit 6) of ``u_lvl_cand_ram`` for ``s[1]`` = 0 and of
``u_lvl_best_ram`` for ``s[1]`` = 1. A pointer ``p`` names the slot being
sent. The RDO writes square candidate ``c`` to slot ``p + 1 + c``, the
vertical partition to slot ``p + 3`` and the horizontal partition into the
losing square candidate's slot, all modulo 4. At the hand-off the winner's
slot becomes ``p``, so a winner is never copied. An entropy-coder read of a
level RAM waits in a cycle in which the RDO writes that RAM.

Prediction row
--------------

``imd_pred_row`` predicts ``N`` samples of one line of a prediction unit a
cycle, for any mode. The search lanes instance it with ``N`` = 4 (one line of
a 4x4 block) and ``imd_pred_rdo`` with ``N`` = 16 (a row of a 16-wide unit or
a column of a 4x16 strip). ``imd_pred_params`` gives the DC, plane and
bilinear parameters of a unit from its references. Both follow
:doc:`algorithm` bit for bit.

A line is a row (``column`` = 0, samples at ``x`` = ``first`` + ``c``, ``y``
= ``line``) or a column (``column`` = 1, samples at ``x`` = ``line``, ``y`` =
``first`` + ``c``), in the unit's own coordinates. The taps of an angular
mode are read from two windows of the reference line, so the line must run
along the mode's main axis wherever one sample's taps lie apart from its
neighbour's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - modes
   * - row
     - 0 to 12 and 18 to 24. With ``N`` = 16, every mode in a 16x4 unit.
   * - column
     - 0 to 2, 12, 13 to 17 and 24 to 32. With ``N`` = 16, every mode in a
       4x16 unit.

A line that breaks this table gives wrong samples. The SATD of a 4x4 block is
the same for its transpose, so the lanes take column lines for modes 13 to 17
and 25 to 32, and row lines otherwise.

The reference line ``ref_line`` holds ``EP[k]`` for ``k`` = -32 to 32 in bits
``[8(k+32)+7 : 8(k+32)]``, after availability and padding. ``EP[0]`` is the
corner, ``EP[1..2w]`` the row above and ``EP[-1..-2h]`` the left column. The
entries past the unit's own ends must repeat the end sample (``EP[k]`` =
``EP[2w]`` for ``k`` > ``2w`` and ``EP[-2h]`` for ``k`` < ``-2h``), which is
the end padding of the standard, so a 16x4 or 4x16 unit fills its short side
by wiring.

.. list-table:: ``imd_pred_row`` ports
   :header-rows: 1
   :widths: 24 8 10 58

   * - signal
     - dir
     - cycle
     - meaning
   * - ``clk``, ``en``
     - in
     -
     - ``en`` advances all four register stages.
   * - ``mode[5:0]``
     - in
     - *t*
     - Mode of the line.
   * - ``column``
     - in
     - *t*
     - 0 row line, 1 column line.
   * - ``line[3:0]``
     - in
     - *t*
     - ``y`` of a row line, ``x`` of a column line.
   * - ``first[3:0]``
     - in
     - *t*
     - Position of sample 0 along the line, a multiple of ``N``.
   * - ``shape[1:0]``
     - in
     - *t*
     - 0 16x16, 1 16x4, 2 4x16 (width x height).
   * - ``ref_line[519:0]``
     - in
     - *t* + 1
     - Reference line of the unit.
   * - ``bilinear_t[9:0]``
     - in
     - *t* + 2
     - Bilinear weight, signed.
   * - ``plane_a[12:0]``, ``plane_b[12:0]``, ``plane_c[12:0]``
     - in
     - *t* + 2
     - Plane offset (unsigned) and slopes (signed).
   * - ``dc[7:0]``
     - in
     - *t* + 3
     - DC value.
   * - ``pred[8N-1:0]``
     - out
     - *t* + 4
     - Sample ``c`` in bits ``[8c+7:8c]``, registered.

A line presented in cycle *t* is registered at the end of cycles *t* to
*t* + 3, so ``pred`` holds it in cycle *t* + 4 and a new line can be
presented every cycle. Each input is sampled only in its own cycle, so the
reference line and the parameters may change between lines at that skew.

.. list-table:: ``imd_pred_row`` pipeline, for a line presented in cycle *t*
   :header-rows: 1
   :widths: 12 18 70

   * - cycle
     - inputs read
     - work
   * - *t*
     - line, ``mode``, ``shape``
     - Angle steps, window offsets, tap fractions and the plane and bilinear
       sizes of the line.
   * - *t* + 1
     - ``ref_line``
     - Both reference windows cut and four taps picked for each sample. The
       bilinear terms that need only the references.
   * - *t* + 2
     - ``bilinear_t``, ``plane_*``
     - Filter products, and the first value and step of the plane or
       bilinear ramp.
   * - *t* + 3
     - ``dc``
     - Sample values, shifted and clipped, registered into ``pred``.

``imd_pred_params`` takes ``ref_line`` and ``shape`` as above with
``avail_left`` and ``avail_above`` (the availability that decides the DC
rule) in cycle *u*, with ``en`` high in *u* and *u* + 1. It gives
``bilinear_t``, ``plane_a``, ``plane_b`` and ``plane_c`` in cycle *u* + 1
and ``dc`` in cycle *u* + 2. ``bilinear_t`` and ``dc`` come straight from
registers. The plane outputs are a shift and a shape select of the sums
registered at the end of *u*, and the row registers them again in its third
stage.

In ``imd_pred_rdo`` both modules read one reference register, which is
loaded once a unit, and a row reaches ``imd_pred_row`` a cycle after its
issue. The parameters that a line reads in *t* + 2 and *t* + 3 are
therefore those of the reference line that it reads in *t* + 1
(*u* = *t* + 1). Row 0 of a strip is presented to the row in every cycle in
which the comparison of the strip before is awaited. The comparison cycle
(``strip_done``) loads the reference register, so the row reads the new
references in the next cycle and is registered at the end of the third
cycle after the comparison.

Search lane
-----------

The search is three units, each instanced once in ``grison_imd`` so that
each can be placed in its own region: ``u_ref_builder``
(``imd_ref_builder``, which contains ``imd_srch_params``), ``u_pred_array``
(``imd_pred_array`` with ``LANES`` copies of ``imd_pred_lane``, each holding
one ``imd_srch_pred``) and ``u_satd_search`` (``imd_satd_search``). All three
run on the search unit clock and share ``rst``. The search predicts with the
rough predictor of :doc:`algorithm`, not with ``imd_pred_row``.

``search_start``, ``search_slot``, ``search_desc``, ``srch_ram_*``,
``line_rd_*`` and ``search_above`` connect to ``u_ref_builder``, and
``search_done`` and ``search_modes`` come from ``u_satd_search``. The wires
between the three units keep the same name at both ends:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - signal
     - from, to
     - meaning
   * - ``load_valid``, ``load_word[4:0]``, ``load_data[63:0]``
     - builder, array
     - Original word ``load_word`` of the CU, in the cycle in which
       ``srch_ram_rvalid`` returns it.
   * - ``refs_ready``
     - builder, array (``start``)
     - Pulse. All originals and line words have arrived, and the three
       reference buses are final until the next ``search_start``.
   * - ``square_ref[391:0]``
     - builder, array
     - ``E[k]`` of the square for ``k`` = -16 to 32 after availability and
       padding, in bits ``[8(k+16)+7 : 8(k+16)]``.
   * - ``row_ref[407:0]``, ``column_ref[407:0]``
     - builder, array
     - Strip ``s+1`` (``s`` = 0 to 2) of each partition has 17 samples at bit
       ``136s + 8j``: its corner for ``j`` = 0, then original row (or column)
       ``4s+3`` of the CU for ``j`` = 1 to 16.
   * - ``params_ready``
     - builder, array
     - Level. The five parameter buses below are final. Cleared by
       ``search_start``.
   * - ``unit_dc[71:0]``, ``unit_plane_base[143:0]``, ``unit_plane_b[116:0]``,
       ``unit_plane_c[116:0]``, ``unit_bilinear_t[89:0]``
     - builder, array
     - Per unit ``p``: DC value (8 bits), plane value of the unit's top-left
       sample before the shift by 5, rounding included (16 bits, signed),
       plane slopes (13 bits, signed) and bilinear weight ``t`` (10 bits,
       signed), at ``p`` times the width.
   * - ``result_valid``, ``result_slot[3:0]``, ``result_mode[5:0]``
     - array, search
     - Pulse with the slot and mode whose block SATDs the lanes hold.
   * - ``result_satd[16*LANES-1:0]``
     - array, search
     - SATD of lane ``l`` in bits ``[16l+15:16l]``, held for four cycles from
       ``result_valid``.

Schedule
~~~~~~~~

After ``search_start`` the builder reads the 32 original words and the line
words of the CU, and pulses ``refs_ready`` when the last one has returned.
The array then issues one line a cycle to every lane: modes 3 to 32 first and
0 to 2 last, each mode as ``ceil(48 / LANES)`` slots of four lines. In the
meantime ``imd_srch_params`` computes the DC, plane and bilinear parameters of
the nine units one after the other. It reads the ``W + H + 1`` reference
samples of a unit one a cycle and spends six more cycles on each unit, 255
cycles in all, against at least 480 cycles for modes 3 to 32 at 12 lanes. The
array holds before mode 0 until ``params_ready`` in case it is late.

.. list-table:: Search cycles from ``search_start`` to ``search_done``, ports never stalled
   :header-rows: 1
   :widths: 25 25 25 25

   * - LANES
     - measured
     - ``4 ceil(48/LANES) 33 + 80``
     - slots a mode
   * - 6
     - 1,113
     - 1,136
     - 8
   * - 8
     - 849
     - 872
     - 6
   * - 12
     - 585
     - 608
     - 4

Lane
~~~~

Lane ``l`` serves jobs ``48 l / LANES`` up to ``48 (l+1) / LANES - 1``. Job
``j`` is the 4x4 block at position ``j / 3`` in raster order, in the square
(``j mod 3`` = 0), its horizontal strip (1) or its vertical strip (2). A lane
holds the originals of its positions (at most four) and reaches only the
units of its jobs, and its reference selection is built for those units
alone.

A line of a block is a row for modes 0 to 12 and 18 to 24 and a column for
modes 13 to 17 and 25 to 32, so that the samples of a line read nearby
reference samples. A column line yields the transposed block, whose SATD is
the same. The array registers the angular steps of the issued mode once for all
lanes. Across the line it sends the steps for ``k`` = 1 to 16
(``cross_steps``). Along the line it sends only the steps of the issued row
of each block row ``b``, ``k`` = 4 ``b`` + ``row`` + 1 (``main_steps``), because
a lane's line is always a multiple of four plus ``row``.

.. list-table:: Lane pipeline, for a line issued in cycle *t*
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - *t*
     - Job decode: unit, line, first sample, position. Registered.
   * - *t* + 1
     - Reference index of each of the four samples in the unit's own
       coordinates, the left sample ``E[-y-1]`` for bilinear, and the
       parameters of the unit with the products ``c y`` and ``t y``.
   * - *t* + 2
     - Index of each sample into the square's array or the inner row or
       column that the lane reaches. Terms of ``K`` and ``S`` of plane and
       bilinear.
   * - *t* + 3
     - One reference sample per predicted sample. Sums ``K`` and ``S``.
   * - *t* + 4
     - Ramp ``K + c S`` of each sample and the bilinear vertical term.
   * - *t* + 5
     - Sample values, shifted and clipped. The prediction is registered at
       the end of the cycle, and the originals of the line a cycle earlier.
   * - *t* + 6 to *t* + 14
     - Residual and row transform, transpose store, column sums and
       differences, column transform and magnitudes, column sum, block sum.

The block sum is held from cycle *t* + 15 to *t* + 18 after the issue of the
block's last line.

SATD search
~~~~~~~~~~~

In each of the four cycles of a slot every unit adds to its cost the held
SATD of one lane, or two for a unit that more than four lanes feed in one
slot (the square at 8 lanes). A static table from the job mapping names the
lane. The lane sums of a cycle are registered before they add to the costs.
After the last slot of a mode the nine costs are compared with the two
kept modes of each unit. Modes arrive as 3 to 32 and then 0 to 2, so a cost
equal to a kept one replaces it only when the new mode is one of 0 to 2 and
the kept mode is not, which keeps ties with the lower mode.
