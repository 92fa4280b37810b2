MPEG-2 syntax parser
====================

``mpeg2_syntax`` parses the MPEG-2 video of a lane whose ``LANE_CONFIG``
selects MPEG-2. It reads every codeword outside the blocks from the bit
window, calls ``coef_vld`` for each coded block, keeps the sequence
parameters in the lane's slice of ``ps_seq`` and sends the lane's slice,
macroblock and fault records. The tables that it decodes are those of
ISO/IEC 13818-2, Annex B (B.1 to B.4, B.9, B.10 and B.11). While the lane
parses H.264, ``active`` is low and the module holds its reset state with all
outputs at zero.

State machine
-------------

The parser has one state for each kind of codeword. A state decodes one
codeword a cycle. Several fixed-length fields that always appear together are
read as one codeword of up to 32 bits. The table lists the states by syntax
structure, with the bits that one codeword takes.

.. list-table::
   :header-rows: 1

   * - Structure
     - State
     - Bits
     - Contents
   * - any segment
     - ``S_START``
     - 8 or 12
     - start code value, and ``extension_start_code_identifier`` after
       ``B5``
   * - ``sequence_header``
     - ``S_SEQ_SIZE``
     - 32
     - sizes, ``aspect_ratio_information``, ``frame_rate_code``
   * -
     - ``S_SEQ_RATE``
     - 30
     - ``bit_rate_value`` to ``constrained_parameters_flag``
   * -
     - ``S_SEQ_LOAD``, ``S_SEQ_MATRIX``
     - 1, 32
     - each load flag, then 16 codewords of each quantiser matrix
   * - ``sequence_extension``
     - ``S_SEQ_EXT_PROFILE``, ``S_SEQ_EXT_VBV``
     - 28, 16
     - ``profile_and_level_indication`` to ``marker_bit``, then the rest
   * - ``picture_header``
     - ``S_PIC_READ``
     - 0
     - waits for the sequence word
   * -
     - ``S_PIC_TYPE``
     - 29
     - ``temporal_reference``, ``picture_coding_type``, ``vbv_delay``
   * -
     - ``S_PIC_FCODE``, ``S_PIC_EXTRA``
     - 4 or 8, 1 or 9
     - the full-pel and f_code fields of P and B pictures, each
       ``extra_bit_picture``
   * - ``picture_coding_extension``
     - ``S_PIC_EXT_FLAGS``, ``S_PIC_EXT_COMPOSITE``
     - 30, 20
     - ``f_code`` to ``composite_display_flag``, then the composite fields
   * - ``slice``
     - ``S_SLICE_CHECK``
     - 0
     - slice checks and the slice's first address
   * -
     - ``S_SLICE_QUANT``, ``S_SLICE_EXTRA``
     - 6 or 14, 1 or 9
     - ``quantiser_scale_code`` with the intra slice fields, each
       ``extra_bit_slice``
   * - ``macroblock``
     - ``S_MB_ADDR``
     - 1 to 11
     - each ``macroblock_escape``, then ``macroblock_address_increment``
   * -
     - ``S_MB_TYPE``, ``S_MB_MODES``, ``S_MB_QUANT``
     - 1 to 6, 1 to 3, 5
     - ``macroblock_type``, the motion type with ``dct_type``,
       ``quantiser_scale_code``
   * -
     - ``S_MV_SELECT``, ``S_MV_CODE``, ``S_MV_RESIDUAL``, ``S_MV_DMV``
     - 1, 1 to 11, ``f_code`` - 1, 1 or 2
     - ``motion_vertical_field_select``, ``motion_code``,
       ``motion_residual``, ``dmvector``
   * -
     - ``S_MB_MARKER``, ``S_MB_CBP``
     - 1, 3 to 9
     - the marker after concealment vectors, ``coded_block_pattern``
   * -
     - ``S_BLOCK``
     - 0
     - ``coef_vld`` owns the window
   * - any
     - ``S_FAULT``
     - 0
     - sends the fault record and skips the segment

Group of pictures headers, user data, the sequence end code and extensions
other than the sequence and picture coding extensions are skipped whole with
``skip_segment``. The parser also skips the rest of a segment when it has read
the fields that it needs.

The parser needs the zero bytes in front of the next start code as part of the
segment, as the reference model has them. Almost every ``sequence_extension``
ends in a zero byte (``low_delay``, ``frame_rate_extension_n`` and
``frame_rate_extension_d`` all zero), and so does the picture coding extension
of most interlaced pictures. Without that byte the extension is truncated. A
slice also carries the two zero bytes of the next start code prefix, which
the front end passes on at once, so a slice's window ends in at least 16 zero
bits, and the slice end rule reads them as stuffing.

The motion vectors of a macroblock run through ``S_MV_SELECT`` to
``S_MV_DMV`` once for each vector, first the forward and then the backward
direction. The motion type gives the count of vectors, whether
``motion_vertical_field_select`` is present and whether ``dmvector`` follows
each component (ISO/IEC 13818-2, Tables 6-17 and 6-18). The reserved motion
type 0 is parsed as frame-based prediction in a frame picture and as
field-based prediction in a field picture. An intra macroblock with
concealment vectors has one forward vector, with a field select in a field
picture.

The blocks follow in order 0 to 5. An intra macroblock calls all six with
``BLK_M2_INTRA``, any other macroblock calls the blocks that
``coded_block_pattern`` names with ``BLK_M2_NON_INTRA``. ``blk_start`` rises in
the cycle after the codeword before the first block and in the cycle after
each ``blk_done``. ``m2_intra_vlc_format`` follows the picture coding
extension. The codeword ``0000 0000 1`` of Table B.9 (pattern 0) is accepted
and calls no block.

Codeword loop
-------------

Each state gives the codeword's length, and each table gives, beside its
length, whether the codeword fits in the window. For a bit pattern that starts
no codeword, the table gives the length at which this is known (8 for
``0000 0000`` of Table B.1, for example), so the parser reports
``SYNTAX_VLC`` only on bits that are in the window, and ``SYNTAX_TRUNCATED``
when the segment ends in a prefix of a codeword. The fit is read from a
thermometer of ``win_bits`` that is formed from the window's registers, so no
comparator follows the table. ``take_len`` is the length when the codeword
fits, matches and the parser is not stalled. It is gated in a module of its
own (``mpeg2_length_gate``) from the stall and fit conditions, because their
product (``consume``) loads every register enable of the parser and would put
its buffer tree on the way to the window's advance. The next state is
decoded beside the length. Range checks, counters and record fields are never
on the way to ``take_len``. The motion residual is a codeword of its own, so that no adder
follows the ``motion_code`` table.

The parser decodes nothing while ``rec_ready`` is low. A record that arrives
with ``blk_done`` while ``rec_ready`` is low is kept in a hold register of 57
bits, and the parser stalls until the record FIFO takes it. No other record
can arrive in that time, because the parser itself is stalled. The hold
register's fields load the record of the cycle in every cycle in which no
record is held, and only its valid flag waits for ``blk_done``, because the
fields are read only while that flag is set. Every record flag is low while the
module is inactive. The module gives its records other than a block's
(``rec_early``), the block state while active (``rec_block_armed``) and
whether no block is pending (``rec_block_last``), and the parser shell
completes the block's record from ``blk_done`` and ``blk_fault``.

A segment ends for the parser when the window shows ``win_end`` with no bits
left, or when it already shows the first bit of the next segment
(``win_first`` outside ``S_START``). The front end shows a spent segment for
one cycle only, and a stalled parser can miss that cycle. The thermometer is
empty from then on. The field in which a cut header codeword ends, and
whether a complete field before it fails its check, are read from the same
thermometer, so the bits of the next segment never choose the fault. An empty
picture start code followed at once by the next picture gives
``SYNTAX_TRUNCATED`` with element 0.

Sequence word
-------------

The parser keeps one word in its slice of ``ps_seq``, at word address 2.
No SPS uses that address, because an SPS takes words ``4 * id`` and
``4 * id + 1``, so the H.264 parser and the MPEG-2 parser of a lane never
write each other's words. The store's sweep at each lane enable writes the
unknown mark (bit 30 set, every other bit clear) there, as into every other
word. A clear writes nothing and drops a pending write. A switch of
``LANE_CONFIG`` to H.264 and back therefore leaves the stored sequence in
place, while a disable is followed by the sweep at the next enable. The
write request is the pending flag while the module is active, and leaves out
the lane clear, because the store ignores the requests of a disabled lane,
and a clear happens only in the cycle after a disable. The parser writes the
word at the end of each good sequence header, after the first 28 bits of a sequence extension that
follows a good header, and as zero on any fault in either. A sequence extension
is always parsed and checked. A write request is held until its grant, and a
newer word replaces a pending one. At each picture start code the parser reads
the word back, waiting until its own write has been granted. The data arrive
two cycles after the read grant.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 6:0
     - ``mb_width``
     - (``horizontal_size`` + 15) / 16
   * - 13:7
     - ``mb_height``
     - macroblock rows of a frame: (``vertical_size`` + 15) / 16 when
       ``progressive_sequence`` is 1, else 2 ((``vertical_size`` + 31) / 32)
   * - 14
     - ``progressive``
     - ``progressive_sequence``
   * - 15
     - ``valid``
     - a good sequence header was parsed, with no fault in its extension
   * - 19:16
     - ``reason``
     - the unsupported reason, or 0
   * - 31:20
     -
     - 0

A sequence header alone stores reason 6 (profile), which its sequence
extension replaces. An MPEG-1 stream has no extension and keeps reason 6. The
extension stores reason 4 for a ``chroma_format`` other than 4:2:0, reason 6
for a profile other than Main (4) and Simple (5) or with the escape bit set,
and reason 8 for a width above 120 macroblocks, a height above 68 rows or a
non-zero size extension, in that order.

A picture whose word carries the unknown mark skips its slices without an
event. A picture whose word is otherwise not valid gives ``MISSING_PS`` with
detail 0. A slice
of a picture that has an unsupported reason gives ``UNSUPPORTED`` with the
reason, a slice of a picture without a good picture coding extension gives
``MISSING_PS`` with detail 1, and both skip the picture's further slices
without an event. A picture has a good picture coding extension once
``S_PIC_EXT_FLAGS`` has taken the codeword of one of its extensions (``f_code``
to ``composite_display_flag``) without a fault. A later fault in the composite
fields, or in a further extension of the picture, does not take it away. A
fault in the picture header skips the picture's slices without a further
event, and a picture coding extension after it is checked as if no picture
type used any ``f_code``.
Slices before the first picture start code after a clear are skipped without
an event.

Macroblock address
------------------

The address is the row times ``mb_width`` plus the column. In a field picture
the rows are those of the field, ``mb_height`` / 2. A sequential multiplier
forms the picture size (rows times ``mb_width``) after each picture coding
extension and the row start ((``slice_vertical_position`` - 1) times
``mb_width``) in ``S_SLICE_CHECK``. It takes one cycle for each bit of the
row number up to its highest set bit, plus two, so a slice waits at most nine
cycles, and a few more when it follows its picture coding extension directly.

.. list-table::
   :header-rows: 1

   * - Macroblock
     - Address
   * - first of a slice
     - row start + 33 e + ``macroblock_address_increment`` - 1
   * - any other
     - previous address + 33 e + ``macroblock_address_increment``

Here e is the number of ``macroblock_escape`` codewords. Between two
macroblocks of a slice the increment minus one are skipped macroblocks, which
give no record and no signal to ``coef_vld``. The address is checked against
the picture size in the cycle after the increment, in ``S_MB_TYPE``, from
registers. ``mb_start`` and ``mb_addr`` are valid in that cycle too.

Bits per macroblock
-------------------

A macroblock's bits run from the first bit of its first
``macroblock_escape``, or of its ``macroblock_address_increment``, to the last
bit of its last block. Every bit that the lane consumes in between counts,
``coef_vld``'s included. The counter adds only registers (the count up to the
cycle before last plus the last cycle's length). A record carries the count
before the current cycle's codeword, and ``rec_take`` gives the current
cycle's length (``coef_take_len`` in a block and ``take_len`` otherwise). The
record FIFO adds the two one cycle later, so the length meets no adder on its
way to the record. A record kept in the hold register keeps its length beside
it. The sum saturates at 65535.

Slice end
---------

The slice ends at a macroblock boundary after its first macroblock (in
``S_MB_ADDR`` with no escape pending) when the next 23 bits are zero
(ISO/IEC 13818-2, 6.2.4), when fewer bits are left and all are zero, or when
the window already shows the next segment. Bits after 23 zeros are not read.
Any other fault of the address increment after the first macroblock, a
missing codeword or a segment that ends inside it, escapes included, is
reported as ``SYNTAX_TRUNCATED`` with element 0x94 (slice end). The first
macroblock of a slice has no slice end test, so a slice without macroblocks
gives ``SYNTAX_TRUNCATED`` or ``SYNTAX_VLC`` with element 0x8B and no slice
record.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Cycle
     - ``mb_addr``
   * - ``REC_SLICE``
     - ``S_MB_TYPE`` of the slice's first macroblock, once its address has
       passed the range check. ``new_picture`` is set on the first slice
       record after a picture start code.
     - the first macroblock
   * - ``REC_MB``
     - the macroblock's last codeword, the parser's own or the one that
       ``coef_vld`` decodes with ``blk_done``, together with ``mb_end``
     - the macroblock
   * - ``REC_FAULT``
     - the cycle after the parser's own faulty codeword (``S_FAULT``), or the
       ``blk_done`` of a block fault
     - the macroblock once its address increment is decoded, else 8191

``pic_count`` is incremented as the picture start code is decoded, so every
record of a picture carries its count. ``max_level`` and ``run_fault`` come
from ``coef_vld``. A macroblock with a fault gives no macroblock record.

Fault elements
--------------

The parser raises exactly the conditions of the MPEG-2 checks table of the
interface specification, with the element identifiers that the reference
model reports. When a segment ends inside a codeword of several fields, the
fault is that of the first field in stream order that either fails its check
or is incomplete. An incomplete field reports its own identifier, and a field
without an identifier reports 0.

.. list-table::
   :header-rows: 1

   * - Fields
     - Element
   * - sizes, ``aspect_ratio_information``, ``frame_rate_code``, marker bits,
       ``profile_and_level_indication``, ``chroma_format``,
       ``picture_coding_type``, ``f_code``, ``picture_structure``,
       ``quantiser_scale_code``
     - their own
   * - other sequence header fields, quantiser matrices
     - 0x93
   * - the extension identifier and other fields of both extensions
     - 0x96
   * - ``temporal_reference``, ``vbv_delay``, the full-pel and f_code fields of
       the picture header, ``extra_bit_picture`` and its bytes, the intra slice
       fields and ``extra_bit_slice``, the motion type, ``dct_type``,
       ``motion_vertical_field_select``, ``motion_residual``
     - 0

The ``f_code`` values 15 that a picture type uses are those of the forward
direction in P and B pictures and of the backward direction in B pictures.
Every bit pattern starts a codeword of Table B.11, so the ``dmvector`` check
cannot fire.

Verification
------------

The unit bench ``tb/unit/mpeg2_syntax`` drives the parser from a behavioural
window that presents hand-built segments, a stand-in for ``coef_vld`` that
consumes a listed number of bits for each block, and a one-word model of the
store with random grants. You run it with ``tb/unit/mpeg2_syntax/run.sh
[seed]``. It runs every case four times, plain, with the window filled at a
random rate, with random ``rec_ready`` and with both, and prints one line for
each case. The window shows a spent segment for one cycle or more, as the
front end does.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - sequence header and extension
     - both quantiser matrices, user data, group of pictures, sequence end
   * - I frame picture
     - ``dct_type``, quant, intra slices with extra bytes, slices inside a row
   * - P frame picture
     - skips, an escape, frame and field vectors, every P macroblock type
   * - B field picture
     - field and 16x8 vectors in both directions, every B macroblock type,
       the field's last macroblock
   * - dual prime
     - frame and field pictures
   * - concealment vectors
     - frame and field pictures
   * - table sweeps
     - all 64 patterns, every increment with escapes, every motion code with
       every residual size
   * - checks
     - one case for each row of the checks table except ``dmvector``,
       truncation inside grouped fields, missing and unsupported streams,
       23 zero bits before the segment end, recovery after faults
   * - empty headers
     - a sequence header that ends after its start code, one that ends after
       ``frame_rate_code`` and three empty picture start codes, each followed
       at once by a segment whose first bits would fail the cut field's check
   * - inactive
     - every output stays low while ``active`` is low
   * - clear in mid-stream
     - a clear inside a block, then a picture before the new stream's
       sequence header (no event), then the new stream
   * - held ends
     - slices that end inside a row, inside an escape and after zero
       stuffing, a field picture's last slice before a sequence end code, a
       frame's last slice before the next picture, a slice that 23 zero
       bits end early, and a slice whose last macroblock ends in the first
       bit of a stuffing byte

In the held-end cases the window keeps back the last word of each segment
(one to four bytes) for 60 cycles and then its end for 60 more, as the front
end does at 50 Mbit/s while the next start code is on its way. Only cycles
with ``rec_ready`` high count, because the parser decodes nothing while it is
low. A skipped
segment leaves the window empty until its end. The escape case places the
kept-back word four bits into the last macroblock's escape, so the parser
sees four zero bits without ``win_end`` and must wait. In the stuffing-byte
case the kept-back word is the two zero bytes of the next start code prefix,
and every record of the slice must have arrived before that word shows. The
same case with the stuffing byte kept back as well, as the front end did
before it passed on a slice's zeros at once, fails with 3 of 4 records.

The run script then has ``model_vectors.py`` parse every MPEG-2 lane of the
bench cases in ``tests/cases`` with the reference model. It writes each lane's
segments, the bits, level and fault of each block and the records that the
lane must send, and the bench plays them three times, plain, with both random
modes, and with the random window and the end of every picture's last slice
and of the lane's last segment held as above (``+hold_ends``). These lanes
include the fault lanes and the streams of a real encoder.

``BAD_TABLE=1 tb/unit/mpeg2_syntax/run.sh`` runs the bench against a copy
with one wrong entry in Table B.9 and must fail. ``BAD_HOLD=1`` instead ends
every held segment before its last word while the expected records still
count it, and the bench must fail the held-end cases and the held model run.

Synthesized alone at the slow corner with the flow's delay script, the parser
has about 2,940 cells (25,300 um²), 323 of them flops. With the late derate of
1.113 and without wires, the path from the window to ``take_len`` takes
4.6 ns, the path from the window to the record 7.5 ns, and the longest path
between registers 8.1 ns. These figures come from a synthesis of the parser
alone and are estimates.
