Interface specification
=======================

The Ellwangen-VLD takes ``LANES`` elementary streams (three in this
implementation), parses each one as H.264 with CAVLC or as MPEG-2 video, and
reports every rule that a stream breaks as an event on a single event port.
You configure it over a register ring. Everything that you can observe at
the ports and registers is specified here, in enough detail to verify the
block from it. The signals between the units inside the block are in the
chapter *Unit interfaces*.

Ports
-----

``L`` is ``LANES``. Lane ``n`` uses bit ``n`` of the one-bit vectors and bits
``[W*n+W-1 : W*n]`` of the wider ones.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 80 MHz.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - 1
     - in
     -
     - Ring clock, 20 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring node reset, active low.
   * - ``stc_clk``
     - 1
     - in
     -
     - System time clock, 27 MHz, asynchronous to ``clk``.
   * - ``stc_rst_n``
     - 1
     - in
     - async
     - System time reset, active low.
   * - ``es_valid``, ``es_ready``
     - L, L
     - in, out
     - ``clk``
     - Stream word handshake, one pair per lane.
   * - ``es_data``
     - 32 L
     - in
     - ``clk``
     - Stream bytes, first byte in bits 31:24.
   * - ``es_bytes``
     - 2 L
     - in
     - ``clk``
     - Number of valid bytes minus one. Valid bytes are the leading ones.
   * - ``es_dts_valid``
     - L
     - in
     - ``clk``
     - An access unit starts in this word.
   * - ``es_dts``
     - 33 L
     - in
     - ``clk``
     - DTS of that access unit, in 90 kHz units.
   * - ``ev_valid``, ``ev_ready``
     - 1, 1
     - out, in
     - ``clk``
     - Event word handshake.
   * - ``ev_data``
     - 32
     - out
     - ``clk``
     - Event word.
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ``ring_clk``
     - Ring bytes from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ``ring_clk``
     - Ring bytes to the next node.
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - ``clk``
     - Scan chains.

Every input and output, other than the clocks, resets and scan ports, is
registered at the pin, except ``ev_ready``, ``ring_in_valid`` and
``ring_in_data`` (integration notes, section *Port budgets*). A transfer on a
valid/ready pair happens at a rising edge of ``clk`` at which both are high.
The sender holds valid and the data until the transfer.

Stream input
------------

Each lane takes one 32-bit word a cycle. The word carries ``es_bytes`` + 1
bytes, the first in bits 31:24. Words with fewer than four bytes may appear
anywhere in a stream. ``es_dts_valid`` marks the word in which an access unit
(a coded picture) starts and carries its DTS in ``es_dts``. The lane counts
the whole word as part of the new access unit.

The lane's standard is set by the ``mpeg2`` bit of its ``LANE_CONFIG``
register. In H.264 the lane removes every emulation-prevention byte (the
``03`` of ``00 00 03``). A disabled lane takes every word that is offered
(``es_ready`` high) and discards it. A write of ``LANE_ENABLE`` takes effect
at one edge of ``clk``. Words that cross the port at that edge or later
follow the new value, and when a lane is disabled the words that it holds are
discarded too. ``es_ready`` of a disabled lane is high from the second edge
after the disable. An enabled lane starts as after ``rst_n``. It discards
bytes up to the next start code and knows no parameter set. A switch of
``LANE_CONFIG`` to the other standard and back leaves every stored SPS and
PPS and the stored MPEG-2 sequence header of the lane in place.

Event output
------------

Each event is two 32-bit words, sent as two consecutive transfers on the
event port. The first word has bit 31 set and the second has it clear.

.. list-table:: First word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 1
   * - 30:28
     - ``lane``
     - Lane number, or 7 for an event of the block itself.
   * - 27:20
     - ``code``
     - Event code.
   * - 19:0
     - ``picture``
     - The lane's picture count when the event was found, or 0 for the
       events of the buffer model and the block.

.. list-table:: Second word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 0
   * - 30:18
     - ``mb``
     - Macroblock address, or 8191 (``0x1FFF``) outside a macroblock.
   * - 17:0
     - ``detail``
     - Depends on the code.

The picture count of a lane is cleared while the lane is disabled and when
its standard changes, and counts modulo 2^20. In H.264 it is incremented at
each slice header whose ``first_mb_in_slice`` is 0, as soon as that field is
read, so that the slice's own events carry the new count. In MPEG-2 it is
incremented at each picture start code. The macroblock address is CurrMbAddr
in H.264 (which in MBAFF is twice the pair address, plus one for the bottom
macroblock) and in MPEG-2 the row number times ``mb_width`` plus the column,
counted in the field for a field picture.

A lane event carries the address of the macroblock being parsed. In H.264
that is CurrMbAddr from the ``mb_skip_run`` (or, in I slices, the
``mb_type``) that precedes the macroblock onwards. In MPEG-2 it is the
macroblock's address once its address increment has been decoded. Faults in
headers, the H.264 slice data end (element ``0x56``) and MPEG-2 faults in a
``macroblock_address_increment`` or at a slice end carry 8191.

Event codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Source
     - ``mb``
     - ``detail``
   * - ``0x01``
     - ``SYNTAX_VLC``
     - lane
     - current macroblock or 8191
     - element identifier
   * - ``0x02``
     - ``SYNTAX_RANGE``
     - lane
     - current macroblock or 8191
     - element identifier
   * - ``0x03``
     - ``SYNTAX_MARKER``
     - lane
     - current macroblock or 8191
     - element identifier
   * - ``0x04``
     - ``SYNTAX_TRUNCATED``
     - lane
     - current macroblock or 8191
     - element identifier
   * - ``0x05``
     - ``MISSING_PS``
     - lane
     - 8191
     - missing parameter set, see below
   * - ``0x06``
     - ``UNSUPPORTED``
     - lane
     - 8191
     - reason
   * - ``0x10``
     - ``COEF_RANGE``
     - legality
     - macroblock
     - largest level magnitude
   * - ``0x11``
     - ``RUN_RANGE``
     - legality
     - macroblock
     - 0
   * - ``0x12``
     - ``MB_ADDRESS``
     - legality
     - first macroblock of the slice
     - last coded macroblock address before it
   * - ``0x13``
     - ``MB_BITS``
     - legality
     - macroblock
     - bits of the macroblock (saturating at 65535)
   * - ``0x20``
     - ``BUFFER_UNDERFLOW``
     - buffer model
     - 8191
     - access unit index
   * - ``0x21``
     - ``BUFFER_OVERFLOW``
     - buffer model
     - 8191
     - access unit index
   * - ``0x22``
     - ``DTS_ORDER``
     - buffer model
     - 8191
     - access unit index
   * - ``0x23``
     - ``BUFFER_RANGE``
     - buffer model
     - 8191
     - access unit index
   * - ``0x30``
     - ``TIME_BASE``
     - buffer model
     - 8191
     - 0
   * - ``0x31``
     - ``EVENTS_LOST``
     - event queue, lane 7
     - 8191
     - number of events lost (saturating at 262143)

A syntax event's detail is the identifier of the element at which the fault
was found (tables below). ``MISSING_PS`` gives the PPS id for a missing
picture parameter set, 131072 plus the SPS id for a missing sequence
parameter set, and in MPEG-2 0 for a missing sequence header and 1 for a
missing picture coding extension. The unsupported reasons are listed under
*Unsupported streams*.

Event order
~~~~~~~~~~~

The events that one lane's parser and the legality checks find for that lane
leave in stream order. The buffer-model events of one lane leave in the order
found. Events of different lanes, and a lane's buffer-model events against
its parser events, interleave in any order. For one macroblock record the
legality checks report ``COEF_RANGE``, ``RUN_RANGE`` and ``MB_BITS`` in that
order.

Event latency
~~~~~~~~~~~~~

When no other lane has a record pending, a macroblock's violation is offered
on the event port (``ev_valid`` rises with its first word) at most 8 cycles
after the cycle in which the lane decoded the codeword holding the
macroblock's last bit. On a word whose first codeword completes a
macroblock, sent to a lane that has decoded all earlier input, the first
word appears 8 cycles after the word is accepted. This includes an MPEG-2
slice whose last macroblock ends in a zero byte at the end of a word, before
the next start code has arrived, and an H.264 macroblock that ends in a zero
byte at the end of a word, before the next word has arrived.

Parsing rules
-------------

A lane parses what it needs to reach every coefficient, and checks only the
conditions listed in this section. Nothing else raises an event.

H.264
~~~~~

The lane parses NAL units of type 7 (SPS), 8 (PPS), 1 and 5 (slices). Types
2, 3 and 4 are unsupported. Every other type is skipped without an event. A
NAL unit with ``forbidden_zero_bit`` set gives ``SYNTAX_MARKER`` and is
skipped. An empty NAL unit (two start codes in a row) gives no event.

Supported syntax is the CAVLC syntax of the Baseline, Main and High profiles
(``profile_idc`` 66, 77 and 100), 4:2:0, 8 bits, in frame, field and MBAFF
pictures. Slice types 0 to 2 and 5 to 7 are parsed. Scaling lists, VUI
parameters after ``frame_cropping``, SEI and redundant slices are read only
as far as needed. The SPS is read up to and including the cropping fields.
The PPS is read to its end. A PPS with slice groups is read through
``slice_group_map_type`` and the fields of that map type, which have no
checks, and then on to its end like any other PPS, so a fault in a later
field is reported. Slices on such a PPS are unsupported (reason 2).

The PPS reads six scaling list flags, and with ``transform_8x8_mode_flag``
eight, or twelve when the SPS with the PPS's ``seq_parameter_set_id`` has
``chroma_format_idc`` 3. The SPS is taken as it stands in the lane when the
PPS arrives. An SPS that has not arrived since the enable, or that a fault
has made missing, counts as 4:2:0.

``more_rbsp_data()`` is false only when the rest of the NAL unit is
``rbsp_stop_one_bit`` followed by zeros. A NAL unit whose stop bit was read
as part of an element, or has none, continues, so its next element (for
example ``mb_skip_run`` after a macroblock of a P slice) gives
``SYNTAX_TRUNCATED``, or ``SYNTAX_RANGE`` 0x56 after the last macroblock of
the picture.

On a syntax fault (codes 0x01 to 0x05) inside a slice, the lane reports one
event and skips the rest of the NAL unit. The macroblock in which the fault
was found gives no macroblock record. On a fault inside an SPS or PPS, the
parameter set with that id becomes missing (if its id was read) and the rest
of the NAL unit is skipped.

After ``rst_n`` and at every enable of the lane, every parameter set of the
lane is unknown until it arrives. A slice whose PPS is unknown, or whose PPS
passes its own checks but refers to an unknown SPS, is skipped to the end of
its NAL unit without an event. Such a slice still counts for the picture
count when its ``first_mb_in_slice`` is 0. A slice on a parameter set that a
fault has made missing gives ``MISSING_PS``.

.. list-table:: H.264 checks
   :header-rows: 1

   * - Element
     - Id
     - Condition
     - Code
   * - ``forbidden_zero_bit``
     - ``0x01``
     - 1
     - MARKER
   * - ``seq_parameter_set_id`` (SPS)
     - ``0x11``
     - above 31
     - RANGE
   * - ``chroma_format_idc``
     - ``0x12``
     - above 3
     - RANGE
   * - ``bit_depth_luma_minus8``, ``bit_depth_chroma_minus8``
     - ``0x13``
     - above 6
     - RANGE
   * - ``log2_max_frame_num_minus4``
     - ``0x14``
     - above 12
     - RANGE
   * - ``pic_order_cnt_type``
     - ``0x15``
     - above 2
     - RANGE
   * - ``log2_max_pic_order_cnt_lsb_minus4``
     - ``0x16``
     - above 12
     - RANGE
   * - ``num_ref_frames_in_pic_order_cnt_cycle``
     - ``0x17``
     - above 255
     - RANGE
   * - ``max_num_ref_frames``
     - ``0x18``
     - above 16
     - RANGE
   * - ``delta_scale``
     - ``0x1B``
     - outside -128 to 127
     - RANGE
   * - ``pic_parameter_set_id`` (PPS)
     - ``0x20``
     - above 255
     - RANGE
   * - ``seq_parameter_set_id`` (PPS)
     - ``0x21``
     - above 31
     - RANGE
   * - ``num_slice_groups_minus1``
     - ``0x22``
     - above 7
     - RANGE
   * - ``num_ref_idx_l0_default_active_minus1``, ``..._l1_...``
     - ``0x23``
     - above 31
     - RANGE
   * - ``weighted_bipred_idc``
     - ``0x24``
     - 3
     - RANGE
   * - ``pic_init_qp_minus26``
     - ``0x25``
     - outside -26 to 25
     - RANGE
   * - ``pic_init_qs_minus26``
     - ``0x26``
     - outside -26 to 25
     - RANGE
   * - ``chroma_qp_index_offset``
     - ``0x27``
     - outside -12 to 12
     - RANGE
   * - ``second_chroma_qp_index_offset``
     - ``0x28``
     - outside -12 to 12
     - RANGE
   * - ``rbsp_trailing_bits`` (PPS)
     - ``0x2A``
     - not a one followed by zeros to the end of the NAL unit
     - MARKER
   * - ``first_mb_in_slice``
     - ``0x30``
     - times (1 + MbaffFrameFlag), not below PicSizeInMbs
     - RANGE
   * - ``slice_type``
     - ``0x31``
     - above 9
     - RANGE
   * - ``pic_parameter_set_id`` (slice)
     - ``0x32``
     - above 255
     - RANGE
   * - ``idr_pic_id``
     - ``0x34``
     - above 65535
     - RANGE
   * - ``num_ref_idx_l0_active_minus1``, ``..._l1_...``
     - ``0x35``
     - above 31 in a field, above 15 in a frame
     - RANGE
   * - ``modification_of_pic_nums_idc``
     - ``0x36``
     - above 3
     - RANGE
   * - ``luma_log2_weight_denom``
     - ``0x38``
     - above 7
     - RANGE
   * - ``chroma_log2_weight_denom``
     - ``0x39``
     - above 7
     - RANGE
   * - weights and offsets of ``pred_weight_table``
     - ``0x3A``
     - outside -128 to 127
     - RANGE
   * - ``memory_management_control_operation``
     - ``0x3B``
     - above 6
     - RANGE
   * - ``slice_qp_delta``
     - ``0x3C``
     - 26 + ``pic_init_qp_minus26`` + ``slice_qp_delta`` outside 0 to 51
     - RANGE
   * - ``disable_deblocking_filter_idc``
     - ``0x3D``
     - above 2
     - RANGE
   * - ``slice_alpha_c0_offset_div2``
     - ``0x3E``
     - outside -6 to 6
     - RANGE
   * - ``slice_beta_offset_div2``
     - ``0x3F``
     - outside -6 to 6
     - RANGE
   * - ``mb_skip_run``
     - ``0x48``
     - above PicSizeInMbs minus CurrMbAddr
     - RANGE
   * - ``mb_type``
     - ``0x49``
     - above 25 (I), 30 (P), 48 (B)
     - RANGE
   * - ``sub_mb_type``
     - ``0x4A``
     - above 3 (P), 12 (B)
     - RANGE
   * - ``ref_idx_l0``, ``ref_idx_l1``
     - ``0x4B``
     - above the active count minus one (twice the count, minus one, in a
       field macroblock of an MBAFF frame)
     - RANGE
   * - ``coded_block_pattern``
     - ``0x4D``
     - codeNum above 47
     - RANGE
   * - ``mb_qp_delta``
     - ``0x4E``
     - outside -26 to 25
     - RANGE
   * - ``intra_chroma_pred_mode``
     - ``0x4F``
     - above 3
     - RANGE
   * - ``pcm_alignment_zero_bit``
     - ``0x51``
     - 1
     - MARKER
   * - ``coeff_token``
     - ``0x52``
     - no codeword of the table matches
     - VLC
   * - ``coeff_token``
     - ``0x52``
     - TotalCoeff above maxNumCoeff
     - RANGE
   * - ``level_prefix``
     - ``0x53``
     - above 15 outside the High profile, above 17 in it
     - RANGE
   * - ``total_zeros``
     - ``0x54``
     - no codeword of the table matches (in a 4x4 block with TotalCoeff 1,
       nine zero bits)
     - VLC
   * - ``run_before``
     - ``0x55``
     - no codeword of the table matches
     - VLC
   * - slice data
     - ``0x56``
     - more data after the macroblock at PicSizeInMbs minus one
     - RANGE
   * - any element
     - its id
     - the NAL unit ends inside the element
     - TRUNCATED

An Exp-Golomb codeword with more than 31 leading zero bits gives
``SYNTAX_VLC`` for its element. The level limit of the High profile is a
limit of this design. A ``level_prefix`` of 18 or more gives magnitudes above
14,800, which 8-bit video from real encoders does not use, and a codeword of
more than 32 bits.

``SYNTAX_TRUNCATED`` carries the id of the element in which the NAL unit
ends, also when the input pauses inside the NAL unit or right behind it.
An element with a row in the checks table reports the id of that row,
and every other element that the lane reads reports the id in the table
below. Most of these elements have no id of their own and report the id of
an element next to them in the syntax, because the lane reads them in one
codeword with it or in the same parser state. The slice group fields after
``num_slice_groups_minus1`` report 0.

In slice data, a lane decodes the zeros at the end of an accepted word
before the next word shows whether they belong to the NAL unit (see *Event
latency*). When the next word shows them to be a start code prefix or
trailing zeros, and the lane had already read them as part of an element,
the NAL unit ends inside that element. ``SYNTAX_TRUNCATED`` then names that
element and its macroblock. If the element completed a macroblock, the
events of that macroblock have been sent by then, as for a macroblock that
ends in such a zero, and the macroblock counts in ``MB_COUNT``. The
truncation follows them with the same macroblock address. Any other fault
that the lane raised in slice data on the value of such zeros before the
next word arrived is reported as raised.

Outside slice data (NAL unit header, SPS, PPS, slice header) a lane takes
no outcome from such zeros: an element that needs them waits for the next
word. When that word shows them to be a start code prefix or trailing
zeros, the NAL unit ends inside the waiting element, which
``SYNTAX_TRUNCATED`` names; no range check, parameter-set lookup,
unsupported reason or trailing-bits check is judged on them.

.. list-table:: H.264 truncation ids of elements without a check
   :header-rows: 1

   * - Elements
     - Id
   * - NAL unit header
     - ``0x01``
   * - ``profile_idc``, the constraint flags, ``level_idc``
     - ``0x10``
   * - ``separate_colour_plane_flag``
     - ``0x12``
   * - ``qpprime_y_zero_transform_bypass_flag``,
       ``seq_scaling_matrix_present_flag``
     - ``0x13``
   * - ``seq_scaling_list_present_flag``, ``pic_scaling_list_present_flag``
     - ``0x1B``
   * - ``delta_pic_order_always_zero_flag``, ``offset_for_non_ref_pic``,
       ``offset_for_top_to_bottom_field``
     - ``0x15``
   * - ``offset_for_ref_frame``
     - ``0x17``
   * - ``gaps_in_frame_num_value_allowed_flag``
     - ``0x18``
   * - ``pic_width_in_mbs_minus1``
     - ``0x19``
   * - ``pic_height_in_map_units_minus1``, ``frame_mbs_only_flag``,
       ``mb_adaptive_frame_field_flag``, ``direct_8x8_inference_flag``,
       ``frame_cropping_flag``, the cropping offsets
     - ``0x1A``
   * - ``entropy_coding_mode_flag``,
       ``bottom_field_pic_order_in_frame_present_flag``
     - ``0x21``
   * - ``weighted_pred_flag``
     - ``0x24``
   * - ``deblocking_filter_control_present_flag``,
       ``constrained_intra_pred_flag``, ``redundant_pic_cnt_present_flag``,
       ``transform_8x8_mode_flag``, ``pic_scaling_matrix_present_flag``
     - ``0x27``
   * - ``frame_num``, ``field_pic_flag``, ``bottom_field_flag``
     - ``0x32``
   * - ``pic_order_cnt_lsb``, ``delta_pic_order_cnt_bottom``,
       ``delta_pic_order_cnt``, ``redundant_pic_cnt``,
       ``direct_spatial_mv_pred_flag``, ``num_ref_idx_active_override_flag``
     - ``0x34``
   * - ``ref_pic_list_modification_flag_l0``, ``..._l1``
     - ``0x35``
   * - ``abs_diff_pic_num_minus1``, ``long_term_pic_num``
     - ``0x36``
   * - ``luma_weight_l0_flag``, ``chroma_weight_l0_flag`` and their
       ``_l1`` forms
     - ``0x3A``
   * - ``no_output_of_prior_pics_flag``, ``long_term_reference_flag``,
       ``adaptive_ref_pic_marking_mode_flag``, the arguments of
       ``memory_management_control_operation``
     - ``0x3B``
   * - ``mb_field_decoding_flag``
     - ``0x48``
   * - ``transform_size_8x8_flag`` before ``mb_pred``, the intra prediction
       mode flags and ``rem_intra4x4_pred_mode``, ``rem_intra8x8_pred_mode``
     - ``0x49``
   * - ``mvd_l0``, ``mvd_l1``
     - ``0x4B``
   * - ``transform_size_8x8_flag`` after ``coded_block_pattern``
     - ``0x4D``
   * - ``pcm_sample_luma``, ``pcm_sample_chroma``
     - ``0x51``
   * - ``trailing_ones_sign_flag``, ``level_suffix``
     - ``0x53``

MPEG-2
~~~~~~

The lane parses the sequence header and its sequence extension, the picture
header, the picture coding extension, and slices. The group of pictures
header, user data, other extensions and the sequence end code are skipped
without an event. Supported syntax is the Main and Simple profiles, 4:2:0, up
to 1920 x 1088, frame and field pictures.

In MPEG-2 a segment runs up to the next start code prefix, so zero bytes
before a start code belong to the segment. A header can end in zero bytes,
and stuffing before a start code is read as part of the segment. A slice
(start code value 0x01 to 0xAF) also keeps the two zero bytes of the next
start code prefix, so the lane never holds back a zero byte of a slice while
it waits for the next word. A slice ends after a macroblock when the next 23
bits are zero, or when the rest of the segment is zero.

On a syntax fault the lane reports one event and skips to the next start
code. A slice start code after a fault in the previous slice is parsed
normally. A fault in a sequence header or sequence extension makes the
sequence header missing until the next good one.

.. list-table:: MPEG-2 checks
   :header-rows: 1

   * - Element
     - Id
     - Condition
     - Code
   * - ``horizontal_size_value``
     - ``0x80``
     - 0
     - RANGE
   * - ``vertical_size_value``
     - ``0x81``
     - 0
     - RANGE
   * - ``aspect_ratio_information``
     - ``0x82``
     - 0 or above 4
     - RANGE
   * - ``frame_rate_code``
     - ``0x83``
     - 0 or above 8
     - RANGE
   * - ``marker_bit`` (any)
     - ``0x84``
     - 0
     - MARKER
   * - ``picture_coding_type``
     - ``0x87``
     - 0 or above 3
     - RANGE
   * - ``f_code``
     - ``0x88``
     - 0 or 10 to 14, or 15 for a direction that the picture type uses
     - RANGE
   * - ``picture_structure``
     - ``0x89``
     - 0
     - RANGE
   * - ``quantiser_scale_code``
     - ``0x8A``
     - 0
     - RANGE
   * - ``macroblock_address_increment``
     - ``0x8B``
     - no codeword matches
     - VLC
   * - ``macroblock_address_increment``
     - ``0x8B``
     - the address passes the end of the picture
     - RANGE
   * - ``macroblock_type``
     - ``0x8C``
     - no codeword matches
     - VLC
   * - ``motion_code``
     - ``0x8D``
     - no codeword matches
     - VLC
   * - ``coded_block_pattern``
     - ``0x8E``
     - no codeword matches
     - VLC
   * - ``dct_dc_size_luma``, ``dct_dc_size_chrominance``
     - ``0x8F``
     - no codeword matches
     - VLC
   * - DCT coefficient
     - ``0x90``
     - no codeword matches
     - VLC
   * - escape level
     - ``0x91``
     - 0 or -2048
     - RANGE
   * - ``slice_vertical_position``
     - ``0x92``
     - above the picture's macroblock rows
     - RANGE
   * - slice end
     - ``0x94``
     - after the slice's first macroblock, the slice does not end and no
       ``macroblock_address_increment`` codeword matches
     - TRUNCATED
   * - ``dmvector``
     - ``0x95``
     - no codeword matches
     - VLC
   * - any element
     - its id
     - the start code segment ends inside the element
     - TRUNCATED

``SYNTAX_TRUNCATED`` carries the element's id where the table gives it one,
``0x85`` for ``profile_and_level_indication``, ``0x86`` for
``chroma_format``, ``0x93`` for the other fields of the sequence header,
``0x96`` for ``extension_start_code_identifier`` and the other fields of
extensions, and 0 for every other element. An extension segment that ends
inside its identifier counts as an extension of another kind, so a sequence
header before it still has no sequence extension. Because of the slice end
rule, a ``macroblock_address_increment`` with no matching codeword gives
its own event only at a slice's first macroblock.

A picture start code after a sequence header or sequence extension with a
fault gives ``MISSING_PS`` with detail 0, and a slice without a picture
coding extension for its picture gives detail 1. The lane then skips the
picture's slices, but still reads and checks its picture coding extension.
Pictures before the first sequence header after ``rst_n`` or after an enable
of the lane are skipped in the same way without an event, and their picture
start codes still count. A picture has its coding extension once the fields
from ``f_code`` to ``composite_display_flag`` of one of its picture coding
extensions have been read without a fault. A later fault in that extension,
or in a further extension of the picture, leaves it in force.

Unsupported streams
~~~~~~~~~~~~~~~~~~~

A stream feature outside the supported syntax gives one ``UNSUPPORTED``
event for each picture in which a slice uses it. The lane reports it at the
slice, skips that slice and every further slice of the picture, and parses
again from the next slice with ``first_mb_in_slice`` equal to 0 (H.264) or
the next picture start code (MPEG-2). Parameter sets are still read while
slices are skipped. When several reasons apply to one slice, the event gives
the first of CABAC, slice groups, chroma format, bit depth, profile and
picture size. The slice type is checked before the PPS, so an SP or SI slice
gives ``UNSUPPORTED`` 6 whatever its PPS. The PPS is judged before the SPS.
An unknown PPS skips the slice, a missing one gives ``MISSING_PS``, and its
own reasons (CABAC, slice groups) give ``UNSUPPORTED``. The SPS is then
judged in the same way. A parameter set whose id lies beyond the lane's
slice of the parameter-set store is reported once, when the parameter set
arrives, and slices that refer to it are skipped without an event.

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - Cause
   * - 1
     - CABAC
     - The slice's PPS has ``entropy_coding_mode_flag`` set.
   * - 2
     - slice groups
     - The slice's PPS has more than one slice group.
   * - 3
     - data partitioning
     - NAL unit types 2 to 4. Reported at the partition A NAL unit.
   * - 4
     - chroma format
     - H.264 ``chroma_format_idc`` or MPEG-2 ``chroma_format`` other than
       4:2:0.
   * - 5
     - bit depth
     - Bit depths above 8.
   * - 6
     - profile
     - H.264 ``profile_idc`` other than 66, 77 and 100, SP and SI slices,
       MPEG-2 profiles other than Main and Simple, MPEG-1 streams (a
       sequence header without a sequence extension, reported at the first
       slice of each picture).
   * - 7
     - id beyond the store
     - An SPS or PPS id beyond the lane's slice (``LANES`` = 5: SPS ids
       above 15, PPS ids above 63. ``LANES`` of 3 or 4: PPS ids above 127).
   * - 8
     - picture size
     - Wider than 120 macroblocks or taller than 68 macroblock rows in a
       frame.

Legality checks
---------------

The lane sends the shared legality unit a record for each coded macroblock,
for each slice whose header was read without a fault, and for each syntax
fault. Skipped macroblocks give no record.

``COEF_RANGE`` is reported for a macroblock whose largest level magnitude is
above the lane's ``LEVEL_LIMIT``. The levels are every H.264 coefficient
level, and every MPEG-2 coefficient but the intra DC differential.

``RUN_RANGE`` is reported once for a macroblock in which some block has
``total_zeros`` above maxNumCoeff minus TotalCoeff, a ``run_before`` above
zerosLeft (H.264), or a run that carries the coefficient index past 63
(MPEG-2). The lane goes on parsing the block.

``MB_BITS`` is reported for a macroblock of more bits than the lane's
``MB_BITS_LIMIT``. The bits are those of ``macroblock_layer()`` in H.264,
from the first bit of ``mb_type`` to the last bit of the macroblock (the
``mb_skip_run`` and ``mb_field_decoding_flag`` before it do not count), and
in MPEG-2 those of ``macroblock()`` from the first bit of the address
increment, escapes included, to the end of the last block.

``MB_ADDRESS`` is reported for a slice, other than the first of a picture,
whose first macroblock address is not above the address of the last coded
macroblock of the same picture. Order tracking then starts again from that
slice. A new picture starts at an H.264 slice with ``first_mb_in_slice``
equal to 0, and at the first slice after an MPEG-2 picture start code.
A syntax event without a macroblock address (8191, from a fault in a
parameter set, in a slice header or at the end of the slice data) also
starts the tracking again, so the slice after it is not checked.

Buffer model
------------

Each lane has a leaky-bucket model of the decoder's coded picture buffer
(VBV in MPEG-2). The lane's time is the system time base plus the lane's
``TIME_OFFSET``, modulo 2^33. An access unit is due when the lane's time
minus its DTS, modulo 2^33, is below 2^32.

* Every accepted stream word from the first access unit on adds its bits to
  the fullness and to the current access unit. Words before the first access
  unit are not counted. A word with ``es_dts_valid`` starts a new access unit,
  whose index is one more than the previous (the first after the lane is
  enabled is 1). The index counts modulo 2^18.
* When an access unit is due and a later one has started, its bits leave
  the bucket. Access units leave in the order in which they started, so one
  whose DTS is earlier than that of an access unit before it leaves right
  after that one. When an access unit is due and no later one has started,
  the lane reports ``BUFFER_UNDERFLOW`` and the access unit leaves as soon as
  the next one starts.
* When the fullness passes the lane's ``BUFFER_SIZE``, the lane reports
  ``BUFFER_OVERFLOW`` once, and again only after the fullness has returned to
  ``BUFFER_SIZE`` or below.
* A new access unit whose DTS is not later than the previous one's (their
  difference modulo 2^33 is 0 or at least 2^32) gives ``DTS_ORDER``.

An access unit that falls due at a step of the time base leaves the bucket,
or is reported as underflowed when no later one has started, within
9 ``LANES`` + 14 ``clk`` cycles (41 at three lanes) of the ``stc_clk`` edge
at which the base steps. Each further access unit due at the same step takes
one more service of 9 ``LANES`` cycles, and so does a start of the lane that
the model takes during the service. A word or start within that time may be
judged against the time before the step.

Model limits
~~~~~~~~~~~~

The model holds 65 pending access units for ``LANES`` of 3 or 4, and 33 for
5, counting the one that is starting. One place is for a due access unit
that has not yet left, so a stream stays within this when no more than 64
(32) access units have started and are not yet due. For a steady rate of
*R* access units a second and a delay of at most *D* seconds from an
access unit's first byte to its DTS, that is ceil(*D* x *R*), so 64 covers
1 s at 60 access units a second and 2.5 s at 25. The model also needs each
DTS to be at most 8191 ticks later than the largest DTS since the model last
started or restarted, and each access unit to be at most 524,287 bytes. The
second limit holds for every stream that does not overflow a ``BUFFER_SIZE``
of 4,194,303 bits or less.
A stream within these limits never gives ``BUFFER_RANGE``.

A start that breaks one of the limits restarts the model and gives
``BUFFER_RANGE`` with its index, after the start's own ``DTS_ORDER`` and
``BUFFER_UNDERFLOW``. These are the cases:

* a start that finds 65 access units pending (33 for ``LANES`` of 5),
* a DTS more than 8191 ticks after that largest DTS,
* an access unit before the start of more than 524,287 bytes,
* the first start of the lane that the model takes after a folded start
  (see below).

After the restart the start is the only pending access unit, and the
fullness counts from its first word. The access units before it are
forgotten, so until their DTS have passed the fullness is lower than the
true one. An overflow can then be missed, but no event is given that the
stream does not cause. The DTS order and the index run on. When the only
pending access unit had already been reported as underflowed, the restart
forgets nothing and no ``BUFFER_RANGE`` is given.

Every start counts, however close it follows the previous one. Each lane
holds two starts that wait for the bucket store, and one more is being
stored, while the store takes one start every second cycle from the lanes
in turn. Starts are therefore never lost when each lane's starts are at
least 2 ``LANES`` cycles apart (6 at three lanes), and two starts in
consecutive cycles on every lane at once are also taken. A start that finds
both places of its lane taken is a limit of the block. It is counted in the
index but gives no event, and its bits join the access unit before it. The
next start of the lane that the model takes restarts the model, with its own
index. Five starts of one DTS in consecutive cycles, while no
other lane has a start waiting, give ``DTS_ORDER`` 2, 3 and 5 and
``BUFFER_RANGE`` 5.

Time-base restart
~~~~~~~~~~~~~~~~~

The time base comes from the ``stc_clk`` domain, where it counts at 90 kHz
(once every 300 cycles of ``stc_clk``). It is never loaded. After
``stc_rst_n`` the base restarts at 0, and with the first new value the core
reports ``TIME_BASE`` for each enabled lane, empties each enabled lane's
model and suspends it, because its ``TIME_OFFSET`` belongs to the old base.

While a lane is suspended it counts access units in the index and checks
each one's DTS against the previous one's for ``DTS_ORDER``, across the
restart too. It counts no bytes, holds no access unit and reports no
underflow or overflow.

The write of the lane's ``TIME_OFFSET_LOW`` ends the suspension. You must
write ``TIME_OFFSET_HIGH`` first, because the write of ``TIME_OFFSET_LOW``
alone resumes the model, at the edge at which the write takes effect. The
model then starts empty at the first access unit that starts after that
edge, and its bytes are the first to count. A write of
``TIME_OFFSET_LOW`` while the lane is not suspended only changes the
offset. A lane that was disabled at the restart is not suspended when it
is enabled later, so you set its offset before you enable it.

Event queue
-----------

Events wait in a queue of 256 events in SRAM, with an eight-event input
buffer in front of it and a read-ahead and the output register behind it.
The queue holds 267 events in all, counting the event whose first word is at
the port. When ``ev_ready`` falls while an event's second word is at the
port, the queue holds 266 events besides that word. Each event takes two
SRAM words, so the SRAM takes at most one event every second cycle. When
events are found faster, the input buffer fills, and the legality checks and
the buffer models then wait for a free place. Records wait meanwhile in the
lanes' record FIFOs, which stall their lanes when they fill, so no event is
lost while the queue has room. With the queue empty and ``ev_ready`` high,
fifteen events in fifteen cycles are taken without a wait, and a sixteenth
in the next cycle waits.

An event is dropped and counted only when the whole queue is full. A stalled
event port therefore holds up the lanes only until the queue has filled, and
the lanes then run on while their events are dropped. New events always take
the free places first, so under overload the queue keeps carrying real
events while the count grows. In the first cycle in which the input buffer
has room and no new event arrives, one ``EVENTS_LOST`` event with the count
is queued, and the count starts again from 0. Every event that is dropped is
therefore counted in a later ``EVENTS_LOST`` event, which can follow real
events that arrived after the loss. Real events keep their order.

Register ring
-------------

The ring carries packets of seven bytes, one byte per ``ring_clk`` cycle
with ``ring_in_valid`` high. A packet's bytes are consecutive. You must leave
at least one idle cycle between packets. A packet that ends early is
discarded.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - ``response``: 0 in a request, 1 in a response
   * - 0
     - 6
     - ``write``: 1 for a write, 0 for a read, and in a response the
       request's value
   * - 0
     - 5
     - ``not_ready``: in a response, the core was in reset
   * - 0
     - 4
     - ``bad_address``: in a response, no register at the address
   * - 0
     - 3:0
     - ``hop``: the number of nodes the request still passes
   * - 1, 2
     -
     - register address, most significant byte first
   * - 3 to 6
     -
     - data, most significant byte first

A node forwards each byte with one cycle of delay. It forwards a response
unchanged, and a request whose ``hop`` is not 0 with ``hop`` decreased by
one. It takes a request whose ``hop`` is 0, forwards nothing for it, performs
the access in the core and then sends its own response, whose ``hop`` is 0,
whose address is the request's, and whose data is the read data (for a read)
or the written data (for a write). A write to a read-only register, and any
access to an unused address, changes nothing and sets ``bad_address``. A read
of an unused address returns 0.

The ring has no back-pressure. You may send a new request only after the
response to the previous one has come back. The response leaves within 40
``ring_clk`` cycles of the request's last byte. While the core is in reset
the node answers at once with ``not_ready`` set, and nothing is written.

Registers
---------

Registers are 32 bits wide and live in the core domain. Bits that a register
does not define read as 0. A write takes effect in the core at one clock
edge. A lane sees the new value from then on, whatever data it is parsing.

.. list-table:: Block registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x564C44nn``
     - 31:8 the characters "VLD", 7:4 ``LANES``, 3:0 revision 1
   * - ``0x0001``
     - ``LANE_ENABLE``
     - RW
     - 0
     - bit ``n`` enables lane ``n``
   * - ``0x0002``
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - 8:0 events waiting in the SRAM queue

.. list-table:: Lane registers, at ``0x0010`` + 16 ``n`` for lane ``n``
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``LANE_CONFIG``
     - RW
     - 0
     - 0 ``mpeg2``: the lane parses MPEG-2 video, else H.264
   * - 1
     - ``TIME_OFFSET_LOW``
     - RW
     - 0
     - bits 31:0 of the 33-bit time offset. A write ends a suspension of
       the buffer model (write ``TIME_OFFSET_HIGH`` first)
   * - 2
     - ``TIME_OFFSET_HIGH``
     - RW
     - 0
     - 0 bit 32 of the time offset
   * - 3
     - ``BUFFER_SIZE``
     - RW
     - ``0xFFFFFFFF``
     - bucket size in bits
   * - 4
     - ``MB_BITS_LIMIT``
     - RW
     - 3200
     - 15:0 largest legal macroblock size in bits
   * - 5
     - ``LEVEL_LIMIT``
     - RW
     - 2047
     - 16:0 largest legal level magnitude
   * - 6
     - ``MB_COUNT``
     - RO
     - 0
     - coded macroblock records checked since the lane was enabled
   * - 7
     - ``PICTURE_COUNT``
     - RO
     - 0
     - 19:0 the lane's picture count

The reset value of ``MB_BITS_LIMIT`` is the H.264 limit for 4:2:0 8-bit
video (128 plus RawMbBits of 3072, ITU-T H.264, A.3.1). Disabling a lane
clears its parser, its picture count, ``MB_COUNT`` and its buffer model, but
not its configuration registers. Its records that have not yet reached the
legality checks are discarded, and a record whose events are being reported
gives no further event. Of the events that a disabled lane has already
passed to the event queue, none is withdrawn. Which of the lane's events
from before the disable still come therefore depends on the edge at which
the write takes effect, which the ports do not show. Those that come are the
first of its parser and legality events in stream order and the first of
its buffer-model events in the order found, without a gap or a repeat.

Enabling a lane starts a sweep that writes an unknown mark into every word
of the lane's slices of ``ps_seq`` and ``ps_pic``, one word a cycle into
both stores at once. It takes 128 cycles (64 at ``LANES`` = 5), plus one
cycle for each write that another lane's parameter set wins in the
round-robin. Meanwhile the lane takes words and parses up to its first
parameter-set write or slice header, which waits for the sweep to end. The
front end then fills, and ``es_ready`` goes low as for any stall. No
register shows the sweep, and ring accesses are served as usual.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain. A reset counts as
released when the synchronized release reaches the domain's flops, two cycles
of that domain's clock after the pin rises. With ``test_mode`` high the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What you see
   * - ``rst_n``
     - lanes, legality, buffer models, event queue, configuration registers
     - ``es_ready`` and ``ev_valid`` are low until the release. Every lane
       then comes up disabled, and its parameter sets are unknown from its
       next enable on, whatever the stores hold. Ring accesses during the
       reset are answered with ``not_ready``. The time base runs on, and a
       lane enabled after the release adds its ``TIME_OFFSET`` to the
       running base from its enable on.
   * - ``ring_rst_n``
     - ring node
     - ``ring_out_valid`` is low. The configuration is kept and the lanes
       run on. An access that the core has already seen completes with its
       data. Any other open access is never performed.
   * - ``stc_rst_n``
     - time base to zero
     - One ``TIME_BASE`` event for each enabled lane. The buffer models of
       the enabled lanes are empty and suspended until you write their
       ``TIME_OFFSET_LOW``.

``es_ready`` and ``ev_ready`` handshakes are honoured from the first cycle
after the release. Because the ring has no back-pressure, you must leave
three idle ``ring_clk`` cycles after releasing ``ring_rst_n``. A byte that
arrives earlier is dropped.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting requests
     - Outcome
   * - ``nbr[n]`` neighbour row
     - write of a macroblock's entry and read of an above entry in one
       cycle
     - They never meet on one address. A fetch of the word being written
       takes the data from the write register, and a fetch of a word whose
       zero write is pending waits for that write (chapter *Coefficient VLC
       decoder*, section *Same-address outcome*).
   * - ``ps_seq``, ``ps_pic``
     - two lanes request the write port, or the read port, in one cycle
     - round-robin over the lanes, one grant a cycle for each port
   * - ``ps_seq``, ``ps_pic``
     - the sweep of a lane that has just been enabled and a write of
       another lane
     - the sweep takes the enabled lane's turns of the round-robin, so the
       other lane waits as for any write, and its own words are untouched
   * - ``ps_seq``, ``ps_pic``
     - a write and a read of one address in one cycle
     - cannot happen, because each lane has its own slice and never reads
       while its own write is pending
   * - ``evq``
     - enqueue and dequeue of one slot in one cycle
     - cannot happen, because an event that finds the queue empty goes to
       the bypass register
   * - ``bucket``
     - write of a new access unit and read of a pending one in one cycle
     - cannot happen, because an entry is written once, at the free
       position after the tail of a ring that is not full, and read only
       while it is pending
   * - record arbiter
     - several lanes with a record
     - round-robin, one record a cycle
   * - record arbiter
     - a lane is disabled while the checks report the events of its record
     - the record is dropped with one empty cycle, and the next record of
       another lane is checked in full
   * - record FIFO of a lane
     - full
     - the lane stalls, and no record is lost
   * - event queue
     - input buffer full while the queue has room
     - the legality checks and the buffer models wait, and no event is lost
   * - event queue
     - full
     - the event is dropped and counted
   * - event queue inputs
     - an event from the legality unit and one from the buffer models in
       one cycle
     - The legality event is queued first. With a single free place only
       the legality event is taken, unless the buffer-model event was
       refused in the cycle before.
   * - registers
     - a ring write and a lane's use of the same register in one cycle
     - The lane uses the old value up to the edge at which the write takes
       effect and the new value from that edge on. Which word or codeword
       that edge meets is not visible at the ports, so the order is free.
   * - status registers
     - a ring read of ``QUEUE_LEVEL``, ``MB_COUNT`` or ``PICTURE_COUNT``
       and a change of that count in one cycle
     - The read returns the value held before that edge. The change is
       kept and shows in the next read.
   * - ring node
     - a request for this node while its own access is open (from the
       request's last byte to the response's last byte)
     - The request is neither performed nor forwarded, and no response is
       sent for it.
   * - ring node
     - a byte from the previous node while this node sends its own response
     - The byte is not forwarded. A packet that is being forwarded when
       the response starts loses its remaining bytes, and the response
       follows its head with no idle cycle, so the next node sees neither
       packet intact. Neither case arises while you keep one request
       outstanding on the ring.
   * - buffer model of a lane
     - the time-base restart and a write of the lane's ``TIME_OFFSET_LOW``
       at one edge
     - The restart wins. The new offset is stored, but the lane stays
       suspended until its ``TIME_OFFSET_LOW`` is written again, so you
       write it after the ``TIME_BASE`` event has arrived.
   * - buffer model of a lane
     - the time-base restart and a stream word of the lane that reaches
       the model at the same edge
     - The word is not counted. An access unit that starts in it is lost
       to the model, so it takes no index and is not checked for DTS
       order. This is the only case in which a start is not counted.
   * - buffer model of a lane
     - the write of ``TIME_OFFSET_LOW`` that ends a suspension and the start
       of an access unit at one edge
     - The access unit counts as started while suspended. It takes its
       index and is checked for DTS order only, and the model starts with
       the next access unit.
   * - buffer model output
     - several events of one lane waiting together
     - They leave in the order ``TIME_BASE``, ``DTS_ORDER``,
       ``BUFFER_UNDERFLOW``, ``BUFFER_OVERFLOW``, ``BUFFER_RANGE``.
   * - event queue
     - a new event in the cycle in which the port takes a word from a full
       queue
     - The event is dropped and counted. The place that the port frees
       counts from the next cycle.
