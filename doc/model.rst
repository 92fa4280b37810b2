Reference model
===============

The reference model is a Python package (``model/``, Python 3.11, standard
library only) that writes H.264 and MPEG-2 streams from random syntax, decodes
any lane stream to the events that the block must report, and writes the
testbench's cases into ``tests/cases/``. It is written from ITU-T H.264,
ISO/IEC 13818-2 and the chapter *Interface specification*, not from the RTL.

You regenerate every generated case with one command from the root of the
checkout. The cases are deterministic, because every stream comes from a fixed
seed.

.. code-block:: sh

   python3 -m model.make_cases            # all generated cases
   python3 -m model.make_cases workload   # one case
   sh model/encode_real.sh                # the real case (needs x264 and ffmpeg)
   python3 -m model.ffmpeg_check          # decoder check of the generated streams
   python3 -m unittest discover -s model/tests -t .

Units
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bits.py``
     - Bit writer and reader, Exp-Golomb codes, prefix code tables,
       emulation prevention and the split of a byte stream into segments.
   * - ``h264_tables.py``, ``mpeg2_tables.py``
     - The code tables, typed in from ITU-T H.264 Tables 9-4, 9-5, 9-7 to
       9-10, 7-11 to 7-18 and ISO/IEC 13818-2 Tables B.1 to B.4 and B.9 to
       B.15.
   * - ``h264_geometry.py``
     - Neighbouring locations (ITU-T H.264, 6.4.12, MBAFF included) and nC
       (9.2.1). The generator and the analyzer share this unit, so the
       decoder check and the real-encoder streams are its independent check.
   * - ``h264_gen.py``, ``mpeg2_gen.py``
     - Stream generators with fault planting.
   * - ``h264_parser.py``, ``mpeg2_parser.py``, ``analyzer.py``
     - The analyzer: the lane parsers, the legality checks, the picture
       count and the buffer model.
   * - ``lanes.py``, ``make_cases.py``
     - The lane count, word packing, register writes, counter reads and
       the case writer.
   * - ``encode_real.sh``, ``ffmpeg_check.py``
     - Real-encoder streams and the decoder check.

Generators
----------

The H.264 generator writes SPS, PPS and slices of the Baseline, Main and High
profiles with CAVLC. Each picture is cut into random slices. Macroblocks use
every ``mb_type`` family of I, P and B slices, every ``sub_mb_type``, I_PCM,
Intra 4x4 and 8x8 prediction modes that are legal for the available
neighbours, skip runs that cross picture rows, ``transform_size_8x8_flag``
and scaling lists in the High profile. Residual blocks carry random
coefficients coded with the tables above, with nC taken from the neighbours.
Frames, field pairs and MBAFF frames are supported. Reference counts, frame
numbers and picture order counts are kept legal, so that a decoder accepts
the stream. A macroblock that would exceed the generator's ``mb_bits_limit``
is written again with fewer coefficients, up to 20 times, and the last
attempt is kept even when it is still above the limit. Both generators
once left such a macroblock out of the stream, which misaligned a stream
that was meant to be legal.

.. list-table:: H264Generator options
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``profile``
     - 100
     - 66, 77 or 100. B slices and weighted prediction need 77 or 100.
   * - ``width``, ``height``
     - 6, 4
     - Frame size in macroblocks.
   * - ``mode``
     - ``frame``
     - ``frame``, ``field`` (field pairs) or ``mbaff``.
   * - ``bframes``
     - True
     - Non-reference B pictures between reference pictures.
   * - ``slices``
     - (1, 3)
     - Range of slices per picture.
   * - ``skip_rate``, ``pcm_rate``, ``intra_rate``, ``nxn_rate``
     - 0.3, 0.02, 0.15, 0.55
     - Share of skipped, I_PCM and intra macroblocks, and of I_NxN among
       intra macroblocks.
   * - ``level_limit``, ``mb_bits_limit``
     - 2047, 3200
     - Legal macroblocks stay within these limits.
   * - ``pcm_zero``
     - False
     - I_PCM samples near zero, which bring emulation-prevention bytes.

The MPEG-2 generator writes the sequence header and extension, group of
pictures headers, picture headers and picture coding extensions, and slices
of I, P and B frame or field pictures. Macroblocks use every macroblock type,
frame, field, 16x8 and dual-prime motion, concealment motion vectors,
``dct_type``, coded block patterns, both DCT tables with escapes, and skipped
macroblocks where the standard allows them. Its options are ``width``,
``height``, ``progressive``, ``field_pictures``, ``bframes``, ``dual_prime``,
``skip_rate``, ``density``, ``level_limit`` and ``mb_bits_limit``. Its picture
coding extension can also carry the composite display fields (value
``composite_display``) and can be cut after a number of bits (``cut``).

A fault is planted by passing a description such as
``{"element": "mb_qp_delta", "value": 30}`` for a picture. The generator
writes the faulty element at its first opportunity, records the event that
it expects and fills the rest of the NAL unit or slice with random bits, so
the fault is the first detectable condition. Faults of the legality checks
(``coef_range``, ``large_level``, ``run_range``, ``mb_bits``) keep the syntax
legal. ``large_level`` takes a ``prefix`` and a ``suffix_length`` and writes
one block whose levels raise suffixLength step by step to that value (ITU-T
H.264, 9.2.2.1) before a last, largest level that needs that
``level_prefix``. The generator writes the escapes with ``level_prefix`` 16
and 17 of the High profiles wherever a levelCode needs them. The case
writer compares the analyzer's events with the recorded ones and stops on any
difference.

Analyzer
--------

The analyzer takes the words of a lane and its register values and returns
the expected events. It joins the valid bytes of the words, splits them at
start codes into segments and parses each segment as the lane does. The
parser and legality events (``S`` = 0) come in stream order. The buffer model
gives the ``S`` = 1 events from the words and their DTS. The analyzer also
gives the lane's final ``MB_COUNT``, the number of coded macroblock records
that the legality checks see, and its final ``PICTURE_COUNT``.

The model is set for ``LANES`` = 3 (``LANES`` in ``lanes.py``). The
parameter-set stores and the buffer-model store then have the same slices as
at four lanes. PPS ids above 127 lie beyond a lane's slice, and a lane holds
65 pending access units in its ring. Every case uses lanes 0 to 2 only, and
the case writer stops on any other lane.

The analyzer models these parts of the chapter *Interface specification*:
the H.264 and MPEG-2 checks tables, fault recovery, the unsupported reasons,
missing parameter sets, the picture count, macroblock addresses, the
legality checks and the buffer model. It leaves out the event queue
(``EVENTS_LOST``), ``TIME_BASE``, resets, register access and timing, which
the testbench handles. Its buffer model takes the lane's time as
``TIME_OFFSET`` and refuses a stream with a DTS within 2^20 ticks of it, so
the expected events never depend on arrival times.

The model reads these points of the specification as follows.

* In H.264, zero bytes in front of a start code are not part of a segment,
  and every read past the end of a NAL unit gives ``SYNTAX_TRUNCATED``.
  ``more_rbsp_data()`` is false only when the rest of the NAL unit is
  ``rbsp_stop_one_bit`` and its alignment zeros. A rest without that bit,
  because an element took it or it is missing, is more data, so the next
  element gives ``SYNTAX_TRUNCATED`` (0x56 after the last macroblock of a
  picture). In MPEG-2 a segment keeps every byte up to the next start code
  prefix, and a slice keeps the two zero bytes of that prefix too. A
  variable-length code whose bits up to the end of the segment are a prefix
  of some codeword gives ``SYNTAX_TRUNCATED``, and one whose bits are not
  gives ``SYNTAX_VLC``.
* After an MPEG-2 macroblock the slice ends when the next 23 bits, or all
  that is left, are zero. Other bits that do not decode as a complete
  macroblock address increment give ``SYNTAX_TRUNCATED`` for the slice end
  (0x94). Element 0x8B with ``SYNTAX_VLC`` then occurs only at the first
  macroblock of a slice.
* ``dct_dc_size`` and ``dmvector`` have complete code tables, so their
  ``SYNTAX_VLC`` rows cannot occur.
* Events at an address increment and after the last macroblock of an H.264
  picture (element 0x56) carry macroblock 8191.
* A slice whose PPS, or whose PPS's SPS, has not arrived since the lane was
  enabled is skipped without an event, and so is an MPEG-2 picture before
  the first sequence header after the enable. Such a slice still counts as a
  picture. ``MISSING_PS`` is given only for a parameter set or sequence
  header that arrived with a fault after its id (H.264) or at all (MPEG-2).
  Each analysis of a lane's words stands for one enable of the lane.
* A picture start code after an MPEG-2 sequence header without a sequence
  extension is taken as an MPEG-1 stream and gives ``UNSUPPORTED`` 6 at its
  first slice, not ``MISSING_PS``.
* An H.264 data partition A is read to ``first_mb_in_slice`` as a slice is,
  so one with ``first_mb_in_slice`` 0 starts a picture. It then gives
  ``UNSUPPORTED`` 3, unless its picture is already being skipped. Partitions
  B and C begin with ``slice_id`` and are skipped without an event.
* ``MB_ADDRESS`` compares with the last coded macroblock, so skipped
  macroblocks do not count. An MPEG-2 slice's first macroblock address
  includes its first address increment.
* A start that finds 65 access units pending, the step from the largest
  DTS before it above 8191 ticks, or an access unit before it of more than
  524,287 bytes restarts the buffer model with ``BUFFER_RANGE``, after
  access units that are due have left. Starts are taken to be far enough
  apart that none is folded into another.
* A fault inside an element that has no identifier (``mvd``,
  ``level_suffix``, ``frame_num`` and others) is reported with element 0.
  The cases plant no such fault.

Case format
-----------

Each case is a folder in ``tests/cases/``. Numbers are hexadecimal unless
stated, and the files hold no comment lines.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``laneN.vec``
     - The number of words (decimal), then one word a line:
       ``DDDDDDDD B V TTTTTTTTT F`` with ``es_data`` (first byte in bits
       31:24), ``es_bytes``, ``es_dts_valid``, ``es_dts`` (33 bits) and the
       flags (bit 0 latency probe word, bit 1 wait until the lane has
       drained, bit 2 wait for the run's release, bit 3 start together
       with the other lanes, bit 4 send only before a core reset).
   * - ``config.reg``
     - The number of writes (decimal), then ``AAAA DDDDDDDD`` register
       writes in order, ``LANE_ENABLE`` last.
   * - ``expect.evt``
     - The number of events (decimal), then ``S L WWWWWWWW WWWWWWWW``: the
       source class (0 parser and legality, 1 buffer model, 2 block), the
       lane (7 for the block) and the two event words. Events of one class
       and lane are in order. A last line ``3 L N0 N1`` gives the number
       of parser and buffer-model events of lane ``L`` that come before the
       lane's disable in the run.
   * - ``counts.reg``
     - The number of reads (decimal), then ``AAAA DDDDDDDD`` register reads
       with their exact expected values: ``MB_COUNT`` and ``PICTURE_COUNT``
       of every lane at the end of the run, 0 for a lane without a stream.
   * - ``rearm.reg``
     - Only in ``reset_stc``. The number of lanes (decimal), then
       ``L OOOOOOOOO E``, the lane, the 33-bit ``TIME_OFFSET`` that the
       bench writes after the time-base restart, and 1 in ``E`` for the lane
       whose ``TIME_OFFSET_LOW`` the bench also writes right after the
       restart.
   * - ``case.txt``
     - What each lane carries and where the faults are.

Every access unit starts a new word, which carries its DTS. Unless a case
says otherwise, each DTS lies at least 2^24 ticks ahead of the lane's time, so
the buffer model reports nothing. An H.264 lane ends with an end-of-stream NAL
unit and an MPEG-2 lane with a sequence end code, so that the lane sees the
end of its last slice. Where a lane carries two streams one after the other,
each of them ends that way, and the second starts with its own parameter sets
or sequence header.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Contents
   * - ``workload``
     - Lane 0 carries H.264 High with 8x8 transforms and B slices, then
       H.264 Main with B slices. Lane 1 carries H.264 MBAFF and lane 2
       MPEG-2 field pictures. Three planted faults.
   * - ``latency``
     - Lane 0 with ``MB_BITS_LIMIT`` 400 and seven I_PCM macroblocks above
       it, each ending in a probe word. Lane 1, after lane 0, with MPEG-2
       and ``MB_BITS_LIMIT`` 1, and a probe word for each slice whose last
       macroblock ends in its last byte, a zero, with the next start code
       in a word that waits 51 cycles.
   * - ``reset_core``, ``reset_ring``, ``reset_stc``
     - Lane 0 carries H.264 frames, then H.264 field pictures. Lane 1
       carries H.264 MBAFF and lane 2 MPEG-2. Three planted faults. In
       ``reset_core`` these words of lane 0 go before the reset, and after
       them come two programs that start in mid-stream and send their
       parameter sets again after their first pictures. Lane 2 of
       ``reset_core`` has ``MB_BITS_LIMIT`` 300 and ends with an MPEG-2
       stream that starts in mid-picture with two pictures before its
       sequence header. In ``reset_ring`` lane 2 waits after every slice.
       In ``reset_stc`` each lane's access units fall into three parts with
       the DTS that the chapter *Verification* describes, and the events of
       the last part come from the buffer model with the new offset, their
       index counted on from the parts before. Lane 0 keeps its offset and
       is re-armed right after the restart, so the events of its second and
       third parts come from the buffer model with that offset.
   * - ``ring``
     - Register writes only.
   * - ``backpressure``
     - Three H.264 streams on lanes 0 and 1 and one MPEG-2 stream on lane 2,
       with limits that give 769 events. Every lane's second access unit
       starts with flag bits 1 and 3.
   * - ``reset_queue``
     - One H.264 picture of 4x4 macroblocks on lane 0 with
       ``MB_BITS_LIMIT`` 16 and ``LEVEL_LIMIT`` 1, which gives 30 events of
       one class.
   * - ``reset_overflow``
     - Two H.264 streams on lanes 0 and 1 and one MPEG-2 stream on lane 2,
       pictures of 8x6 macroblocks with ``MB_BITS_LIMIT`` 16 and
       ``LEVEL_LIMIT`` 1, which give 339 events. Lane 0 carries two
       pictures and the others one each.
   * - ``real``
     - The real-encoder streams, with no events. Lane 2 carries both MPEG-2
       streams.
   * - ``faults_h264``, ``faults_mpeg2``
     - One fault for each row of the checks tables and each unsupported
       reason, on every lane. Each lane carries all fault groups of its
       standard from its own seeds, in a lane-dependent order, because the
       design holds one copy of each lane's logic and a fault that only one
       lane sees leaves the other copies untested. ``faults_h264`` adds a
       block with both a level above ``LEVEL_LIMIT`` and a bad
       ``run_before``, ``sub_mb_type`` 13 in a B slice, legal spare
       parameter sets with a 255-entry picture order count cycle and with
       all eight PPS scaling lists, MBAFF frames with I_PCM, a slice that
       ends inside its last I_PCM sample word, and pictures on an SPS with a
       100-entry picture order count cycle, on a PPS with eight scaling list
       flags after a 4:4:4 SPS with twelve, and on a PPS with six after an
       SPS with eight, and a level above ``LEVEL_LIMIT`` in each of ten
       small I pictures, coded with ``level_prefix`` 14 at suffix lengths
       1 to 6 and with the escapes 15, 16 and 17. ``LEVEL_LIMIT`` is 14
       there, so the generators keep every other level at 14 or less. It
       also has a PPS with two slice groups whose ``weighted_bipred_idc`` 3
       follows the slice group map, a ``total_zeros`` without a matching
       codeword, a slice cut at a byte boundary just ahead of a
       ``coeff_token`` that follows a coded block of the same macroblock
       (generator fault ``truncate_before_token``), and a P slice without
       ``rbsp_stop_one_bit`` (``no_stop_bit``).
       Slices on a
       PPS or SPS that never arrived give no event, and ``MISSING_PS``
       comes from a PPS 20 and an SPS 22 that arrived with a fault.
       ``faults_mpeg2`` opens with a picture before any sequence header,
       which gives no event, and has ``MISSING_PS`` 0 after a sequence
       header with a fault. It adds negative escape levels above the limit, a wide
       P picture with every ``macroblock_address_increment`` from 1 to 35,
       and coded_block_pattern values that run through 1 to 63. Each lane
       ends with P pictures whose coding extension carries composite display
       fields, ends inside them or ends before ``composite_display_flag``,
       and one with a second coding extension that has ``f_code`` 0.
   * - ``review``
     - Skip runs across rows and a PPS id beyond the store, with a slice on
       it in the middle of lane 0 and as its last NAL unit, MBAFF
       I_16x16 after skip runs, then skip runs across rows, then Main
       frames with B pictures, with a wait after the last word of every
       slice and PPS (lane 1), a
       paced lane of 326 words with short words and emulation-prevention
       bytes (lane 2), and far-apart DTS with per-lane ``TIME_OFFSET``.
   * - ``buffer``
     - Underflow on every access unit, then a full store of pending access
       units (lane 0), a full store that the bucket then also overfills, one
       event for both, with DTS across 2^32 (lane 1), two ``DTS_ORDER`` faults and a full
       store with DTS across the 2^33 wrap (lane 2).

Real streams and decoder check
------------------------------

``model/encode_real.sh`` makes two 160x96 test patterns with ffmpeg's
``testsrc`` and ``testsrc2`` sources (the second woven from 50 Hz fields) and
encodes six frames of each with x264 (``--no-cabac``, High profile,
progressive with B frames, and interlaced MBAFF with ``--tff``) and with
ffmpeg's ``mpeg2video`` encoder (I, P and B pictures, progressive and
interlaced). It installs nothing and needs the Debian packages ``x264`` and
``ffmpeg``. It then writes the ``real`` case, and stops if the analyzer finds
any event. The interlaced x264 stream holds field macroblock pairs. The x264
streams go on lanes 0 and 1, and lane 2 carries the progressive MPEG-2 stream
followed by the interlaced one. If the encoded streams are still in
``build/model/real``, ``python3 -m model.make_cases real --streams
build/model/real`` writes the case again without encoding.

``python3 -m model.ffmpeg_check`` writes the generator's legal streams for
every stream kind and three seeds into ``build/model/ffmpeg_check`` and
decodes each with ffmpeg. A stream passes when ffmpeg exits with 0 and
reports no error. With ``--broken`` the check adds a stream with bytes cut
out of its slices, which fails. Field pictures are generated with at least
two reference frames, because a stream with one reference frame and field
pairs drew a missing-reference error from ffmpeg.
