Unit interfaces
===============

All units run on the gated engine clock below ``u_cg_core`` and share the
engine reset ``rst`` (active high, registered once from ``rst_core_n``).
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
``b`` being beat ``b`` of the CU.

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
``imd_pred_lane``) and ``imd_satd_search`` form the search.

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
     - The RDO predictor's above references after availability and padding:
       sample 0 is the corner, samples 1 to 32 the above and above-right row.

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
       ``rdo_avail[2:0]`` (left, above, above-right), ``rdo_above[263:0]``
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
     - Pulse after the last write.
   * - ``rdo_cost[95:0]``
     - out
     - Costs of the partitions, 32 bits each: the square in ``[31:0]``, the
       horizontal strips in ``[63:32]``, the vertical strips in ``[95:64]``.
   * - ``rdo_win_modes[53:0]``
     - out
     - Winning mode of each prediction unit, 6 bits each, unit 0 first.
   * - ``rdo_win_sq``
     - out
     - Which square candidate won.
   * - ``rdo_turn_valid``, ``rdo_turn[7:0]``
     - out
     - Pulse with the turnaround of each strip after the first, in cycles.

Decision control
----------------

``imd_decision`` starts the search when a loaded CU slot and the search stage
are free, starts the RDO when the search result, the left column and three
free level slots are ready, loads the left column from the previous CU's best
reconstruction, picks the partition with the lowest cost (the lower partition
code on a tie), and hands slot pointers to ``imd_rec_out`` and
``imd_ec_out``.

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
     - ``en`` advances all three register stages.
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
     - *t* + 1
     - Bilinear weight, signed.
   * - ``dc[7:0]``, ``plane_a[12:0]``, ``plane_b[12:0]``, ``plane_c[12:0]``
     - in
     - *t* + 2
     - DC value, plane offset (unsigned) and slopes (signed).
   * - ``pred[8N-1:0]``
     - out
     - *t* + 3
     - Sample ``c`` in bits ``[8c+7:8c]``, registered.

A line presented in cycle *t* is registered at the end of cycles *t*, *t* + 1
and *t* + 2, so ``pred`` holds it in cycle *t* + 3 and a new line can be
presented every cycle. Each input is sampled only in its own cycle, so the
reference line and the parameters may change between lines at that skew.

``imd_pred_params`` takes ``ref_line`` and ``shape`` as above with
``avail_left`` and ``avail_above`` (the availability that decides the DC
rule) in cycle *u*, with ``en`` high in *u* and *u* + 1. It gives
``bilinear_t`` in cycle *u* + 1 and ``dc``, ``plane_a``, ``plane_b`` and
``plane_c`` in cycle *u* + 2, all registered. In the strip loop the reference
select of cycle 23 is presented to both modules in cycle 24. The first row is
issued in cycle 24, reads ``ref_line`` and ``bilinear_t`` in 25 and the
other parameters in 26, and is registered at the end of cycle 26.
