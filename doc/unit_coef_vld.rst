Coefficient VLC decoder
=======================

The coefficient decoder (``coef_vld``) decodes every residual block of a
lane. It takes the window from the header parser for the length of one block
call, decodes one codeword a cycle and keeps only what the checks need: the
block's TotalCoeff, the largest level magnitude and the run fault of the
macroblock, and the neighbour counts that choose the next ``coeff_token``
table. It produces no coefficient array. The block call and macroblock
context signals are specified in the chapter *Unit interfaces*.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Contents
   * - ``coef_token_table``
     - ``coeff_token`` for the four nC classes and for chroma DC (ITU-T H.264,
       Table 9-5)
   * - ``coef_level_decode``
     - ``level_prefix`` and ``level_suffix`` as one codeword, its length and
       the suffix length update (ITU-T H.264, 9.2.2.1)
   * - ``coef_level_value``
     - the level magnitude from the prefix and the suffix
   * - ``coef_length``
     - ``coef_take_len`` from the tables' lengths and fits bits
   * - ``coef_total_zeros``
     - ``total_zeros`` (ITU-T H.264, Tables 9-7, 9-8 and 9-9 (a))
   * - ``coef_run_before``
     - ``run_before`` (ITU-T H.264, Table 9-10)
   * - ``coef_mpeg2_dct``
     - ``dct_dc_size`` with its differential, DCT coefficients and escape
       (ISO/IEC 13818-2, Tables B.12 to B.15)
   * - ``coef_neighbours``
     - current and left counts, the above entry, the column tracker, the
       zero-entry writer, the neighbour row SRAM ports and the nC class
       register

Block state machine
-------------------

The registered codeword kind and the leading 32 bits of the window give the
codeword's length, and every table is decoded in parallel. While the unit is
idle, the kind and the table parameters come from ``blk_kind`` and
``blk_index`` themselves, so the first codeword of a block is decoded in the
cycle of ``blk_start``. The selection between the call's parameters and the
block registers is made by the registered idle state, and ``blk_start`` only
qualifies the decode at the end. The call's fanout therefore stays off the
table inputs. A codeword is taken when its length is not above
``win_bits``. Otherwise it waits, or, with ``win_end`` set, ends the block
with ``SYNTAX_TRUNCATED``. A window that shows ``win_first`` counts as empty
with ``win_end`` set, because a block never starts at a segment's first bit.
The front end gives that count as a register of its own (``win_block_bits``),
so no select stands before the fits compares.
The front end shows a spent segment for one cycle only and then loads the
next one, and a ``coeff_token`` that waits for nC in that cycle would
otherwise decode the next NAL unit's bits.

No adder or comparator lies between the window and ``coef_take_len``.
``win_bits`` is compared once with every length from 1 to 32, which gives a
vector of fits bits. Each table gives its length as a one-hot vector beside
the binary length, so a code fits when its one-hot bit meets a fits bit. For
a level, the candidate length of each ``level_prefix`` value is formed from
the registered suffixLength and compared with ``win_bits`` directly, so the
comparison starts at the register edges and no multiplexer on the fits vector
follows it. The prefix, found as a one-hot vector, selects among the
candidates' fits bits. The next kind is decoded beside the
length from the same table outputs and registered counters. The level
magnitude, the run fault and the counts are formed beside the loop and end
in registers.

Synthesis maps every module against its own worst path, so a module's
shallow outputs can be slowed down to the depth of its deepest one. The level
magnitude, whose adder is the deepest logic of the level decode, therefore
has a module of its own (``coef_level_value``), and the level length in
``coef_level_decode`` keeps the depth of the prefix search. The prefix is
found from the zero flags of groups of four bits, which gives every position
its prefix in two levels. ``coef_take_len`` is
formed in ``coef_length``, which repeats the take decision of the current
kind apart from the block registers' buffer tree and from the deeper logic of
``coef_vld``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Codeword
     - Next kind
   * - ``K_TOKEN``
     - ``coeff_token``
     - done for TotalCoeff 0, ``K_SIGNS`` with trailing ones, else
       ``K_LEVEL``
   * - ``K_SIGNS``
     - all ``trailing_ones_sign_flag`` bits as one codeword
     - ``K_LEVEL`` while levels remain, else ``K_ZEROS`` or done
   * - ``K_LEVEL``
     - ``level_prefix`` and ``level_suffix``
     - ``K_LEVEL`` for the next level, else ``K_ZEROS`` or done
   * - ``K_ZEROS``
     - ``total_zeros``, read when TotalCoeff is below maxNumCoeff
     - ``K_RUN`` if zeros are left and TotalCoeff is above 1, else done
   * - ``K_RUN``
     - ``run_before``
     - ``K_RUN`` while zerosLeft and runs remain, else done
   * - ``K_DC``
     - ``dct_dc_size`` and ``dct_dc_differential`` as one codeword
     - ``K_COEF``
   * - ``K_COEF``
     - one DCT coefficient, escape or end of block
     - ``K_COEF`` until end of block

The next suffix length needs no level value. For suffixLength 1 or more a
level exceeds 3 << (suffixLength - 1) exactly when ``level_prefix`` is 3 or
more, and for suffixLength 0 when it is 6 or more (4 or more for the first
level after fewer than three trailing ones), so the update comes from the
prefix count beside the length.

A block with k nonzero coefficients takes 1 cycle for ``coeff_token``, 1 for
the signs when TrailingOnes is above 0, k - TrailingOnes for the other levels,
1 for ``total_zeros`` and at most k - 1 for ``run_before``. That is at most 2k
+ 1 cycles, so ``blk_done`` comes within the 2k + 2 cycles that the
specification allows. A block with k = 0 is done in its ``coeff_token`` cycle,
and an absent block (``blk_coded`` = 0) in its ``blk_start`` cycle. An MPEG-2
block takes one cycle for each coefficient, the intra DC term included, and
one for end of block.

.. list-table:: Faults at ``blk_done``
   :header-rows: 1

   * - Condition
     - Code
     - Element
   * - no ``coeff_token`` code matches
     - ``SYNTAX_VLC``
     - ``0x52``
   * - TotalCoeff 16 in a block of 15 coefficients
     - ``SYNTAX_RANGE``
     - ``0x52``
   * - ``level_prefix`` above 15, or above 17 with ``pic_high_profile``
     - ``SYNTAX_RANGE``
     - ``0x53``
   * - no ``total_zeros`` code matches (only possible for TotalCoeff 1)
     - ``SYNTAX_VLC``
     - ``0x54``
   * - no ``run_before`` code matches (only possible above zerosLeft 6)
     - ``SYNTAX_VLC``
     - ``0x55``
   * - no DCT coefficient code matches
     - ``SYNTAX_VLC``
     - ``0x90``
   * - escape level 0 or -2048
     - ``SYNTAX_RANGE``
     - ``0x91``
   * - the segment ends inside a codeword
     - ``SYNTAX_TRUNCATED``
     - the codeword's element, ``0x53`` for the sign flags, ``0x8F`` for the
       DC term

A pattern that matches no code is only reported once the table's longest
code length of bits is valid, because the zeros below ``win_bits`` could
otherwise look like a missing code. A fault takes no bits. ``dct_dc_size``
can never fault on a code, because both of its code tables are complete.

``blk_done`` is formed twice, once from the H.264 kinds (``K_TOKEN`` to
``K_RUN``) and once from the MPEG-2 kinds (``K_DC`` and ``K_COEF``), and the
unit's ``mpeg2`` input selects one of them as the last gate. Each parser starts
only blocks of its own standard, so the selected end is the same as one formed
over all kinds. The H.264 end then never passes through the DCT tables on its
way to the syntax module's ``call`` register. ``blk_fault``, the fault code and
``blk_total_coeff`` are still formed over all kinds, because no register of
the parser's call sequence reads them.

``blk_total_coeff`` gives TotalCoeff for H.264. For MPEG-2 it gives the
number of coefficients of the block, the intra DC term included, saturating
at 31.

Macroblock accumulators
-----------------------

``mb_max_level`` and ``mb_run_fault`` are cleared at ``mb_start``. Both
outputs follow one cycle after the codeword. The unit registers the
magnitude and the run fault of each codeword, and the comparison with the
running maximum starts from these registers in the next cycle, so the level
decode ends at a register. The syntax module still forms the macroblock
record in the cycle of its last codeword, and the record FIFO fills both
fields in one cycle later (see the chapter *Lane front end and shell*). A
codeword of a macroblock is never followed by that macroblock's successor's
``mb_start`` in the next cycle, because ``mb_end`` lies between them.
The magnitudes are those of every H.264 level, a trailing one counting 1, and
of every MPEG-2 coefficient except the intra DC differential. A run fault is
``total_zeros`` above maxNumCoeff - TotalCoeff, ``run_before`` above
zerosLeft, or an MPEG-2 run that takes the coefficient index past 63.
Decoding goes on after a run fault. zerosLeft then stops at 0, and the
MPEG-2 index stops at 64.

Neighbour row
-------------

Each lane's ``sram_512x32`` holds one word for each macroblock of the row
above. Word 2c belongs to the macroblock of column c (the top macroblock of
the pair in MBAFF) and word 2c + 1 to the bottom macroblock of a pair. 240
words are used. A word holds the bottom-row TotalCoeff counts of its macroblock.

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Count
   * - 3:0, 7:4, 11:8, 15:12
     - luma blocks 10, 11, 14, 15 (x = 0 to 3 of the bottom row)
   * - 19:16, 23:20
     - Cb blocks 2, 3
   * - 27:24, 31:28
     - Cr blocks 2, 3

Counts are stored, and kept in the unit's registers, as 4-bit values that
saturate at 15. This gives the same ``coeff_token`` table as 16 for every
neighbour pair, because both 15 and 16 put nC at 8 or above with any
partner count. I_PCM macroblocks write 15 everywhere. An Intra 16x16
macroblock counts its AC blocks only.

Every coded macroblock writes its word through port 0 one cycle after
``mb_end``, from a write register. This write has priority over the zero
writes of a skip run. Port 1 only reads.

Column tracker
--------------

The SRAM address needs the column of the macroblock (the pair in MBAFF), and
the unit has no divider. It keeps one address whose column is known
(``pos_unit``, ``pos_col``) and a target (``target_unit``). The target is
the slice's first macroblock at ``pic_start``, the last macroblock of a skip
run when the run is taken, and the macroblock address at ``mb_start``, so it
never lies behind the known address, however late the next ``mb_start``
comes. While a skip run waits for its first column, the run's last
macroblock is the goal instead, so the tracker never passes it. Each cycle the
known address moves towards the goal by eight rows or by one row, and a
distance below one row is added to the column with one wrap. The next address
is resolved in the ``mb_start`` cycle itself, so consecutive macroblocks never
wait. A slice start or a skip run of n macroblocks takes at most about n / 8W
+ 8 cycles.

nC and read timing
------------------

The above entry is fetched as soon as ``mb_start`` arrives, and again at
``mb_field_valid`` in MBAFF, because the word depends on the field flag. The
read address is formed in the same cycle. ``mb_start`` and ``mb_field`` come
late from the parser's state decode, so the unit decides the fetch four times
from registers (for the incoming and the current macroblock, each as a frame
and as a field macroblock) and the two signals only select one outcome. The
incoming macroblock's address comes straight from the H.264 module's
register and lies either in the column tracker's column or in the next one.
The above pair's field flag and the compares with the write register and the
macroblock end's write are therefore formed for both columns from registers,
and the address only selects between them, so no 120-way select of
``above_pair_field`` follows it. The count write of a ``coeff_token`` is
armed in ``coef_vld`` from registers and completed in the neighbour unit from
the token table's fits, match and TotalCoeff, so the other tables' outcomes
are not on its path. The fetch
cycle registers only the source of the entry: the SRAM read data, the
top macroblock of the pair (``pair_top_bottom``), the write register (held
one more cycle in ``forward_data``) or zero. The entry is loaded at the next
rising edge from these registered selects, for every source, so the late
signals never reach the 32 entry bits. The nC class of the wanted block is
computed from registers in the following cycle and registered with the key
of its block. ``nbr_ready`` rises with that register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``mb_start``, left counts taken over, SRAM read address issued, entry
       source registered
   * - 1
     - entry loaded at the end of the cycle
   * - 2
     - nC class of luma block 0 computed and registered
   * - 3
     - ``nbr_ready``. A ``coeff_token`` in this cycle is decoded.

A ``coeff_token`` is decoded only when the registered class belongs to its
own block and nothing it depends on has changed since, otherwise it waits.
The unit forms the class of all 24 blocks (16 luma and 8 chroma AC) from
registers in every cycle, and the wanted key only selects one of them into
the class register. The key follows the block call, which comes late from the
parser, so it drives nothing but that selection. While a block runs, the key
is that of the block that follows in the standard's order (luma 0 to 15,
chroma DC, Cb AC 0 to 3, Cr AC 0 to 3), so nC never enters the codeword loop.
A count changes at the edge after a ``coeff_token`` with TotalCoeff above 0,
and such a block has at least two more cycles, so the class is ready when the
next block starts. Intra 16x16 AC block 0 uses the class of the DC block.
When the syntax module leaves out a block that the order expects, the next
``coeff_token`` waits one cycle for its class, which is the cycle that the
2k + 2 bound leaves over the block's codewords.

Availability follows the slice. The left pair is available when its column
is not 0 and its address is not below ``slice_first_mb``, and the above pair
when its address is not below ``slice_first_mb``.

Skip runs
---------

A skipped macroblock must read as zero to the row below, so the unit writes
zero entries through port 0 for the skipped macroblocks that stay above
neighbours. These are the last picture row of the run (``PicWidthInMbs``
macroblocks, or twice that in MBAFF, two words a pair), written oldest
column first, one word a cycle whenever the entry write leaves port 0 free.

.. list-table:: Zero-entry writer
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``zero_valid``
     - 1
     - A run is queued.
   * - ``zero_next``
     - 13
     - Address of the next macroblock to write.
   * - ``zero_end``
     - 13
     - Address after the run.
   * - ``zero_resolved``, ``zero_col``
     - 1, 7
     - The column of ``zero_next`` is known.

The queue holds one run. ``skip_ready`` is low while it is occupied, and the
syntax module then holds its next skip run. A run is taken in a cycle with
``skip_start`` and ``skip_ready`` both high. The column of the run's first
word is found when the tracker reaches the last macroblock of the run, as
the distance back from there, which is at most one row. A run of k written
words takes k cycles after that, plus one cycle for each entry write in
between. A run never writes more than 240 words, however long it is.

A ``coeff_token`` whose above word has a zero write still pending waits
(``nbr_ready`` low), and the word is read from the SRAM once it is written.
When an entry write meets a word whose zero write is pending, the entry is
newer than every pending zero write up to that word, so the writer drops
those and goes on after it. This keeps stream order on every word with a
queue of one run.

A coded macroblock can end before its column is known when it has no blocks
and comes right after a long run or a slice start. An all-zero entry is then
added to the queued run when it follows it, or queued as a run of one. Any
other entry (an I_PCM macroblock, or a zero entry that the queue cannot take)
waits in the write register until the tracker comes within a row of it, and
every fetch waits with it. It is dropped once the tracker has passed it by
more than a row. ``pic_start`` clears the queue, because a neighbour in an
earlier slice is not available, and leaves a waiting entry in the write
register.

Same-address outcome
--------------------

Port 0 writes (entries and zero entries) and port 1 reads can never meet on
one address in one cycle, so the unit never uses read data of a word
written in the same cycle. A fetch whose word is in the write register
takes the data from that register and issues no read. If the word's entry
write starts in the fetch cycle (an ``mb_end`` and an ``mb_start`` in one
cycle in a picture one macroblock wide), the fetch waits one cycle and then
takes the data from the write register. A fetch whose word has a zero write
pending, the word being written in this cycle included, waits until the
write is done and reads in a later cycle.

MBAFF neighbours
----------------

The unit applies ITU-T H.264, Table 6-4 to whole 4x4 blocks. The left pair's
right-column counts of both macroblocks are kept in registers, with the left
pair's field flag. The above word follows the current macroblock and, for a
field top macroblock, the above pair's field flag from ``above_pair_field``.

.. list-table:: Above neighbour
   :header-rows: 1

   * - Current macroblock
     - Above entry
   * - frame, top
     - bottom word of the above pair
   * - frame, bottom
     - top macroblock of the current pair, from registers
   * - field, top
     - top word of a field pair above, bottom word of a frame pair above
   * - field, bottom
     - bottom word of the above pair

.. list-table:: Left neighbour of luma block row r (chroma in brackets)
   :header-rows: 1

   * - Current macroblock
     - Left pair frame
     - Left pair field
   * - frame, top
     - top, row r
     - top, row r / 2 (row 0)
   * - frame, bottom
     - bottom, row r
     - top, row 2 + r / 2 (row 1)
   * - field, top
     - r below 2: top, row 2r. Otherwise bottom, row 2r - 4 (row 0 of top
       for r = 0, of bottom for r = 1)
     - top, row r
   * - field, bottom
     - as for field, top
     - bottom, row r

``above_pair_field`` holds the field flag of each column's last coded pair.
It is written with the entry write of every coded macroblock, through one
index taken from the registered write address. A fetch in the same cycle
takes the flag from the write register. A pair skipped whole, or a pair
whose entries both went to the zero-entry writer, keeps the column's older
flag. No
parsed CAVLC element depends on the flag of a pair skipped whole, because
every coded pair carries its own ``mb_field_decoding_flag``.

Synthesis
---------

The unit was mapped alone with ``synth -top coef_vld`` and the flow's ABC
script against the ss, 1.60 V, 100 C library, and timed with OpenSTA from
ideal inputs (``sky130_fd_sc_hd__buf_2`` drivers) without placement, sizing
or derates. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Goal
   * - Cells, ``coef_vld`` in all
     - 9,089
     - about 4,000
   * - Cells, ``coef_neighbours``
     - 5,595
     -
   * - Window to ``coef_take_len``
     - 9.5 ns
     - about 5 ns
   * - Window to ``mb_max_level``
     - 12.5 ns
     - within the cycle
   * - Worst register to register (codeword kind to the nC class)
     - 16.2 ns
     - 12.1 ns

The flow's ABC script sets no delay target, so ABC maps each module against
that module's own worst path and does not shorten the window to
``coef_take_len`` path below it, although its budget is the period less the
front end's shift. These figures were taken before the level magnitude moved
to its own module and register. Sizing the same netlist with OpenROAD
against a 5 ns budget on ``coef_take_len`` gives 7.9 ns, of which 3.0 ns is
the slow edge on the heavily loaded window bits.

Unit bench
----------

``tb/unit/coef_vld/run.sh`` builds ``coef_vld_tb`` with Verilator and runs
it (``--seed N`` picks the seed). The bench has its own CAVLC and MPEG-2
encoders, written from the standards, and its own neighbour derivation in
sample coordinates (ITU-T H.264, 6.4.12). It drives the unit as the syntax
module would and models the window and the SRAM, including its read timing.
For every block it checks the cycle bound, TotalCoeff, the bits consumed and,
one cycle after the block's last codeword, the running ``mb_max_level`` and
``mb_run_fault``. It also checks that no
word is read in the cycle it is written, that every read takes the word of
the current macroblock's column, and that ``nbr_ready`` comes by the
third cycle for the next macroblock address, except within one row after a
skip run, where a pending zero write may hold it. Skip runs are handed over
only while ``skip_ready`` is high.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Content
   * - H.264 pictures
     - 14 pictures, frame and MBAFF, 1 to 120 macroblocks wide, 0 to 75 % of
       macroblocks skipped, slices at random, I_PCM, Intra 16x16, every nC
       class, chroma DC, 15-coefficient blocks, levels up to
       ``level_prefix`` 17 in the High profile, absent blocks called or left
       out, a paced window
   * - Skip runs
     - 4 pictures, frame and MBAFF, 120 and 13 macroblocks wide, with skip
       runs of up to two rows between one to three coded macroblocks, half
       of them without blocks. The run checks that ``skip_ready`` held a run
       at least once and that coded macroblocks below skipped ones over a
       nonzero entry occurred.
   * - Chase
     - 6 frame pictures of 68 rows, 2, 4 and 16 macroblocks wide. Coded
       stretches of one to two rows alternate with skip runs of more than a
       row, most of which start a new slice, each followed by an I_PCM
       macroblock. The I_PCM macroblock ends before the column tracker has
       found the run's last column, so its entry write comes before the
       run's zero writes, and the coded macroblocks of its row read the
       words that the writer must still zero. The bench ends an I_PCM
       macroblock within four cycles of its ``mb_start``, which the syntax
       module never does (its samples alone take 96 cycles), so only this
       bench reaches that state. The run counts these entry
       writes (37 with seed 1, 30 of them at addresses with bit 9 clear) and
       fails unless some have bit 9 clear and some have it set.
   * - MPEG-2
     - 240 macroblocks with Tables B.14 and B.15, escapes and runs past
       coefficient 63
   * - Gaps
     - 6 pictures, frame and MBAFF, 5 to 120 macroblocks wide, 30 % of
       macroblocks skipped. The macroblock after each skip run starts 0 to
       160 cycles after the run (exactly 140 in two pictures), as it does
       under slow input.
   * - Late slices
     - 7 frames of 120 x 68 macroblocks, each with a slice that starts at
       8071, 8072, 8073, 8100, 8131, 8158 or 8159 below a slice of I_PCM
       macroblocks, whose words the later slice must not use. As in the
       chase run, the first I_PCM macroblock ends within four cycles, here
       while the column tracker is still more than 4,096 addresses short of
       it, and the earlier slice's last macroblock reads its word. The run
       fails unless every frame reaches that state.
   * - Overlap
     - 8 frames of 68 rows, 64, 65, 97 and 120 macroblocks wide. A slice
       holds one I_PCM macroblock in row 65, which ends within four cycles,
       so its entry still waits for its column when the next slice starts.
       That slice starts ``PicWidthInMbs`` - 1 macroblocks before the I_PCM
       macroblock in one frame of each width and ``PicWidthInMbs`` - 64 (at
       least 1) in the other, and runs to the macroblock below it. Its first
       macroblock must get its neighbours, so the waiting entry must find
       its column with the tracker standing at the slice start. The run
       fails unless every frame starts its second slice with an entry
       waiting.
   * - Faults
     - one hand-built block for each fault in the table above, and for each
       kind of run fault

The cycle bound is checked while the window keeps up. Under a paced window
the bench only counts the blocks that wait for bits. ``run.sh --mutant``
builds a copy of the RTL with one wrong ``coeff_token`` entry, and
``run.sh --mutant-zero`` one whose zero entries carry a count of 1,
``run.sh --mutant-chase`` one that holds bit 9 of the entry's address at 1
where the writer goes on after such an entry write, which drops the rest of
the run, and ``run.sh --mutant-width`` one that holds bit 6 of the width at 0
where a waiting entry ahead of the tracker finds its column. The bench fails
on all four.
