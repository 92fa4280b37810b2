H.264 syntax parser
===================

The H.264 syntax parser (``h264_syntax``) decodes every H.264 codeword of a
lane that is not part of a residual block. It reads NAL units from the bit
window, keeps parsed parameter sets in the parameter-set store, follows slice
headers and the CAVLC macroblock layer, calls ``coef_vld`` for each residual
block and sends the lane's slice, macroblock and fault records. Its ports are
the common port list of the two syntax modules in the chapter *Unit
interfaces*. The submodules are listed below.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``h264_expgolomb``
     - Leading-zero count and the codeword length with its fits bit, for
       Exp-Golomb and fixed-length codewords
   * - ``h264_value``
     - Field shifter for wide Exp-Golomb and fixed-length values
   * - ``h264_cbp_map``
     - ``coded_block_pattern`` mapping of ITU-T H.264, Table 9-4, for
       ChromaArrayType 1
   * - ``h264_mb_type``
     - ``mb_type`` attributes for I, P and B slices (ITU-T H.264, Tables 7-11,
       7-13 and 7-14)
   * - ``h264_sub_mb_type``
     - ``sub_mb_type`` attributes (ITU-T H.264, Tables 7-17 and 7-18)

Codeword loop
-------------

Each parser state has the format of its codeword. There are three formats:
Exp-Golomb (``ue``, ``se``, ``me`` and ``te`` with a range above 1), a fixed
length of 1 to 32 bits, and no codeword. The format register (``format_q``)
loads the format of the next state at the edge at which the state register
loads that state, and is reset and cleared with it to the format of
``S_IDLE``, so it holds the format of the current state in every cycle and
the next codeword's format is decoded one codeword ahead. Five states take a
part of their format from other registers, and the format register holds a
flag for each of them, which the cycle completes from those registers.

.. list-table::
   :header-rows: 1

   * - State
     - Format completed from
   * - ``S_SH_FRAME_NUM``, ``S_SH_POC_LSB``
     - the length in the SPS word (``log2_max_frame_num_minus4``,
       ``log2_max_pic_order_cnt_lsb_minus4``) plus 4
   * - ``S_MB_HEAD``
     - ``head_field``: one bit for ``mb_field_decoding_flag``, else
       Exp-Golomb for ``mb_type``
   * - ``S_MB_MV``
     - the motion slot: one bit for a ``te`` with a range of 1, else
       Exp-Golomb. The slot (the lowest bit of ``slot_mask``) and whether
       its range is 1 (``slot_te_bit``) load beside the slot mask, the flag
       from the ranges of the cycle before, because the reference counts
       and the pair's field flag never change at the edge that enters
       ``S_MB_MV`` or inside it.
   * - ``S_MB_PCM_ALIGN``
     - the bit position in the NAL unit

The format register also carries each state's acceptance rule (whether the
state takes a codeword always, never, or under a condition on other registers
or the window) and whether it can send a macroblock record from a codeword, so
``want``, ``go`` and the length gating in ``h264_expgolomb`` do not wait for a
decode of the state either. A fault and every state that ``S_MB_RESIDUAL`` can
enter take no codeword, so the register's next value is decoded from the next
state before the fault and the block end are applied, and those two only clear
it. The element id of the fault records is still decoded from the state,
because only the fault fields read it. A few states have a fixed length that
depends on the first window bit, so that two flags are read as one codeword
(``field_pic_flag`` with ``bottom_field_flag``, ``frame_mbs_only_flag`` with
``mb_adaptive_frame_field_flag``, and ``prev_intra4x4_pred_mode_flag`` with
``rem_intra4x4_pred_mode``, which is 1 or 4 bits).

In each cycle the parser counts the leading zeros of the first 32 window bits
and forms the length of the codeword in the current format. The count and the
short decode read the leading bits of the shell's window copy on ports of their
own (``win_lead``, ``win_short``). The codeword is
decoded when its length is not above ``win_bits``. ``take_len`` is the length
of a decoded codeword and 0 otherwise. ``h264_expgolomb`` finds the leading
one as a one-hot vector and compares the available bits with every length
once, so the one-hot count selects both the length and its fits bit, and no
adder or comparator follows the count. Exp-Golomb codewords never occur in
``S_IDLE``, so their fits bits and ``SYNTAX_VLC`` read ``win_segment_bits``
directly, and only the fixed lengths read the select on ``state_idle``. The leading one is found from the zero flags of
groups of four bits, so the search is two levels deep. A fixed length that
depends on the first window bit is sized, with its fits bit, for both values
of that bit from the format register, and the bit only selects one of them.
The module also gates ``take_len`` with the state's acceptance, apart from the
parser's register enables, so the window shift never waits for their buffer
tree. The short decode and the field alignment have a module of their own
(``h264_value``). Synthesis maps every module against its own worst path, and
the field shifter with its decrement is the deepest logic of the parser, so
apart from it the length, the state decode and the acceptance keep their own
depth. ``mb_start`` leaves out the late range checks, which are idle whenever
it can be raised. ``mb_field_valid`` for a decoded ``mb_field_decoding_flag``
comes from the state's acceptance, without the late range checks, and one
valid window bit, because that flag is a one-bit codeword, so ``coef_vld``
does not wait for the length decode. The block registers (``blk_start``,
``blk_kind`` and the others) load from registered state only, and the
macroblock record fields are formed whether or not a record is due, so that
only ``rec_valid`` waits for ``blk_done``. The record's ``mb_bits`` holds the
bits before the record's last codeword, and ``rec_take`` gives that codeword's
length, so the record FIFO adds the two one cycle later and the length meets
no adder on its way to the record. The counter itself adds registers only, the
count up to the cycle before last and the last cycle's length. The next state
is decided in the same cycle from the state, the first window bits and the
short decode, which gives codeNum for up to five leading zeros. Every branch
of the syntax depends on values that fit the short decode (``mb_type``,
``sub_mb_type``, ``coded_block_pattern``, ``slice_type`` and the small
selectors), so the wide value never reaches the next state. The short decode
reads the first eleven window bits directly, beside the leading-zero count and
not after it, and it stays in ``h264_syntax`` so that synthesis sizes it for
the many loads of the next state.

The state register carries the attribute ``fsm_encoding = "none"``, so that
synthesis maps the next-state logic as it is written. Without it Yosys
extracts the state as a state machine and rebuilds that logic from one term
per transition, which made the module about 8,000 um² larger per lane.

``done`` is the latest signal of the parser, and most transitions wait for it.
The next-state logic is therefore built twice, in the generate blocks
``g_outcome[0]`` and ``g_outcome[1]``, each with ``done`` fixed at its value,
and each block also decodes the format of its next state and whether that
state is ``S_IDLE``. ``done`` selects one outcome in front of the state,
idle and format registers and the fault fields, so it meets one multiplexer
there instead of the whole case statement. The two blocks add about 190
logic cells to the three lanes in synthesis.

``first_mb_in_slice`` is read first in ``S_SH_CHECK``, several states after
its codeword, so ``first_mb`` and its range flag load one cycle after the
codeword from ``late_field``, the registered field, and not from the value
decode. ``late_field`` loads in every cycle in which a codeword can be
decoded.

A few registers load without the fault decode, because their value is read
only in a later state. The fault code, detail and address load in every cycle
before ``S_FAULT``, the check stage's field loads in every cycle except while a
skip run is held, the zero count of a long codeword loads in every first
cycle, and the first residual call is set up in every cycle before
``S_MB_RESIDUAL``. No fault other than the block's own can be raised in
``S_MB_RESIDUAL``, so the block end from ``coef_vld`` meets one select before
the state register and the fault fields.

An Exp-Golomb codeword with 16 to 31 leading zeros is longer than 32 bits and
takes two cycles. The first cycle consumes the zeros and keeps their count,
and the second reads the rest. A codeword whose first 32 bits are all zero is
a ``SYNTAX_VLC`` fault. If the length is above ``win_bits`` while ``win_end``
is set, the element is truncated.

Range checks
~~~~~~~~~~~~

Checks with a limit of up to 62 are made from the short decode in the cycle of
the codeword. Checks of wide values are made one cycle later from a register
that holds the decoded field. These are the PPS id and its store limit, the
slice's PPS id, ``num_ref_frames_in_pic_order_cnt_cycle``, ``idr_pic_id``, the
weights of ``pred_weight_table``, ``slice_qp_delta``, ``delta_scale`` and
``mb_skip_run``. A failed check holds the parser in that cycle, so it takes
no bits and raises no pulse that the fault would void. A passed check lets the
next codeword be decoded in the same cycle. The address update of a skip run
and the next value of a scaling list are made in the same check cycle.

State machine
-------------

The parser has one state for each syntax element or group of elements that is
read as one codeword. The states are grouped by syntax structure as follows.

.. list-table::
   :header-rows: 1

   * - Structure
     - States
     - Notes
   * - NAL header
     - ``S_IDLE``
     - Waits for ``win_first`` and reads the header byte. Types 7, 8, 1, 5
       and 2 are parsed. Every other type goes to ``S_SKIP``. A window
       without ``win_first`` holds the rest of a segment that was open when
       ``LANE_CONFIG`` switched from MPEG-2, and the parser skips it.
   * - SPS
     - ``S_SPS_*``, ``S_LIST_FLAG``, ``S_DELTA_SCALE``
     - ``profile_idc``, the constraint flags and ``level_idc`` are one 24-bit
       codeword. Parsing stops after the cropping fields. ``S_SPS_SIZE`` waits
       for the picture size product before the store write.
   * - PPS
     - ``S_PPS_*``, ``S_LIST_FLAG``, ``S_DELTA_SCALE``
     - Read to ``rbsp_trailing_bits``. A PPS with slice groups reads its map
       in ``S_PPS_MAP_TYPE``, ``S_PPS_MAP_FLAG``, ``S_PPS_MAP_VALUE``,
       ``S_PPS_MAP_UNITS`` and ``S_PPS_MAP_ID``, one field a cycle, with a
       32-bit count of the fields left (``map_count``), and is then read on
       like any other PPS. It is stored with reason 2 unless CABAC (reason 1)
       came first.
   * - Slice header
     - ``S_SH_*``
     - Every field of ITU-T H.264, 7.3.3, for P, B and I slices, with
       ``ref_pic_list_modification``, ``pred_weight_table`` and
       ``dec_ref_pic_marking``. ``S_SH_READ`` reads the PPS and its SPS,
       ``S_SH_CHECK`` checks ``first_mb_in_slice`` once the picture size is
       known, and ``S_SH_DONE`` sends the slice record. In an MBAFF frame a
       ``first_mb_in_slice`` of 4096 or more is out of range before it is
       doubled, because the doubled address has 13 bits.
   * - Slice data
     - ``S_MB_SKIP_RUN``, ``S_MB_HEAD``
     - ``S_MB_HEAD`` reads ``mb_field_decoding_flag`` where it is present and
       then ``mb_type``. Both states test ``more_rbsp_data()`` where the
       syntax asks for it.
   * - Macroblock layer
     - ``S_MB_PCM_ALIGN``, ``S_MB_PCM``, ``S_MB_T8X8_INTRA``,
       ``S_MB_PRED_INTRA``, ``S_MB_CHROMA_PRED``, ``S_MB_SUB_TYPE``,
       ``S_MB_MV``, ``S_MB_CBP``, ``S_MB_T8X8``, ``S_MB_QP_DELTA``
     - PCM samples are read 32 bits at a time. ``S_MB_MV`` walks a mask of 16
       motion slots (``ref_idx_l0``, ``ref_idx_l1``, ``mvd_l0`` and ``mvd_l1``
       of four partitions) that is filled from ``mb_type`` or from the four
       ``sub_mb_type`` values, so an absent element costs no cycle.
   * - Residual
     - ``S_MB_RESIDUAL``, ``S_MB_END``
     - Calls the blocks in the order below, then pulses ``mb_end``.
   * - Faults
     - ``S_FAULT``, ``S_PS_WRITE``, ``S_SKIP``
     - Sends the fault record, marks a parameter set missing where its id was
       read, and skips the rest of the NAL unit.

``more_rbsp_data()`` is false when the window holds a one followed only by
zeros and ``win_end`` is set. When the window holds that pattern, or no bits
at all, without ``win_end``, the parser waits, because more bytes may still
follow. Any other rest, a rest without the stop bit included, is more data,
and the reference model reads it the same way. A window
that shows ``win_first`` outside ``S_IDLE`` belongs to the next segment, so
the parser treats the current segment as ended. Both tests feed the
codeword's length through the available bits, so they read registers of
their own: the shell's ``win_empty`` and the parser's ``state_idle``, which
loads beside the state register and is set exactly when the state is
``S_IDLE``. The available bits are ``win_bits`` in ``S_IDLE`` and
``win_segment_bits`` in every other state. The shell loads that count beside
its window copy, and it is zero while the window shows a first bit, so the
length waits for no gate on the first-bit flag. The parser reads the shell's
own copy of ``win_first`` as well, because the front end's flag loads every
unit of the lane and reaches the parser through a buffer tree.

Parameter-set store
-------------------

A parsed SPS is written as two words at word address ``4 * id`` and
``4 * id + 1`` of the lane's ``ps_seq`` slice. Words ``4 * id + 2`` and
``4 * id + 3`` belong to no SPS. Word 2 holds the MPEG-2 parser's sequence
word (chapter *MPEG-2 syntax parser*, section *Sequence word*), and the
others are unused. A parsed PPS is one word at address ``id`` of the
``ps_pic`` slice. A parameter set with an id beyond the
slice (``SPS_IDS``, ``PPS_IDS``) is reported as ``UNSUPPORTED`` reason 7 and is
not written. A fault after the id has been read writes a zero word, which
makes the parameter set missing. This includes a fault in
``seq_parameter_set_id``, which is decoded in the cycle of the PPS id's range
check.

.. list-table:: SPS word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:27
     - unsupported reason, 0 when supported (4 chroma format, 5 bit depth,
       6 profile, 8 picture size, the first found)
   * - 26:23
     - ``log2_max_frame_num_minus4``
   * - 22:21
     - ``pic_order_cnt_type``
   * - 20:17
     - ``log2_max_pic_order_cnt_lsb_minus4``
   * - 16
     - ``delta_pic_order_always_zero_flag``
   * - 15
     - ``frame_mbs_only_flag``
   * - 14
     - ``mb_adaptive_frame_field_flag``
   * - 13
     - ``direct_8x8_inference_flag``
   * - 12
     - ``profile_idc`` is 100 (High)
   * - 11:0
     - 0

.. list-table:: SPS word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:20
     - 0
   * - 19:13
     - ``pic_width_in_mbs_minus1``
   * - 12:0
     - FrameSizeInMbs, the product of the width and the frame height in
       macroblocks

.. list-table:: PPS word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:29
     - unsupported reason, 0 when supported (1 CABAC, 2 slice groups)
   * - 28:24
     - ``seq_parameter_set_id``
   * - 23
     - ``bottom_field_pic_order_in_frame_present_flag``
   * - 22:18
     - ``num_ref_idx_l0_default_active_minus1``
   * - 17:13
     - ``num_ref_idx_l1_default_active_minus1``
   * - 12
     - ``weighted_pred_flag``
   * - 11:10
     - ``weighted_bipred_idc``
   * - 9:4
     - ``pic_init_qp_minus26``, two's complement
   * - 3
     - ``deblocking_filter_control_present_flag``
   * - 2
     - ``redundant_pic_cnt_present_flag``
   * - 1
     - ``transform_8x8_mode_flag``
   * - 0
     - 0

At each slice the parser reads the PPS word after ``pic_parameter_set_id``,
then SPS word 0 and word 1, one read at a time. A word with bit 31 clear and
bit 30 set is the unknown mark that the store's sweep writes at each lane
enable. A PPS or SPS word with that mark makes the slice skip to the end of
its NAL unit without an event. Any other PPS that is not valid gives
``MISSING_PS`` with the PPS id, and any other SPS that is not valid gives
``MISSING_PS`` with 131072 plus the SPS id. A stored unsupported reason gives
``UNSUPPORTED`` once for the picture. A PPS that refers to an SPS id beyond the
slice makes the slice skip without an event. The parser never reads while its
own write is pending, because a write completes before the NAL unit is left.
The grant comes from the store's shared arbiter late in the cycle, so the
grant of the last word is registered (``ps_written``). In the cycle after
it the parser makes no request, skips the rest of the NAL unit as in
``S_SKIP`` and goes to ``S_IDLE``, so a parameter set takes as many cycles as
with the grant decoded directly.

The PPS reads six scaling list flags, or with ``transform_8x8_mode_flag``
eight, or twelve after an SPS with ``chroma_format_idc`` 3. The parser keeps
one bit for each SPS id (``sps_444``), which the SPS write sets from the
chroma format and the zero word of a faulty SPS clears. The lane clear
empties the bits, as the store's sweep at the next enable makes every SPS
unknown. The bits stay while the module is inactive, because a switch of
``LANE_CONFIG`` to MPEG-2 and back leaves every stored SPS in place, and the
MPEG-2 parser meanwhile writes only word 2 of the slice. The PPS
reads the bit of its ``seq_parameter_set_id`` in ``S_PPS_T8X8``, so the count
follows the SPS that the lane holds when the PPS arrives, as in the reference
model.

Slices
------

The picture count is incremented when ``first_mb_in_slice`` is read as 0,
before any record of the slice. The next slice record carries
``new_picture``, whether it is that slice's own or, when that slice was
skipped without an event (an unknown PPS or SPS, a PPS id beyond the store, a
redundant slice), the record of a later slice of the picture. The legality
checks therefore start the picture's address order afresh either way. A slice of a picture that was found
unsupported is skipped after ``first_mb_in_slice`` unless that value is 0.
A redundant slice (``redundant_pic_cnt`` above 0) is skipped without an
event. A data partition A NAL unit is read to ``first_mb_in_slice`` and then
reported as unsupported reason 3. Its picture counts as unsupported also when
the partition starts it, so the picture's later slices are skipped. SP and SI
slices give reason 6.

``pic_start`` pulses in the cycle in which the slice record is accepted, with
``pic_width_mbs``, ``pic_mbaff``, ``pic_high_profile`` and ``slice_first_mb``
valid from then on.

MBAFF field flag
~~~~~~~~~~~~~~~~

``mb_field_decoding_flag`` is read for a top macroblock and for a bottom
macroblock whose top macroblock was skipped. A bottom macroblock after a coded
top macroblock takes the pair's flag. For a pair without a flag the flag is
inferred as in ITU-T H.264, 7.4.4. It is the flag of the left pair when that
pair is in the slice, otherwise that of the above pair when it is in the slice
(from ``above_pair_field``), and otherwise 0. The parser keeps the left pair's
flag and the pair column. After a skip run the column advances by up to one
picture row a cycle in the background, so the inferred value may lag for a few
cycles after a long run. A coded macroblock always carries a read flag, so the
inference only affects the value given with ``skip_start`` and the value given
with ``mb_start`` before the flag has arrived in the window.

Residual block calls
--------------------

For every coded macroblock other than I_PCM the parser calls the blocks
below in this order. A block that the coded block pattern leaves out is
called with ``blk_coded`` = 0, so that ``coef_vld`` records a count of zero.

.. list-table::
   :header-rows: 1

   * - Calls
     - Kind
     - Index
     - Present
     - ``blk_coded``
   * - 1
     - ``BLK_H264_I16_DC``
     - 0
     - Intra 16x16
     - 1
   * - 16
     - ``BLK_H264_I16_AC`` or ``BLK_H264_LUMA4X4``
     - 0 to 15
     - always, but Intra 16x16 only with luma pattern 15
     - the 8x8 bit of the pattern (always 1 for Intra 16x16)
   * - 2
     - ``BLK_H264_CHROMA_DC``
     - 0, Cb then Cr
     - chroma pattern above 0
     - 1
   * - 8
     - ``BLK_H264_CHROMA_AC``
     - 0 to 3, Cb then Cr
     - always
     - chroma pattern 2

A block with ``transform_size_8x8_flag`` is decoded as its four 4x4 blocks in
the same order. The parser raises ``blk_start`` only after ``nbr_ready`` and
only while the record FIFO has room, because the macroblock record of the
last coded block is sent in the cycle of its ``blk_done`` and cannot wait.

Bits per macroblock
-------------------

``mb_bits`` counts the bits of ``macroblock_layer()`` from the first bit of
``mb_type`` to the last bit of the macroblock, including the bits that
``coef_vld`` consumes. The record gives the count before its last codeword,
and ``rec_take`` gives that codeword's length, which the record FIFO adds. The
sum saturates at 65535. ``mb_skip_run`` and ``mb_field_decoding_flag`` do not
count.

Context timing
--------------

The table gives each pulse to ``coef_vld`` against the codewords. Cycle 0 is
the cycle of the named codeword.

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
   * - ``pic_start``
     - 1 after the last slice header codeword (2 when it is
       ``slice_qp_delta``), or later if the record waits
   * - ``skip_start``, ``skip_first``, ``skip_count``
     - 1 after a nonzero ``mb_skip_run``
   * - ``mb_start``, ``mb_addr``
     - the first cycle of ``S_MB_HEAD`` in which the address is final and
       more data is known to follow. That is the cycle of ``mb_type`` (or of
       ``mb_field_decoding_flag``) after a coded macroblock or a zero skip
       run, and 2 after a nonzero ``mb_skip_run``
   * - ``mb_field``, ``mb_field_valid``
     - with ``mb_start`` when the flag is known, otherwise the cycle of
       ``mb_field_decoding_flag`` (MBAFF only)
   * - ``mb_intra``
     - from 1 after ``mb_type`` until the next ``mb_type``
   * - ``mb_pcm``
     - 1 after ``mb_type`` of an I_PCM macroblock
   * - ``mb_end``, ``mb_i16_no_ac``
     - 1 after the ``blk_done`` of the last call, or 1 after the last PCM
       sample word
   * - macroblock record
     - 0 after the last codeword: the ``blk_done`` of the last coded block,
       the ``coded_block_pattern`` of a macroblock with pattern 0, or the last
       PCM sample word

``mb_i16_no_ac`` pulses together with ``mb_end``, ``mb_pcm`` lies at least
one cycle after the ``mb_start`` of its macroblock, and ``mb_end`` always lies
at least one cycle before the next ``mb_start``.

Records and faults
------------------

Each syntax fault gives one ``REC_FAULT`` record with the element id of the
checks table and skips the rest of the NAL unit. The record carries the
current macroblock address for faults from ``mb_skip_run`` onwards and 8191
before it and for the slice data end. A truncation carries the element id
of the parser state, and a state that reads elements without an id of their
own carries the id of an element next to them (``S_SH_FRAME_NUM`` carries
``EL_SLICE_PPS_ID``, ``S_MB_PCM`` carries ``EL_PCM_ALIGNMENT_ZERO_BIT``). The
ids that result are listed in the chapter *Interface specification*, section
*Parsing rules*, in the table of H.264 truncation ids.

The front end shows zeros held at the end of a word in slice data before the next word
decides whether they belong to the NAL unit, so the parser can read into
zeros that are later withdrawn (see the lane chapter, *Zeros at the end of
an H.264 word*). One cycle after each codeword the parser registers its
element id (``coef_vld``'s element in ``S_MB_RESIDUAL``) and its macroblock
address. When ``win_tail_taken`` first rises,
that pair is noted, and the note is forgotten when the zeros are released.
When ``win_tail_dropped`` follows, the NAL unit ended inside the noted
element, and a ``REC_FAULT`` record with ``SYNTAX_TRUNCATED`` of that NAL unit
carries the noted element and address in place of the state's. The note
is cleared in ``S_IDLE``. The swap lies in the record's fields, so it adds
nothing to the acceptance logic.

The front end shows held zeros only while ``show_tail`` is set, which is
registered from ``state >= S_MB_SKIP_RUN`` (cleared with the module) and so
follows slice data one cycle late. Outside slice data the window therefore
never holds shown zeros: the NAL unit header, SPS, PPS and slice header
elements wait for the next word like any element short of bits, and a NAL
unit cut inside one ends in ``SYNTAX_TRUNCATED`` with that element from the
generic truncation test, before any range check, parameter-set lookup or
trailing-bits decision is taken on the zeros. Only slice data is read into
shown zeros, so only slice data uses the note.

A fault that ``coef_vld`` reports with ``blk_done`` gives a record with its
code and element and the current macroblock address. The macroblock in which
a fault is found gives no macroblock record. ``first_mb_in_slice`` is checked
once the picture size is known, after ``field_pic_flag``, so a fault in
``slice_type`` or ``pic_parameter_set_id`` of the same slice is reported in
its place.

The block's record is armed from registers (the call, the state and
``active``), so only ``blk_done`` and ``blk_fault`` from ``coef_vld`` meet it.
The module gives the armed flag (``rec_block_armed``) and its other records
(``rec_early``) beside ``rec_valid``, and the parser shell completes the
block's record itself. Every record flag is low whenever the module is
inactive.

The parser stalls while ``rec_valid`` is high and ``rec_ready`` low. In the
states that can send a macroblock record from a codeword
(``S_MB_CBP``, ``S_MB_PCM``) it waits for ``rec_ready`` before it decodes, so
the record never waits with a consumed codeword.

Verification
------------

The unit bench ``tb/unit/h264_syntax`` drives the parser with a behavioural
window, a behavioural block decoder that consumes each block's bits from a
list of block lengths, a behavioural parameter-set store and a four-entry
record FIFO. It builds its streams bit by bit with its own Exp-Golomb writer
and its own copy of Table 9-4. Its cases are an SPS and PPS, an I slice with
every intra family and I_PCM, a P slice with skip runs, a B slice with
references, weights and sub-macroblocks, an MBAFF slice, the High profile
with scaling lists and 8x8 transforms, one case for each row of the H.264
checks table, the unsupported reasons and missing parameter sets, PPS with
every slice group map type (legal, with a fault in a later field and cut
inside the map, 300 slice group ids, CABAC ranked ahead of slice groups),
``first_mb_in_slice`` from 4096 to 8191 in MBAFF frames, PPS scaling lists
after a 4:4:4 SPS, after a 4:2:0 SPS that replaced one, and after the module
was inactive for four cycles, as a switch of ``LANE_CONFIG`` to MPEG-2 and
back makes it, with and without a write of the MPEG-2 parser to SPS 0
meanwhile, a PPS replaced by one with a fault in ``seq_parameter_set_id``,
and a data partition A at macroblock 0 followed by two slices of its picture.
Its word-gap cases give the window one 32-bit word every 50 cycles and end an
I_PCM macroblock or a PPS's optional fields on a word, so that the window is
empty when ``more_rbsp_data()`` is decided. The bench compares every record,
every block call and, for the P, MBAFF and word-gap slices, every
``mb_start``, ``skip_start`` and field flag. ``run.sh`` builds it with
Verilator and runs it once with a full window, three times with a paced
window, random store grants and a slowly drained record FIFO, and twice more
with one word every 1 to 60 cycles in place of the paced window.

.. code-block:: sh

   tb/unit/h264_syntax/run.sh
   tb/unit/h264_syntax/run.sh bad

The first command runs the six runs. The second injects a wrong table entry
into the bench, and then one more bit before the held trailing bits, and
passes only if the bench fails each time.

Synthesis
---------

The parser was synthesized alone with yosys (``read_slang`` of ``vld_pkg``
and the five ``h264_*`` files, the flow's delay script for ``abc`` at
12.5 ns) on the ss, 1.60 V, 100 C library, and timed with OpenSTA without
derates, wires or uncertainty. The window inputs were given 0.75 ns of input
delay, as if they came from flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells, generic ``synth -top h264_syntax``
     - 6876
   * - Cells, mapped to ``sky130_fd_sc_hd``
     - 7104 (57,401 um²)
   * - Longest register to register path
     - 10.42 ns
   * - Clock to ``take_len``
     - 8.61 ns, of which about 3 ns is a buffer chain on the acceptance net

The loop's own logic settles about 5.4 ns after the clock edge. The figure at
``take_len`` is not yet good enough to leave the front end's shifter its share
of the cycle, and the cell count is above the lane's share of the plan's
estimate. Both are open. These figures predate the move of the length gating
into ``h264_expgolomb``. The placed figures of the whole lane are in the
chapter *Lane front end and shell*.
