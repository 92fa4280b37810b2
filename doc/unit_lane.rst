Lane front end and shell
========================

A lane (``vld_lane``) takes one elementary stream from its pin registers,
turns it into a bit window of the current NAL unit or MPEG-2 start-code
segment, and decodes that window in the header parser (``hdr_parser``) and the
coefficient decoder (``coef_vld``). Its records leave through a four-entry
FIFO (``lane_rec``). Around the two decoders the lane holds the byte-stream
front end (``bs_frontend``), the record FIFO, the parser shell, and the clock
gates and lane clear. The window signals themselves are specified in the
chapter *Unit interfaces*.

Front-end pipeline
------------------

The front end has four register stages between the stream port and the
decoder. A word that the port accepts at edge E0 can be decoded in the cycle
after edge E3 when the lane has decoded all earlier input.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents
   * - E0
     - pin register (top level)
     - the word as it crossed the port
   * - E1
     - input register ``in_data_q``, or the skid buffer
     - the word and its byte classes (zero, one, three)
   * - E2
     - byte FIFO ``fifo_data_q``
     - the word's bytes after start-code search and emulation removal
   * - E3
     - window ``window_q`` and count ``count_q``
     - the bytes, appended behind the valid bits

The unit bench measures this on every word of a stream paced at one word every
51 cycles, in both standards. Every byte that continues a segment is decodable
exactly three cycles after the word that releases it crossed the port. A zero
byte of an MPEG-2 slice is released by its own word, and so is a zero byte
at the end of an H.264 word (see *Zeros at the end of an H.264 word*). The
first bytes of a
segment whose start code arrives in the same word take four cycles, because
the window first shows the end of the previous segment for one cycle. In
MPEG-2 the same word can also release the last zero of the previous segment.
That zero must be consumed before the window shows the end, so the first bytes
of the new segment then take five cycles.

Stream handshake and skid buffer
--------------------------------

The top level registers the stream pins once on each side and adds no other
logic. ``es_valid``, ``es_data``, ``es_bytes``, ``es_dts_valid`` and
``es_dts`` reach the lane one edge after the port, and the lane's
``es_ready`` register reaches the port one edge later. The front end keeps a
copy of the pin register of ``es_ready`` (``port_ready_q``) and a copy
delayed by one more edge (``port_ready_d_q``). A word in the pin register
counts as transferred only if ``port_ready_d_q`` is set, so the lane does
not depend on the top masking ``es_valid``.

A transferred word goes straight into the input register when that register is
free and the skid buffer is empty, and into the four-word skid buffer
otherwise. The skid buffer writes every transferred word at its tail, and only
its tail pointer and count follow the choice, so a word that goes straight on
leaves an entry above the count that is never read. The input register is free
when it is empty or when the start-code stage takes its word at that edge. It
is refilled from the skid buffer first, so words keep their order.

A grant at one edge can bring a word into the lane three edges later, so up
to three granted words are in flight when the lane sees its buffers fill.
``es_ready`` is therefore set for the next cycle only if the words held, the
words in flight and the one that the new grant allows fit into the input
register and the skid buffer, which hold five words together.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - ``in_valid_q`` + ``skid_count_q``
     - words held, before this edge's departure
   * - ``accept``
     - word in the pin register now
   * - ``port_ready_q``
     - word that the port may take at this edge
   * - ``es_ready``
     - word that the port may take at the next edge

``es_ready`` is set when the sum of these terms is at most 4. Leaving this
edge's departure out of the count costs a few cycles after a stall and keeps
the start-code stage off the path into ``es_ready``. With the input offered
in every cycle the front end takes 0.97 to 0.98 words a cycle in H.264
(bubbles at segment starts) and 0.999 in MPEG-2.

A disabled lane holds ``es_ready`` high from a register on the ungated clock
and drops every word, because its front-end clock is stopped. A word that
the port transfers at the edge at which ``lane_enable`` falls, or later, is
dropped, and so are the words that the lane holds. ``es_ready`` is high at
the port from the second edge after that edge. A word that the port
transfers at the edge at which ``lane_enable`` rises, or later, is parsed.
``es_ready`` is low while ``rst_n`` is asserted.

Start codes and emulation prevention
------------------------------------

The start-code stage takes one word a cycle from the input register. It
looks at the word's four bytes together, with the zero run and the held
zeros of the earlier words as history. The byte classes are computed when the
word enters the input register, so the stage starts from registered flags.

.. list-table::
   :header-rows: 1

   * - Byte
     - Zeros before it
     - Outcome
   * - ``01``
     - 2 or more
     - Start code. The zeros before it are dropped, and the segment before it
       is closed.
   * - ``03`` (H.264 only)
     - exactly 2
     - Emulation-prevention byte. The two zeros are kept and the ``03`` is
       dropped.
   * - any byte after a start code
     - any
     - First byte of a new segment (NAL header or start code value), kept
       even if it is zero, and marked as first.
   * - ``00``
     - any
     - Held back until the bytes after it show what it is. In H.264 a third
       zero in a row marks the whole run as trailing zeros, which are
       dropped. In MPEG-2 a third zero releases the oldest held zero. In an
       MPEG-2 slice it is kept at once.
   * - other
     - 0 to 2 (H.264), any (MPEG-2)
     - Kept, and releases the held zeros.

Within a NAL unit at most two zeros can precede a nonzero byte, so at most
two zeros are held between words. Their release waits for the next word,
which can come much later, while a macroblock can end in such a zero. The
window therefore shows the held zeros of an H.264 NAL unit early (see *Zeros
at the end of an H.264 word*), and an MPEG-2 slice keeps its zeros at once
(see below). Bytes before the first start code after reset or after a clear
are dropped.

In MPEG-2 mode (``mpeg2`` = 1) a segment keeps every byte up to the next start
code prefix. Of a run of n zeros followed by ``01`` (n of 2 or more), the
first n - 2 zeros stay in the ending segment, and a run followed by any other
byte stays whole. Only the two newest zeros of a run can still turn out to be
a prefix, so the stage holds those two and keeps each older zero as soon as
two more zeros follow it. Long stuffing therefore flows into the FIFO at the
word rate. No byte is removed as an emulation byte.

A slice (start code value ``01`` to ``AF``) keeps every zero byte at once,
the two zeros of the next start code prefix included. A slice's last
macroblock can end in the first bits of a byte that is otherwise stuffing,
and at 4 Mbit/s the next start code can follow a picture period later, so a
held zero would keep the macroblock's event far beyond the 8 cycles that the
interface specification gives from the arrival of its last bit. The prefix
zeros add 16 zero bits to the slice, which its end rule (23 zero bits or a
zero rest) reads as stuffing. The stage tracks the segment kind per byte
from the value byte (``slice_q`` between words), so a zero behind a slice's
value byte in the same word is kept as well.

.. list-table:: Zeros ahead of a start code (``xx 00 00 00 01``)
   :header-rows: 1

   * - Mode
     - Bytes kept in the ending segment
   * - H.264
     - ``xx``
   * - MPEG-2, not a slice
     - ``xx 00``
   * - MPEG-2 slice
     - ``xx 00 00 00``

The MPEG-2 terms are ORs of registered byte flags beside the H.264 release
terms, and with ``mpeg2`` = 0 they vanish, so the H.264 logic is the same as
without them. They stay off the front end's worst path, which runs from the
window count through ``fifo_room`` into the word take (see *Synthesis
estimate*).

The stage forms six candidate slots (two held zeros and the four bytes) with
a keep flag each. It takes the word only if the FIFO has room for every kept
slot after this edge's departures (``fifo_room``), and otherwise the word
waits in the input register. Only the FIFO count waits for the take. The
places above the bytes that stay load the kept slots and their first flags
whether or not the word is taken, because no byte or flag at or above the
count is ever read, so the FIFO room reaches 4 count registers and not the
72 data and flag registers.

Byte FIFO and window refill
---------------------------

The byte FIFO holds eight bytes with the head at place 0. Each byte carries a
flag that marks the first byte of a segment. The flag
``segment_closed`` (a start code has been seen after the last byte written)
tells whether the last segment in the FIFO is complete. New bytes are placed
behind the bytes that stay by comparing each kept slot's rank with the place
less the number of bytes that stay, so no adder follows the keep flags.

The window is a 64-bit register with its next bit in bit 63 and a 7-bit count
of valid bits (``win_bits``, 0 to 64). Bits below the count are zero. At each
edge the window is refilled and then shifted:

#. The byte mask selects the FIFO bytes that move. A byte moves if it belongs
   to the window's segment (no first flag at or before it) and fits behind
   the valid bits (``count_q`` <= 56 - 8 times its place). Both conditions
   are thermometer codes of registered state, and so is the mask. The number
   of bytes that move is read from the edge of the mask's run of ones, so no
   adder tree stands before the FIFO room.
#. The masked bytes are shifted right by ``count_q`` and ORed into the
   window. The count grows by 8 for each byte. The shift is two AND-OR
   stages (whole bytes, then 0 to 7 bits) over one-hot selects decoded from
   the registered count, in a module of its own (``bs_window_fill``). Held
   H.264 zeros that the window shows early raise the count by 8 each and
   need no data.
#. The result is shifted left by ``take_len``, and ``take_len`` is
   subtracted from the count.

Only the last step depends on ``take_len``. It shifts in two stages, each an
AND-OR over a one-hot select decoded from three bits of ``take_len`` (a shift
of 0 to 7 bits, then one of 0 to 56 bits in steps of 8), which is shallower
than six levels of multiplexers. A clear or a skip clears every coarse
select, which empties the window, and the count is cleared beside it, so
no multiplexer follows the shift. The shift and the 7-bit subtraction
have a module of their own (``bs_window_advance``). Synthesis maps every
module against its own worst path, and beside the refill's deeper shift,
which starts from registers, the late length would be mapped for area rather
than depth. The refill position is the registered count, so bytes left by a
short word or by a removed emulation byte join the window in the next cycle
without waiting for a full word.

Segment boundaries
------------------

The front end sets ``win_end`` when every byte of the segment has moved into
the window and the segment is closed. Once the segment has been consumed
(``win_end`` with ``win_bits`` = 0) the window shows that state for at
least one cycle and then loads the next segment from the FIFO head, with
``win_first`` set until the first bit is taken. The window therefore never
holds bits of two segments, and every segment ends with one cycle of
``win_end`` with no bits.

``skip_segment`` clears the window at the next edge. The front end then drops
FIFO bytes up to the next first byte and presents the next segment. A
``skip_segment`` in the cycle that shows the end of a consumed segment is
ignored, because the next segment is loaded at that edge.

Zeros at the end of an H.264 word
---------------------------------

A macroblock can end in a zero byte that ends a stream word, and the next
word comes about 50 cycles later at 50 Mbit/s, or much later when the demux
pauses. So that the macroblock's event leaves within the 8 cycles that the
interface specification gives, the window shows the zeros that the
start-code stage holds at the end of a word before the next word shows what
they are.

The stage offers its held zeros (``tail_zeros``, at most two) while no
further word is in the lane, that is while the input register, the skid
buffer and the pin register are empty. The window takes them at an edge at
which every FIFO byte moves into it, its segment is open and they fit
behind. Bits beyond the count are zero, so the zeros only raise the count,
and that count comes from registers. The stage counts the zeros that the
window shows (``shown_q``) and does not push them again when the next word
releases the run. A one-byte word ``00`` leaves the run open, and its zero
is shown as well once the lane is idle again.

.. list-table::
   :header-rows: 1

   * - Next bytes after ``xx 00``
     - The shown zero
   * - a nonzero byte other than ``01``, or ``00 03``
     - stays in the NAL unit (with ``00 03`` the ``03`` is an emulation byte)
   * - ``00 01`` or ``00 00`` (start code, trailing zeros)
     - is withdrawn

When the next word drops the run, by a third zero or by the ``01`` of a
start code, the stage asks the window to withdraw the shown zeros
(``tail_withdraw``) in the first cycle in which that word is in the input
register, whether or not it is taken then. The window lowers its count by the
shown zeros that are still in it at that edge (E2 of the dropping word). They
are the last bits of the window, because no byte of the segment follows
them. If the consumer takes some of them in the same cycle, the count stops
at zero (``clamp`` of ``bs_window_advance``), so a consumer that has read
into them sees the segment end where it stands. The clamp joins the clear in
the count's last select and leaves the window data alone, because every bit
behind the shown zeros is zero.

The H.264 parser lets the stage offer its held zeros only in slice data
(``win_show_tail``, registered from the parser state; it gates the stage's
``input_idle``). A header element that needs the zeros therefore waits for
the next word, as it did before the zeros were shown, and no outcome of a
header is taken on zeros that may still be a start code prefix.

A well-formed NAL unit ends with ``rbsp_stop_one_bit``, and the parsers read
no bit after it, so a withdrawn zero never changes what they report. A
decoder takes bits of a shown zero that is later withdrawn only in slice
data that is cut inside an element, for example a slice cut one I_PCM sample
short, and before the next word arrives this cannot be told apart from a
macroblock that ends in the zero. The front end therefore tells the H.264
parser when a decoder has read into the shown zeros and when they are
withdrawn:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``win_tail_taken``
     - The window holds fewer bits than the shown zeros (``shown_q``), or the
       clamp acted at the last edge (``beyond_q``). Decoded from registers.
   * - ``win_tail_dropped``
     - The window withdrew shown zeros at the last edge (``withdrawn_q``).

The parser notes the element and the macroblock of the codeword taken in
the cycle before ``win_tail_taken`` first rises, and forgets the note when
the shown zeros are released. If they are withdrawn instead, the NAL unit
ended inside the noted element, and a ``SYNTAX_TRUNCATED`` of that NAL unit
carries the noted element and macroblock (see the H.264 parser's chapter).

Buffer-model feed
-----------------

``bm_valid`` is registered in the cycle after the lane takes a word from the
pin register, with ``bm_bits`` = 8 times (``es_bytes`` + 1) and the word's
``es_dts_valid`` and ``es_dts``. A disabled lane gives no ``bm_valid``.

Record FIFO
-----------

``lane_rec`` registers every record on entry and holds four records behind
the entry register, an output register and three store entries. A record
that the parser gives at an edge is in the entry register in the next cycle
and, when the FIFO is empty, in the output register (``rec_valid``, ``rec``)
one cycle later. The output register is the lane output register of the
event-latency path.

The entry register completes the record. The parser forms a record in the
cycle of its last codeword, but the late fields of that codeword come one
cycle later, so the FIFO adds them on the way from the entry register into
the store.

.. list-table::
   :header-rows: 1

   * - Field
     - Value written into the store
   * - ``mb_bits``
     - the parser's count before the last codeword plus that codeword's
       length (``rec_take``), saturating at 65535
   * - ``max_level``, ``run_fault``
     - ``coef_vld``'s ``mb_max_level`` and ``mb_run_fault`` of the cycle
       after the record, for a macroblock record
   * - other fields
     - as the parser gave them

The entry register never waits. ``in_ready`` (the parser's ``rec_ready``) is
high while the store holds at most one record, or two with the entry register
empty, so the store always has room for the record in the entry register. It
comes from registered state, so it never depends on the arbiter's
``rec_ready`` in the same cycle.

The read side takes only registers from the arbiter. ``rec_ready`` is the
arbiter's grant register, and the output register reloads at the end of a
granted cycle whether or not the checks took the record, because the arbiter
keeps a record that they refuse. The arbiter grants one cycle ahead, so the
FIFO gives it ``rec_valid_next``, the D input of the ``rec_valid`` register,
which comes from the grant register, the store count, the entry register's
valid flag and ``lane_clear``. A record that reaches the output register at
an edge can therefore be granted for the cycle that follows that edge, as
with a combinational handshake.

The parser's ``rec_valid`` arrives late in the cycle, because a macroblock
record can follow the last codeword of a block. The entry register therefore
loads the parser's record in every cycle, and only its valid flag depends on
the parser's. An output register without ``rec_valid`` holds no defined
record.

``picture_count`` is cleared with the lane. At an edge that writes a record
into the FIFO it loads that record's ``pic_count`` field, and in a cycle in
which the entry register, the store and the output register are all empty it
loads the parser's own count from the ``pic_count`` field of ``in_rec``.
Because a slice record carries the count from its own slice header, the
register equals the parser's count once the lane's records have drained, and
while records wait it can trail the parser by a picture. The second load is
needed because a slice that is skipped without an event (on an unknown PPS,
for example) still raises the parser's count but gives no record, and without
it a lane whose last NAL unit is such a slice reads one picture less than the
interface specification. The field comes from the parser's count register
through the standard select, so the load is not on the late record path. The
count that an event carries is still the one in its record. ``cfg_regs``
reads the register as ``PICTURE_COUNT``.

Header parser shell
-------------------

``hdr_parser`` holds ``h264_syntax`` (``u_h264``) and ``mpeg2_syntax``
(``u_mpeg2``). The module whose ``active`` input is low holds its reset state,
apart from the H.264 module's 4:4:4 marks of the stored SPS (see the chapter
*H.264 syntax parser*). Every output of the shell is the active module's
output, except the neighbour unit's context below. The selects are two copies
of ``mpeg2`` of their own, ``mpeg2_select_block`` for the outputs toward
``coef_vld`` and ``mpeg2_select_record`` for the store requests and the
records, so that the copy that drives the syntax modules' ``active`` inputs
does not also drive some 200 multiplexers. The lane's ``take_len`` is
``coef_take_len`` while ``blk_start`` or ``blk_busy`` is high and the active
syntax module's ``take_len`` otherwise. The owner comes from registers, so the
selection is one AND-OR gate on each length bit.

``coef_vld`` reads ``pic_start``, ``pic_width_mbs``, ``pic_mbaff``,
``slice_first_mb``, ``mb_addr``, ``mb_field``, ``mb_field_valid``,
``mb_pcm``, ``skip_start``, ``skip_first`` and ``skip_count`` only in its
neighbour unit, which ignores every one of them in MPEG-2 mode (each of its
loads and its fetch carry ``!mpeg2``). The shell therefore passes the H.264
module's values of these alone, with no select between the parser's
registers and the neighbour unit's fetch decision.

The shell keeps its own copy of the window and its count for the two syntax
modules. The copy loads the value that the front end's window takes at the
same edge, so both are equal in every cycle. It takes the syntax modules'
loads off the window registers, which then feed ``coef_vld`` alone. Beside
the copy it registers whether the next count is zero (``win_empty``), which
the window's advance gives beside its next count (``win_next_empty``), so the
H.264 module's test of ``more_rbsp_data()`` decodes no count. For the H.264
module it also registers its own first-bit flag and a count that is zero
while the window shows a first bit (``win_segment_bits``), both from the
window's next values (``win_next_first``, ``win_next_bits``), so the H.264
codeword length reads the count from registers beside it. The H.264 module's
short decode and codeword length read the leading bits of the window copy on
ports of their own (``win_short``, ``win_lead``). Separate registers for them
were tried and taken back, because their loads on the window's next value
lengthened the codeword loop more than they shortened the format path.
``rec_valid`` is formed in the shell without a select, because each module
holds its record flags low while it is inactive. Each module gives its records
other than a block's (``rec_early``) and the registered conditions of a
block's record (``rec_block_armed``, and for MPEG-2 ``rec_block_last``), and
the shell completes the block's record from ``blk_done`` and ``blk_fault``
exactly as the module's own ``rec_valid`` does. The block end then passes two
gates on its way into the record FIFO. ``mb_end`` is passed the same way as
the neighbour context. ``coef_vld`` reads it only in H.264 mode, so the shell
passes the H.264 module's ``mb_end`` alone. The MPEG-2 ``mb_end`` follows that
module's block decode, and through the multiplexer it would put the
coefficient decode and the neighbour unit on one path.

Clock gates and lane clear
--------------------------

Each lane unit has its own ``clk_gate``: ``u_gate_frontend``,
``u_gate_parser``, ``u_gate_coef`` (which also clocks the neighbour row
``u_nbr``) and ``u_gate_rec``. ``scan_en`` opens all of them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``enabled_q``
     - ``lane_enable`` registered on the ungated clock
   * - ``lane_clear``
     - ``enabled_q`` and not ``lane_enable``, high for the first cycle after
       the lane is disabled
   * - gate enable
     - ``lane_enable`` or ``enabled_q``

When the lane is disabled the gates stay open for one more edge, at which
``lane_clear`` resets every unit synchronously. The clocks then stop, and the
lane rests in its reset state, so an enabled lane always starts from reset.
It drops bytes up to the next start code, and the parameter-set store's
sweep (see the chapter *Common units*) makes every parameter set of the lane
unknown. The record arbiter takes no record of a disabled lane, so the record
that is still in the output register in the clear cycle is dropped with the
others and never reaches the checks. The only registers on the ungated clock
are ``enabled_q``, the six copies of ``mpeg2`` and the three handshake
registers of the front end.

``mpeg2`` selects between the standards in every unit, so the lane registers
it once for each unit, and each unit reads its own copy
(``u_mpeg2_frontend``, ``u_mpeg2_parser``, ``u_mpeg2_coef``, and the
parser shell's selects ``u_mpeg2_select_block`` and
``u_mpeg2_select_record``). The neighbour unit's ``skip_ready`` and
``nbr_ready`` take a copy of their own (``u_mpeg2_handshake``), because both
reach the H.264 module's acceptance. A single copy
drove the buffer trees of all three units and started some of the lane's
longest paths. The copies are ``config_copy`` instances, which synthesis does
not merge. The configuration register's wire ends at three flops beside the
lane, and a change of ``LANE_CONFIG`` reaches the units one cycle later.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock and synchronized reset
   * - ``scan_en``
     - 1
     - in
     - opens the clock gates
   * - ``lane_enable``, ``mpeg2``
     - 1, 1
     - in
     - ``LANE_ENABLE`` bit and ``LANE_CONFIG`` bit 0
   * - ``es_valid``, ``es_data``, ``es_bytes``, ``es_dts_valid``, ``es_dts``
     - 1, 32, 2, 1, 33
     - in
     - stream pins after their pin registers
   * - ``es_ready``
     - 1
     - out
     - to the pin register of ``es_ready``
   * - ``bm_valid``, ``bm_bits``, ``bm_au_start``, ``bm_au_dts``
     - 1, 6, 1, 33
     - out
     - buffer-model feed
   * - ``ps_*``
     - see *Unit interfaces*
     - in, out
     - parameter-set store requests
   * - ``rec_valid``, ``rec``, ``rec_ready``
     - 1, ``lane_rec_t``, 1
     - out, out, in
     - records to the arbiter, ``rec_ready`` from its grant register
   * - ``rec_valid_next``
     - 1
     - out
     - ``rec_valid`` of the next cycle, for the arbiter's grant
   * - ``picture_count``
     - 20
     - out
     - the lane's picture count, for ``PICTURE_COUNT``

The parameters ``SPS_IDS`` and ``PPS_IDS`` pass to both syntax modules.

Verification
------------

The unit bench in ``tb/unit/bs_frontend`` drives the front end through the pin
registers with a behavioural clock gate and lane clear. It writes random NAL
units and MPEG-2 segments, codes them with emulation prevention, three-byte
and four-byte start codes and trailing zeros, and checks every window bit
against a reference model that parses the raw bytes. MPEG-2 segments end in
one zero byte, a few zeros or stuffing of up to 126 zeros, and carry runs of 3
to 40 zeros ended by a byte other than ``01``. The model splits MPEG-2
segments by the rule above and H.264 NAL units by dropping the zeros ahead of
a start code. Words carry random byte counts and arrive at full rate, at
random gaps or one every 51 cycles. The consumer takes random lengths up to 32
bits, stalls for up to 40 cycles, and skips segments. The bench also checks
the buffer-model feed, that the skid buffer never overflows, that a disabled
lane keeps ``es_ready`` high and drops its words, and a clear in mid-traffic.
An H.264 segment may show, and its consumer may take, the first two zeros
behind its NAL unit when each ended a word before the word that drops them.
The bench accepts them as zero bits until two edges after the port took the
dropping word, and a segment end at the consumer's position when it has
taken some. In the two phases paced at one word every 51 cycles every byte
of an H.264 NAL unit and of an MPEG-2 slice must be decodable three cycles
after the word that carries it (design review, row 30). The bench fails if a
coverage point (window full and empty, skid buffer full, FIFO full,
``es_ready`` low, skips, emulation bytes, four-byte start codes, trailing
zeros, short words, MPEG-2 segments ending in zeros, stuffing and zero runs
inside a segment, and held zeros shown, released, released by an emulation
byte, withdrawn and taken behind the NAL unit, and one shown zero followed by
a word that starts with a second zero and keeps the run) is not reached.

Run ``tb/unit/bs_frontend/run.sh`` (seeds 1 to 3, about three minutes each)
or give seeds as arguments. ``BUILD_DIR`` sets the build folder
(``build/unit`` by default). ``run.sh --mutant NAME`` runs the bench on a
copy of the RTL with one fault put in. Each of these runs must fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
   * - ``keep_emulation``
     - emulation-prevention bytes are kept
   * - ``skid_overrun``
     - ``es_ready`` grants one word more than the lane holds
   * - ``room_off_by_one``
     - the window takes a byte more than fits
   * - ``mpeg2_drop_zeros``
     - MPEG-2 drops the zeros ahead of a start code, as H.264 does
   * - ``mpeg2_keep_prefix``
     - MPEG-2 keeps the first zero of a start code prefix
   * - ``mpeg2_release_absent``
     - a zero beyond ``es_bytes`` releases the held MPEG-2 zeros
   * - ``tail_not_shown``
     - held H.264 zeros wait for the next word
   * - ``tail_not_withdrawn``
     - shown zeros stay in the NAL unit when the next word drops them
   * - ``tail_pushed_again``
     - a shown zero is pushed again when the next word releases it
   * - ``tail_dropped_by_zero``
     - the first or second zero of a run drops the held zeros, and a third
       zero does not

The record FIFO has its own bench in ``tb/unit/lane_rec``, written from the
*Record FIFO* section above. It clocks the FIFO through a ``clk_gate`` that
follows the lane enable as ``vld_lane`` does, offers records with random
fields and holds each until ``in_ready`` takes it, and grants from a register
set from ``rec_valid_next`` one cycle ahead, as the arbiter does, and only
for a lane that stays enabled. A reference model of an entry register, an
output register and a store of three predicts every cycle: ``in_ready``,
``rec_valid`` and the whole record in the output register (the saturated
bit count, and the late level and run fault of macroblock records only),
``rec_valid_next`` one cycle ahead, and ``picture_count``. The traffic runs
with grants from none to every cycle, and the bench checks that four records
fill the FIFO. The lane is then disabled 40 times, mostly while it holds four
faulty macroblock records and with a record offered in the clear cycle, kept
disabled for up to 30 cycles and enabled again, and ``rst_n`` is pulsed ten
times in mid-traffic. Every record carries its offer number, and a record in
the output register after an enable or a reset that was offered before it is
reported as stale. The bench fails if a coverage point (a full store,
saturated and late fields, records straight to the output register, one
record a cycle, a load of the parser's count while empty, clears with
records held and disables with four faulty macroblocks held) is not
reached.

Run ``tb/unit/lane_rec/run.sh`` (about 20 s with the build, ``--seed N`` for
another seed). ``run.sh --mutant NAME`` runs the bench on a copy of
``lane_rec`` with one fault put in. Each of these runs fails, except the last,
which is proved equivalent (see *Surviving mutants* in the verification
chapter).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - First errors
   * - ``clear_keeps_store``
     - ``lane_clear`` leaves the store count
     - ``in_ready`` low after the clear, stale records after the enable
   * - ``valid_after_clear``
     - ``rec_valid_next`` ignores ``lane_clear``
     - ``rec_valid_next`` high in the clear cycle, stale records after the
       enable
   * - ``no_saturation``
     - the bit count wraps
     - a record with 46 bits where 65535 is expected
   * - ``level_every_kind``
     - every kind takes the late level and run fault
     - a slice record with the late level
   * - ``ready_one_more``
     - ``in_ready`` with two stored records and a full entry register
     - ``in_ready`` high with two stored records and a full entry register
   * - ``count_empty_load``
     - ``picture_count`` never loads the parser's count
     - ``picture_count`` 0 where 1 is expected
   * - ``count_every_cycle``
     - ``picture_count`` loads the entry register's field in every cycle
     - ``picture_count`` 2 where 1 is expected
   * - ``pop_without_valid``
     - ``pop`` without its ``rec_valid`` term
     - none, the bench passes

The lane bench in ``tb/unit/lane`` runs three lanes with the record arbiter,
the legality unit and the parameter-set stores. Its streams and expected
events come from the reference model (``lane_vectors.py``). It disables an
H.264 lane while its record FIFO and skid buffer are full and the legality
unit is between two events of one of its records, offers the disabled lane 300
cycles of words, and then enables it for a program that begins in the middle
of a NAL unit. The bench holds ``LANE_ENABLE`` in a register that loads its
next value, as ``cfg_regs`` does, and clears lane 2's next value in the cycle
in which the checks hold one of its records, so the disable lands between two
events of that record. It then pulses ``rst_n``, and later disables and
enables every lane, and each time sends programs whose first picture comes
before their parameter sets or sequence header. The first picture of each
such program must give no event, so the expected events are the model's for
the rest of the program, with the picture count one higher.

Five more phases follow. In the first, lanes 0 and 2 are enabled in MPEG-2 and
take the start of a sequence header (cut inside ``vertical_size_value``) or
of a sequence extension, and lane 1 is enabled in H.264 and takes the start
of a PPS. After 2,000 cycles ``LANE_CONFIG`` of every lane is switched to the
other standard, with the lanes enabled, and each lane is sent a program of
that standard, whose events must be the model's for that program alone. In
the second, the H.264 lanes get pictures whose first slice is skipped
without an event: it refers to a PPS that never arrives, to a PPS id beyond
the store, to a PPS whose SPS never arrives, or it is a redundant slice.
Each such picture follows a picture whose every macroblock is coded, so a
lane that checks the next slice's address against the previous picture gives
``MB_ADDRESS``. In the third, lane 0 is enabled in MPEG-2 and lane 1 in H.264,
and each parses a program of two pictures, is switched to the other standard
and sent a program of it, and is switched back and sent a program of the
first standard. Every switch clears the picture count, so the events of each
program must be the model's for that program alone. After each program the
bench also reads ``picture_count``, which must equal the program's picture
count, and the legality unit's ``mb_count``, which must equal the coded
macroblocks of all programs since the enable. In the fourth, lane 1 is
enabled in MPEG-2 and gets four streams at full rate in words of four bytes,
each with an empty picture start code at another byte of a word and the next
picture right behind it, and must give the model's events,
``SYNTAX_TRUNCATED`` with element 0 for the empty picture among them. In the
fifth, lane 2 parses SPS 0, PPS 0 and the first picture of an H.264 program,
is switched to MPEG-2 for 200 cycles and back without a word, and is sent
the rest of the program, which must give the model's events for it with the
picture count starting again from 1.

In the last, lane 0 gets H.264 NAL units cut short, each of whose last
byte ends a word together with the first zero of the next start code, with
the next word 60 cycles later. In slice data the window shows that zero
meanwhile, and the lane's events must be the model's, which names the
element in which each unit really ends. The streams are an SPS cut after its constraint-flag
byte (``00 00 01 67``, then ``4D 40 00``, 0x10 expected), an SPS, a PPS, an
IDR slice and a P slice each cut after every byte in turn (slice headers and
slice data), and a slice cut after the second last sample of its first
I_PCM macroblock, which the lane completes on the shown zero before it
reports the truncation at macroblock 0 with element 0x51. The unit streams
end with whole parameter sets and a picture, whose events must follow.
Five header streams then start 300 cycles after the enable, so that the
store's clear has ended and the parser has reached the cut element when the
pause begins. Three cut a non-IDR slice inside ``pic_parameter_set_id``
(bits ``01``, with SPS 0 and PPS 2 known and no PPS 1): with the words
``99 00`` or ``00 01 01 99`` and ``00`` before the pause, and behind a PPS 1
that fails its range check. Each must give ``SYNTAX_TRUNCATED`` with 0x32.
Two cut a PPS inside ``second_chroma_qp_index_offset``, with the word
``89 F1 00`` or the words ``89 F1`` and ``00`` before the pause, and must
give ``SYNTAX_TRUNCATED`` with 0x28. The stream script stops if the model
gives another last event.

The bench fails if the arbiter offers a record of a disabled lane, if a
disabled lane gets a store grant, holds ``es_ready`` low or feeds the buffer
model, if an enabled lane with words left takes none for 50,000 cycles, if
any lane's events differ from the model's, or if a count of the third of
these phases differs.

Run ``tb/unit/lane/run.sh`` (seeds 1 and 2) or give seeds as arguments.

Synthesis estimate
------------------

The flow's synthesis script (``read_slang``, the delay-driven ABC script
``flow/abc_delay.script``, ``sky130_fd_sc_hd`` at ss, 1.60 V, 100 C) gave the
front end 4,941 cells (39,100 um2), of which ``bs_window`` takes 3,741 and
``bs_start_code`` 216, before the window showed held H.264 zeros early. In a
synthesis of the front end alone with the same script, flattened, that logic
adds about 100 cells (3,970 to 4,074), and the path from ``take_len`` to the
count keeps its slack (1.07 ns before and 1.24 ns after, without wires). These
are estimates as well. An earlier mapping with the default ABC script gave the
record FIFO about 950 cells and the parser shell about 250.

A trial placement and repair of the front end alone, with estimated wire
parasitics, the 1.113 late cell derate, the 1.05 late net derate and 0.4 ns
uncertainty, leaves the worst register path 0.05 ns short of 12.5 ns. That
path starts at the window count, which sets the bytes that leave the FIFO
and so ``fifo_room``, and runs through the word take of the start-code stage
into the FIFO's write selects. ``take_len`` reaches the window and count
registers in 4.8 ns, which leaves the consumer's decode about 7 ns of the
derated cycle. These figures are estimates only.

A placement of the whole lane with its neighbour-row SRAM, with the same
derates and wire estimates, ten passes of setup repair and no clock tree,
gives the figures below. The lane is synthesized with the flow's script and
``LANES`` = 3 parameters. The first column is the lane before the neighbour
fetch, the block registers and the record inputs were reworked as described in
this chapter and in the unit chapters. The figures are estimates. Setup repair
leaves a few long chains of small buffers, so a single path can vary by
several nanoseconds from run to run. The loop does not close yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells of the lane, synthesized
     - 28,655
     - 28,952
   * - Worst setup slack of the lane
     - -8.03 ns
     - -5.47 ns
   * - Total negative slack
     - -6,231 ns
     - -3,925 ns
   * - Window register to window register
     - -4.86 ns
     - -4.15 ns
   * - Neighbour fetch (``above_row``, ``nbr_ok``)
     - -8.03 ns
     - -3.29 ns
   * - Read enable of the neighbour-row SRAM
     - -7.44 ns
     - -3.31 ns
   * - Block registers (``blk_kind``, ``blk_index``)
     - -6.17 ns
     - -1.14 ns
   * - Record FIFO (``rec``, ``store_q``)
     - -6.48 ns
     - -5.47 ns
   * - H.264 residual call (``call``)
     - -6.03 ns
     - -4.97 ns

These figures predate the rework of the codeword loop described in this
chapter (the window advance module, the parser's copy of the window, the
owner selection and the record FIFO's entry register) and in the unit
chapters. The placed figures of the whole block after that rework are in the
run record *Placement after the lane's codeword-loop rework*, and the loop's
placed budget is in the specification, section *The codeword loop*.
