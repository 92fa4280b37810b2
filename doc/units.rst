Unit interfaces
===============

Inside the block, the units of a lane connect to each other and to the shared
units through the signals below. All signals are in the ``clk`` domain unless
a table says otherwise. ``rst_n`` inside the core is the synchronized core
reset (asserted asynchronously, released by the reset synchronizer). Every
unit also takes ``lane_clear``, a synchronous clear that the lane receives
while it is disabled in the configuration, so that a lane that is enabled
again starts from its reset state.

The common definitions (record layout, event codes, syntax element
identifiers, residual block kinds) are in the package ``vld_pkg``.

Bit window (``bs_frontend`` to ``hdr_parser`` and ``coef_vld``)
---------------------------------------------------------------

A *segment* is the byte string that follows a start code prefix
(``00 00 01``) up to the next start code prefix. In H.264 it is a NAL unit
with its emulation-prevention bytes removed, and zero bytes that precede the
next start code prefix (``trailing_zero_8bits`` and the ``zero_byte`` of a
four-byte start code) are not part of it. The window can show the first two
zero bytes behind a NAL unit early, when they end a stream word and no
further word is in the lane,
and takes them back when the next word shows what they are, so in H.264
``win_bits`` can fall without a take. A consumer that has taken some of them
sees the segment end where it stands. In MPEG-2 a segment begins with the start
code value byte and keeps every byte up to the next prefix, zero bytes
included, because a header can end in zero bytes. An MPEG-2 slice (value
byte 01 to AF) keeps the two zero bytes of the next prefix as well. Bytes
before the first start code prefix of a lane are discarded.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``win_data``
     - 64
     - out
     - The next unconsumed bits of the current segment. Bit 63 is the next
       bit. Bits at and below position ``63 - win_bits`` are zero.
   * - ``win_bits``
     - 7
     - out
     - Number of valid bits, 0 to 64.
   * - ``win_block_bits``
     - 7
     - out
     - ``win_bits``, or 0 while ``win_first`` is set, from a register of its
       own. ``coef_vld`` reads it in place of ``win_bits``.
   * - ``win_end``
     - 1
     - out
     - All remaining bits of the current segment are in the window. No
       further bits will join it.
   * - ``win_first``
     - 1
     - out
     - The window head is the first bit of a segment (the NAL header byte
       or the start code value byte) and nothing of it has been consumed.
   * - ``take_len``
     - 6
     - in
     - Bits consumed in this cycle, 0 to 32. Never more than ``win_bits``.
       The window is aligned again at the next edge.
   * - ``skip_segment``
     - 1
     - in
     - Discards the rest of the current segment. The next segment is then
       presented with ``win_first`` set.

The window never holds bits of two segments. When a segment has been consumed
to its end (``win_end`` with ``win_bits`` = 0), or skipped, the front end
presents the next one. A consumer may decode a codeword as soon as the length
that it computes from ``win_data`` is not above ``win_bits``. This is safe for
every prefix-free code, because a codeword that reaches past the valid bits
always computes a length above ``win_bits``. If the computed length is above
``win_bits`` and ``win_end`` is set, the segment is truncated. The spent
window is shown for one cycle only when the next segment is already in the
FIFO, so a consumer that can stall treats ``win_first`` as the end of the
segment that it is reading.

Buffer-model feed (``bs_frontend`` to ``buf_model``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bm_valid``
     - 1
     - A stream word was accepted into the input register in this cycle.
   * - ``bm_bits``
     - 6
     - Its size in bits, 8 times (``es_bytes`` + 1).
   * - ``bm_au_start``
     - 1
     - The word carried ``es_dts_valid``. The whole word belongs to the new
       access unit.
   * - ``bm_au_dts``
     - 33
     - Its DTS.

Residual block call (``hdr_parser`` to ``coef_vld``)
----------------------------------------------------

The header parser decodes every codeword outside residual blocks. For each
residual block it raises ``blk_start`` for one cycle, in the cycle after the
codeword that precedes the block (or in the cycle after the previous block's
``blk_done``). ``coef_vld`` then owns the window until it raises ``blk_done``
in the cycle of the block's last codeword. Between ``blk_start`` and
``blk_done`` the lane's ``take_len`` is ``coef_take_len``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (at ``coef_vld``)
     - Meaning
   * - ``blk_start``
     - 1
     - in
     - Start one residual block.
   * - ``blk_kind``
     - 4
     - in
     - ``BLK_*`` of ``vld_pkg``.
   * - ``blk_index``
     - 4
     - in
     - H.264: ``luma4x4BlkIdx`` (0 to 15), or the chroma block index
       (0 to 3) with ``blk_cr`` selecting Cr. MPEG-2: block number 0 to 5.
   * - ``blk_cr``
     - 1
     - in
     - H.264 chroma blocks: 0 for Cb, 1 for Cr.
   * - ``blk_coded``
     - 1
     - in
     - 0 when the coded block pattern says the block is absent. ``coef_vld``
       then records a total of zero for it and raises ``blk_done`` in the same
       cycle without consuming bits (only needed where neighbour counts are
       kept, H.264 luma and chroma AC).
   * - ``m2_intra_vlc_format``
     - 1
     - in
     - MPEG-2: table B.15 for intra blocks when set.
   * - ``blk_busy``
     - 1
     - out
     - ``coef_vld`` owns the window.
   * - ``coef_take_len``
     - 6
     - out
     - Bits consumed by ``coef_vld`` in this cycle.
   * - ``blk_done``
     - 1
     - out
     - The block's last codeword is decoded in this cycle.
   * - ``blk_total_coeff``
     - 5
     - out
     - TotalCoeff of the block (H.264), number of coefficients (MPEG-2).
   * - ``blk_fault``
     - 1
     - out
     - With ``blk_done``: a syntax fault ended the block. ``blk_fault_code``
       (8) and ``blk_fault_element`` (8) give the event code and element.

Macroblock context (``hdr_parser`` to ``coef_vld``)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pic_start``
     - 1
     - Pulse at each slice start, with the picture parameters below valid
       from then on.
   * - ``pic_width_mbs``
     - 7
     - PicWidthInMbs, 1 to 120.
   * - ``pic_mbaff``
     - 1
     - MbaffFrameFlag.
   * - ``slice_first_mb``
     - 13
     - Address of the slice's first macroblock (``first_mb_in_slice`` times
       1 + MbaffFrameFlag). A neighbour below this address is not available.
   * - ``mb_start``
     - 1
     - Pulse as soon as the address of the next coded macroblock is known,
       before its first codeword.
   * - ``mb_addr``
     - 13
     - CurrMbAddr.
   * - ``mb_field``
     - 1
     - ``mb_field_decoding_flag`` (MBAFF). Given with ``mb_start``. In
       MBAFF it may change with ``mb_field_valid`` before the first residual
       block.
   * - ``mb_field_valid``
     - 1
     - Pulse when ``mb_field`` becomes final for the macroblock.
   * - ``mb_intra``
     - 1
     - Intra macroblock.
   * - ``mb_pcm``
     - 1
     - Pulse for an I_PCM macroblock, whose counts are all 16.
   * - ``mb_i16_no_ac``
     - 1
     - With ``mb_end``: an Intra 16x16 macroblock whose luma AC counts are 0.
   * - ``mb_end``
     - 1
     - Pulse in the cycle of the macroblock's last codeword (or after its
       last block's ``blk_done``). ``coef_vld`` writes the neighbour entry.
   * - ``skip_start``
     - 1
     - Pulse for a run of skipped macroblocks, with ``skip_first`` (13) and
       ``skip_count`` (13). Their counts are zero.
   * - ``skip_ready``
     - 1
     - out: ``coef_vld`` can take a ``skip_start``. While it is low the
       syntax module holds the skip run and parses nothing further.
   * - ``nbr_ready``
     - 1
     - out: the neighbour counts of the current macroblock are registered.
       A ``coeff_token`` waits for it.
   * - ``above_pair_field``
     - 120
     - out: field flags of the above pair row, for the inference of
       ``mb_field_decoding_flag`` in MBAFF.
   * - ``mb_max_level``
     - 17
     - out: largest level magnitude of the macroblock so far (saturating).
   * - ``mb_run_fault``
     - 1
     - out: a run or position fault in the macroblock so far.

Both accumulators are cleared by ``mb_start``. They include a codeword from
the cycle after it, so the lane's record FIFO fills them into the macroblock
record one cycle after the record.

Parameter-set store (lane to ``ps_store``)
------------------------------------------

Each lane has one write and one read request. A request is held until its
grant. Addresses are word addresses inside the lane's slice.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ps_wr_req``, ``ps_wr_pic``
     - 1, 1
     - Write request, to ``ps_pic`` when ``ps_wr_pic`` is set, else ``ps_seq``.
   * - ``ps_wr_addr``, ``ps_wr_data``
     - 7, 32
     - Word address and data.
   * - ``ps_wr_gnt``
     - 1
     - The write is performed in this cycle.
   * - ``ps_rd_req``, ``ps_rd_pic``, ``ps_rd_addr``
     - 1, 1, 7
     - Read request.
   * - ``ps_rd_gnt``
     - 1
     - The read address is taken in this cycle.
   * - ``ps_rd_valid``, ``ps_rd_data``
     - 1, 32
     - The read data, two cycles after the grant.

A lane never has a read outstanding while its own write is pending, so a read
always sees the lane's last write.

Records (lane to ``rec_arb``)
-----------------------------

``rec_valid``, ``rec`` (``lane_rec_t``) and ``rec_ready`` form a valid/ready
pair out of the lane's four-entry record FIFO. ``rec_ready`` is the
arbiter's grant register, so the lane takes nothing from the arbiter or the
legality checks in the cycle of a transfer. The arbiter grants one cycle
ahead, and for that the lane also gives ``rec_valid_next``, the value that
``rec_valid`` takes at the next edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (at the lane)
     - Meaning
   * - ``rec_valid``, ``rec``
     - 1, 97
     - out
     - The lane's output register.
   * - ``rec_valid_next``
     - 1
     - out
     - The output register holds a record in the next cycle.
   * - ``rec_ready``
     - 1
     - in
     - Registered grant. It is only set in a cycle in which ``rec_valid`` is
       set, and the record leaves the lane at the end of that cycle, whether
       or not the checks take it.
