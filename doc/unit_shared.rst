Common units
============

Behind the lanes sit the units that every lane uses: the record arbiter and
the legality checks, the buffer models with the bucket store, the two
parameter-set stores, the event queue, the configuration registers, the ring
node and the system time counter. All of them except the ring node and the
system time counter run on ``clk``. Their pipelines and the crossings between
the clock domains are given below, with the figures that you need to verify
the block at its ports. What the units check is specified in the chapter
*Interface specification*.

Each unit in the ``clk`` domain has one clock gate (``u_clock_gate``), except
the record arbiter, whose grant register loads in every cycle. The buffer
models also gate each lane's start places
(``g_lane[n].g_slot[k].u_slot_gate``), its last DTS and tail
(``g_lane[n].u_dts_gate``) and its head (``g_lane[n].u_head_gate``), which
load only at a start or when the head leaves. ``scan_en`` opens every gate.

.. list-table:: Clock gates
   :header-rows: 1

   * - Unit
     - The gate is open while
   * - ``legality``
     - a record is offered, an event is in the result register, or a lane
       has just been disabled
   * - ``buf_model``
     - a stream word arrives, the time steps, an offset or a size is
       written, a start or an event waits or a head has just left, and for
       ``LANES`` + 1 service times after that
   * - ``ps_store``
     - an enabled lane requests either port, a sweep runs or starts, or
       read data is on its way
   * - ``event_queue``
     - an event arrives or anything is held in the queue
   * - ``cfg_regs``
     - a ring write to a valid address is performed

Event path
----------

A macroblock record takes four cycles from the lane's output register to the
event port. Each stage is one register, and none can be left out.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Logic in front of it
   * - 1
     - lane output register (``lane_rec``)
     -
   * - 2
     - legality result register
     - the record of the lane granted one cycle earlier, or the oldest skid
       entry, the lane's limits and order state, the checks
   * - 3
     - input FIFO of the event queue (the bypass register)
     - event formatting
   * - 4
     - port register (``ev_valid``, ``ev_data``)
     - bypass of the SRAM while the queue behind the port is empty

Record arbiter and legality
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one cycle ahead. In each cycle it picks the first lane
whose output register will hold a record in the next cycle
(``rec_valid_next``), starting after the lane that was granted last, and
registers the grant. In the granted cycle the lane's record goes to the
legality unit, and the lane gives it up at the end of that cycle. The
legality unit checks the record in the same cycle and registers at most one
event. The grant therefore costs no cycle on the event path, and no signal of
the arbiter or the checks reaches a lane's record FIFO without a register.

A record that the legality unit does not take in its granted cycle moves into
the arbiter's two-entry skid, and the skid's oldest entry is offered before
any lane. A macroblock record with several faults gives ``COEF_RANGE``,
``RUN_RANGE`` and ``MB_BITS`` in successive cycles, and until its last event
the unit holds ``rec_ready`` low, so the record stays at the head of the skid.
A new grant is given only while the skid entries and the grant in flight
number at most one, so the record of every grant finds a free entry.
Records are checked in the order of their grants.

.. list-table:: Arbiter registers
   :header-rows: 1

   * - Register
     - Contents
   * - ``next_lane``
     - first lane of the next rotation
   * - ``grant_valid``, ``grant_lane``, ``lane_ready``
     - the lane granted for this cycle, encoded and one-hot
   * - ``skid_valid``, ``skid_rec``, ``skid_lane``, ``skid_head``
     - two records that were not taken in their granted cycle, oldest at
       ``skid_head``
   * - ``gap``
     - the offer is empty in this cycle

The arbiter reads ``LANE_ENABLE`` as the value that it takes at the next
edge (``lane_enable_next`` of ``cfg_regs``), because it grants one cycle
ahead. It never grants a lane for a cycle in which the lane is disabled, so
the record that is still in the lane's output register in its clear cycle
never reaches the checks, and it drops every skid entry of a lane at the edge
at which the lane is disabled. When the dropped record was on offer and not
taken, the arbiter offers nothing in the next cycle (``gap``). The unit then
clears its flags of the faults already reported, which would otherwise
suppress those faults in the next record of another lane.

With every lane loaded and no faults, the arbiter grants one record a cycle
in rotation. After a record that the checks held, the skid drains first, and
a grant that waited for it resumes in the cycle after the skid holds a single
entry, so the skid adds no empty cycle.

The result register waits for the event queue. While the queue refuses its
event (``event_ready`` low), the unit keeps the event, holds ``rec_ready``
low and neither checks nor counts the record on offer. The arbiter keeps
that record in its skid, and later records wait in the lanes' record FIFOs,
which stall their lanes when they fill.

For each lane the unit keeps the address of the last coded macroblock of the
picture with a valid flag, and ``MB_COUNT``. A slice record with
``new_picture`` clears the flag. The parsers set ``new_picture`` on the first
slice record of a picture, also when the slice that started the picture sent
no record. A slice that raised ``MB_ADDRESS`` clears the flag too, and so
does a fault record with macroblock address 8191 (a fault in a parameter set,
in a slice header or at the end of the slice data). A slice whose header
breaks off therefore leaves the next slice unchecked, even when its
``first_mb_in_slice`` of 0 has counted a new picture. ``MB_COUNT`` counts
modulo 2^32 and is cleared while the lane is disabled.

Event queue
~~~~~~~~~~~

The queue holds events in four places, in this order from the port:

.. list-table::
   :header-rows: 1

   * - Place
     - Events
     - Contents
   * - port register and second-word register
     - 1
     - the event being sent, first word at the port
   * - read-ahead entries
     - 2
     - events read from the SRAM, two words each
   * - SRAM (``u_evq``)
     - 256
     - two words an event, first word at an even address
   * - input FIFO
     - 8
     - formatted events, the head is the bypass register

The queue therefore holds exactly **267 events** before it drops one, at any
rate of arrival. The count includes the event whose first word waits at the
port. When the port stalls on an event's second word, only that word stays
at the port, and the queue holds 266 further events. ``QUEUE_LEVEL`` counts
the events in the SRAM only, so it reads 256 when the queue is full.

The legality unit and the buffer models each offer one event with a
valid/ready pair (``check_ready``, ``bucket_ready``). An event is taken
whenever the input FIFO has a free place. With two free places both events
of a cycle are taken, the legality event first. A single free place goes to
the legality event, unless the buffer-model event was refused in the cycle
before. While the FIFO is full and the queue still has room, both readies
are low and the sources wait. The queue is full when the FIFO, the SRAM,
both read-ahead entries and the port register are occupied. Both readies
are then high, and every event that arrives is dropped and counted, so a
stalled port holds up the lanes only until the queue has filled.

The readies are formed from registers alone. Free places are counted at the
start of the cycle, and a place that the FIFO frees in a cycle is offered in
the next one. ``ev_ready`` therefore never reaches the legality unit, the
buffer models or the lanes.

The pending ``EVENTS_LOST`` event is written only in a cycle in which the
FIFO has a free place and neither source offers an event, so it never takes
a place from a real event. Its count keeps growing until then and saturates
at 262143.

The head of the input FIFO goes straight to the port register when the SRAM,
the read-ahead entries and the second-word register are empty and the port
register is free. Otherwise it waits up to two cycles for the port, and then
goes through the SRAM, so that a stalled port never holds the FIFO while the
SRAM has room. The SRAM writer takes two cycles for an event. An event counts
in the SRAM once its second word is written and leaves it once its second
word is read, so port 0 never writes a word that port 1 is reading. The
reader starts an event when a read-ahead entry is free and registers each
word into the entry in the cycle after its read. The port register takes a
whole event at once and leaves its second word in the second-word register.

The SRAM takes one event every second cycle, which is also the rate of the
port. A faster burst fills the input FIFO and then makes the sources wait.

``ev_ready`` goes from its pin to the load enables of the port register and
the second-word register, and to the pops of the read-ahead entries and the
input FIFO, but not to the readies. These paths have the 6.5 ns that the
event-port budget leaves. A registered copy of ``ev_ready`` cannot be used,
because the port register must change at the edge at which it is taken, or
the same word would be taken again.

Buffer models
~~~~~~~~~~~~~

The buffer models keep each lane's running byte count, its access unit
index and the head and tail of its ring of pending access units in
registers. The rest of the ring lives in the bucket store (``u_bucket``), one
word for each pending access unit after the head. Two engines share the
store. The start engine checks each new access unit and appends it to the
ring, and the service reads the ring of one lane after the other and
removes the head when it is due.

.. list-table:: Lane registers
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``total``
     - 31
     - bytes since the lane was enabled, modulo 2^31
   * - start places
     - 2 x 72
     - DTS, ``total`` before the start word, blind and stepped flags, and
       the count of starts folded into it
   * - ``index``
     - 18
     - index of the newest start that the engine has taken
   * - ``last_dts``, ``has_previous``
     - 33, 1
     - DTS of that start, for the order check
   * - ``head_dts``, ``head_count``
     - 33, 31
     - DTS of the head and ``total`` at its first word
   * - ``tail_dts``, ``tail_count``
     - 33, 31
     - DTS under which the tail leaves, and ``total`` at its first word
   * - ``head_pointer``, ``tail_pointer``, ``stored``
     - 7, 7, 1 (6, 6, 1 with five lanes)
     - ring position of the entry after the head and of the next free
       entry, and whether the model holds a head
   * - ``suspended``
     - 1
     - set by a time-base restart until ``TIME_OFFSET_LOW`` is written
   * - ``tail_underflow``, ``overflowing``
     - 1, 1
     - underflow of the newest access unit reported, overflow reported
       (cleared by a service or a start that finds the fullness within
       ``BUFFER_SIZE``, or by a write of a size that holds it)
   * - ``time_base_waiting``
     - 1
     - ``TIME_BASE`` not yet in the output register

The counts are in bytes because ``bm_bits`` is always a multiple of 8. The
fullness is the counted bytes minus ``head_count``, so no count is ever
updated in the store. The registers of the head, the tail and the last DTS
load through their own clock gates (``u_head_gate`` and ``u_dts_gate`` in
each ``g_lane[n]``).

Ring depth
^^^^^^^^^^

The ring must hold every access unit whose DTS has not yet passed. For a
stream with at most *R* access units a second and a delay of at most *D*
from an access unit's first byte to its DTS, that is at most ceil(*D* x *R*)
access units, the one that is starting included.

ITU-T H.222.0 | ISO/IEC 13818-1, clause 2.4.2.6, limits the delay through
the elementary-stream buffer of the target decoder to 1 s for ITU-T H.262
video and to 10 s for ISO/IEC 14496 streams, which include ITU-T H.264
video. ITU-T H.264, clause A.3.1 item a, allows up to 172 access units a
second at every level that the block supports, and an H.262 stream at 60
frames a second coded as field pictures gives 120 starts a second when the
demultiplexer marks each field. The worst legal case therefore needs 1,720
pending access units, which the 256-word store cannot hold even for one
lane, so no exact fit exists.

The ring is sized instead for the broadcast formats, whose access unit
rate is at most 60 a second (one per frame at up to 60 Hz, or one per field
of interlaced video at 59.94 Hz). A ring of 64 pending access units then
covers the full 1 s of H.262 at every such rate, and H.264 delays up to
2.56 s at 25, 2.13 s at 30 and 1.07 s at 60 access units a second (for
example a 1080-line Level 4 stream at 8 Mbit/s with a 16 Mbit CPB, which
holds 2 s or 50 access units at 25 pictures a second). The store holds one
entry more than that, for a head that has become due but not yet left. It
leaves at the lane's next service that no start of the lane overtakes,
normally within 9 ``LANES`` cycles, while the DTS values of a legal stream
lie at least one tick (888 ``clk`` cycles) apart. With five lanes the slice
holds half as many.

.. list-table:: Bucket store layout
   :header-rows: 1

   * - ``LANES``
     - Slice
     - Word address
     - Pending access units
   * - 3 or 4
     - 64 words
     - 64 *lane* + *position*
     - 65 held, 64 supported
   * - 5
     - 32 words
     - 32 *lane* + *position*
     - 33 held, 32 supported

Ring entry
^^^^^^^^^^

An entry is written once, when the next access unit starts, and holds two
steps from the tail, which the engine knows in full at that moment.

.. list-table:: Ring entry
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31:19
     - DTS of the new access unit minus ``tail_dts``, or 0 when the DTS
       steps back
     - 0 to 8191 ticks
   * - 18:0
     - bytes of the tail, ``total`` before the new start minus
       ``tail_count``
     - 0 to 524,287

When the head leaves, the service adds the entry's DTS step to
``head_dts`` and its bytes to ``head_count``, which gives the DTS and the
count of the next access unit exactly.

The DTS field covers a step of 91.0 ms, so every picture or field rate from
11 Hz up fits, including the steps of 4504 and 4505 ticks that 3:2 pulldown
gives at 29.97 Hz (``repeat_first_field``, ITU-T H.262, clause 6.3.10). A step
back, which the lane reports as ``DTS_ORDER``, is stored as 0 and the tail
keeps its DTS, so the access unit leaves right after the one before it, as
it would with full DTS values in ring order.

The size field covers 524,287 bytes (4,194,296 bits). Every bit of an
access unit is in the decoder's buffer at its decoding time, so an access
unit of a stream that does not overflow is no larger than the buffer.
Every access unit therefore fits while ``BUFFER_SIZE`` is 4,194,303 bits or
less, which covers the 1,835,008-bit VBV buffer of H.262 Main profile at
Main level and the H.264 CPB up to Level 2.2 in the Main profile (ITU-T H.264,
Table A-1). With a
larger ``BUFFER_SIZE`` an access unit of more than 524,287 bytes is legal but
is a limit of the block. With the smaller sizes such an access unit has
already made the lane report ``BUFFER_OVERFLOW`` before the next start, since
all its bytes are in the bucket by then.

No split of the 32 bits covers both ranges of the example above in the
worst case (a 16 Mbit access unit needs 21 bits and a 40 ms step 12), so the
split favours the steps, which are fixed by the frame rate, over access
units larger than 4 Mbit, which are rare at the supported rates.

Start engine
^^^^^^^^^^^^

A start word puts its DTS and the lane's ``total`` into a free start place
of its lane, marked blind while the lane is suspended. The place is marked
stepped when the time base steps while its start waits. The engine picks the
next lane with a waiting start, in turn after the lane it served last, and
moves that start into its working register, which frees the place. It then
takes two cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Store write
     - Work
   * - 1
     -
     - lane time minus the DTS (due), the DTS minus ``last_dts`` (order),
       the DTS minus ``tail_dts`` and the bytes of the tail (entry), the
       entries in the ring, the new index, lane time minus ``last_dts``
       (access unit before due), and ``BUFFER_SIZE`` / 8 minus the fullness
       before the start (overflow, in cycle 2 when a size check takes the
       subtractors)
   * - 2
     - the entry at ``tail_pointer``, when it fits
     - ``BUFFER_UNDERFLOW`` and ``BUFFER_OVERFLOW`` of the access unit
       before, with the index before the start, and ``DTS_ORDER``,
       ``BUFFER_UNDERFLOW`` and ``BUFFER_RANGE`` with the new index, into
       the output register in one load, and the ring registers, ``index``
       and ``last_dts``

The lane time is formed in carry-save form from the time base, the offset
and the negated DTS, so the due check takes one adder. A start with events
loads them in cycle 2 when the output register is empty, or when it holds
one event that ``event_ready`` takes in that cycle. Otherwise the engine
waits in cycle 2. A start therefore takes two cycles while no start loads
more than two events and the event queue takes an event every cycle.

When every lane starts an access unit every 2 ``LANES`` cycles, the engine
has no spare cycle, so the cycles in which it waits add up for as long as
the starts keep coming at that rate. The two start places of each lane take
up 2 ``LANES`` such cycles in all (6 with three lanes), for example a
refused event output, and longer waits fold starts (design review row 35).
One more cycle of spacing gives the engine a spare cycle in every 2
``LANES`` + 1, in which the delay drains.

The engine can take a start before the lane's next service, so it checks
the access unit before the start itself, as a service would have done just
before the start word. The fullness before the start is the ``total``
stored with the start minus ``head_count``. When it is above
``BUFFER_SIZE`` and the lane has not reported the overflow yet, the engine
reports ``BUFFER_OVERFLOW``, and when it is not, the lane's overflow flag
is cleared. The access unit before is reported as underflowed when it is
due, has not been reported, and the start is not marked stepped and the
time base does not step in cycle 1. A start that waited across a time step
cannot tell whether the unit was due before it arrived. Since time steps lie
888 cycles apart, a unit that was due before that step has been seen by a
service. These events go into the output register in the same cycle as
the start's own events. Their index is kept in a register of its own
(``output_before_index``), and they leave first.

.. list-table:: Outcome of a start
   :header-rows: 1

   * - Case
     - Outcome
   * - blind (arrived while the lane was suspended, or waiting or at the
       engine at a time-base restart)
     - counted in the index and checked for DTS order
   * - the model holds no head
     - the start becomes the head and is checked for underflow
   * - the entry fits and fewer than 64 (32) entries are in the ring
     - the entry is appended and the start becomes the tail
   * - the ring is full, the DTS step is above 8191 ticks, the tail has
       more than 524,287 bytes, or starts were folded into this one
     - the model restarts: the start becomes the only access unit and
       ``BUFFER_RANGE`` is reported with its index, except when the head
       was the only access unit and has underflowed, before or at this
       start, which loses nothing

Service
^^^^^^^

A service of one lane takes 9 cycles, so each lane is served every
9 ``LANES`` cycles (27 with three lanes). The adder's operands are
registered. Each step loads the operands of the next one through one-hot
selects, and the subtrahend is inverted as it is loaded.

.. list-table:: Service steps
   :header-rows: 1

   * - Step
     - Read
     - Adder result
   * - 0
     - entry at ``head_pointer``
     -
   * - 1
     -
     - lane time = time base + ``TIME_OFFSET``
   * - 2
     -
     - lane time minus ``head_dts`` (head due)
   * - 3
     -
     - lane time minus ``last_dts`` (newest underflowed)
   * - 4
     -
     - ``head_count`` plus the entry's bytes (next count)
   * - 5
     -
     - ``head_dts`` plus the entry's step (next DTS)
   * - 6
     -
     - counted bytes minus ``head_count``, or minus the next count when the
       head leaves (fullness)
   * - 7
     -
     - ``BUFFER_SIZE`` / 8 minus the fullness (overflow compare)
   * - 8
     -
     - head, flags and events to the output register

The entry is registered at the end of step 1 and used from step 3 on. The
service reads only while the ring holds an entry, at ``head_pointer``, and
the engine writes only at ``tail_pointer`` of a ring that is not full, so a
write and a read of one word never meet in one cycle. The counted bytes are
``total``, or, while a start of the lane waits, the count stored with the
oldest waiting start, so that an overflow carries the index that was
current when its bytes arrived. The bytes between a service and a start that
the engine takes before the next service are checked by the engine.

In each service the head leaves when it is due and the ring holds an entry,
so at most one access unit leaves per service. The newest access unit is
reported as underflowed when it is due, no start of the lane is waiting, and
the engine has not taken one (the engine checks it at the next start). A
service commits nothing, and the next service repeats its work, when the
engine finished a start of the same lane during the service or holds one at
its last step, or when the service found an event that the output register
cannot take at the end of the service.

The events of a service go into the output register together with the
index sampled at step 5, in the order time base, DTS order, underflow,
overflow, ``BUFFER_RANGE``. The engine's events go first when both are ready
in one cycle. A ``TIME_BASE`` waits in ``time_base_waiting`` until the
lane's next service or the engine's next load for the lane takes it, so
that it leaves ahead of the events of starts that the engine finishes after
the restart.

.. list-table:: Rules of the implementation
   :header-rows: 1

   * - Case
     - Outcome
   * - bytes that arrive before the first access unit after enable or
       after the offset write that ends a suspension
     - not counted in the fullness
   * - a start that finds both start places of its lane taken
     - folded into the newer place, counted in the index, not checked,
       and the engine's start of that place restarts the model
   * - a model restart with ``BUFFER_RANGE``
     - clears the lane's overflow flag, so an overflow reported before it
       is reported again when the model's own count passes the size
       (design review row 37)
   * - several access units due at once
     - one leaves per service, oldest first
   * - fullness of 2^34 bits or more
     - counts modulo 2^34
   * - a word or a start in the cycle of a time-base restart
     - not counted
   * - starts waiting or at the engine at a time-base restart
     - counted in the index and checked for DTS order. A ``DTS_ORDER`` that
       the engine loads at the restart's edge leaves before ``TIME_BASE``,
       later ones after it
   * - ``TIME_OFFSET_LOW`` written in the cycle of a time-base restart
     - the lane stays suspended
   * - ``TIME_OFFSET`` written while no lane is active
     - used from the next stream word or time step
   * - time base restart or disable during a lane's service
     - what that service found is discarded

The clock gate stays open while a word arrives, the time steps, an offset
or a size is written, a start or an event waits or a head has just left,
and for ``LANES`` + 1 service times after that, so that every lane gets one
complete service after the last change.

A write of ``BUFFER_SIZE`` (``buffer_size_written`` from ``cfg_regs``) is
also checked against the fullness in the cycle after the write, because the
lane's next word can pass the new size before its next service. A size that
holds the counted bytes minus ``head_count`` clears the lane's overflow flag.
A service whose size was written in step 6 or 7, or a start whose size was
written from its cycle 1 until it finishes, compared with the old size, so
it neither reports ``BUFFER_OVERFLOW`` nor sets or clears the flag, and the
lane's next service judges the new size. A head that is due
but has not left yet still counts, so in that case the flag is left to the
service that removes the head.

The check has no subtractors of its own. It takes the engine's fullness and
overflow subtractors, which the engine needs only in cycle 1 of a start.
When a check falls in that cycle, the engine makes its overflow compare in
cycle 2 instead (``engine_over_late``). This gives the same result, because
the start's ``total``, the lane's ``head_count`` and ``stored`` cannot change
between the two cycles, and a size written in cycle 1 makes the compare
stale. A check that meets such a late compare waits one cycle, and then sees
the fullness of that cycle. This can only happen when sizes are written in
two consecutive cycles, which the ring node never does.

A restart of the time base empties the model of each enabled lane and
suspends it. ``total``, the index, ``last_dts`` and ``has_previous`` are
kept, so the DTS order check runs on. The write of the lane's
``TIME_OFFSET_LOW`` clears ``suspended``, and the next start then becomes
the head. Disabling a lane also clears its index, its waiting starts, its
order state and any event that it has not sent.

Parameter-set stores
~~~~~~~~~~~~~~~~~~~~

``ps_seq`` and ``ps_pic`` each have a write arbiter and a read arbiter,
round-robin over the lanes. A grant is given in the cycle of the request, and
the SRAM takes the address at the end of that cycle. Read data is registered
and reaches the lane with ``ps_rd_valid`` two cycles after the grant. A
disabled lane's requests are ignored.

The SRAMs keep their contents over ``rst_n`` and a disable, and hold random
data after power-up. Each lane enable (a rising ``lane_enable``) therefore
starts a sweep, which writes ``0x40000000`` (valid bit clear, bit 30 set) to
every word of the lane's slice in both stores. The sweep is the lane's own
write request in both round-robins, so another lane's write waits as it would
for any write of that lane. A store that has written the current address waits
for the other store, and the sweep ends after the last address of the slice.
Until then the lane's own requests get no grant, so it never reads a word of
the old program or has a new one overwritten. An enable during a sweep starts
the sweep again from address 0.

The sweep was chosen over a valid flag per parameter set because it needs
eleven flops a lane (the last enable, the address, a busy flag and one
written flag for each store) in place of 160 flags a lane and their read
multiplexers.

.. list-table:: Store slices
   :header-rows: 1

   * - ``LANES``
     - Slice
     - Word address
   * - 3 or 4
     - 128 words
     - 128 *lane* + ``ps_*_addr``
   * - 5
     - 64 words
     - 64 *lane* + ``ps_*_addr[5:0]``

The two parsers of a lane share its slices but never a word, so a switch of
``LANE_CONFIG`` leaves the parameter sets of both standards in place.

.. list-table:: Words of a lane's slice
   :header-rows: 1

   * - Store
     - ``ps_*_addr``
     - Contents
   * - ``ps_seq``
     - 4 *id*, 4 *id* + 1
     - words 0 and 1 of H.264 SPS *id*
   * - ``ps_seq``
     - 2
     - MPEG-2 sequence word
   * - ``ps_seq``
     - 4 *id* + 2 for *id* from 1, 4 *id* + 3
     - unused
   * - ``ps_pic``
     - *id*
     - H.264 PPS *id*

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The held address and write flag are decoded into registers at the edge at
which ``access_valid`` rises (``access_start`` of the ring node, formed from
the synchronized request), so the crossing from the ring node ends at these
registers. The read data, ``bad_address`` and the write enables come from the
registered decode, and a write takes effect at the edge that ends the cycle
of ``access_valid``, as before.
``ID`` reads ``0x564C4431`` with three lanes.

``LANE_ENABLE`` has a copy register in front of each shared unit that reads
it, so that no single flop drives every unit's enable logic. Each copy is a
``config_copy`` instance that loads ``lane_enable_next``, the register's value
after this edge, and therefore equals ``LANE_ENABLE`` in every cycle. The
copies are separate module instances because synthesis merges equal
registers within one module. The register in ``cfg_regs`` drives the lanes.

.. list-table:: Copies of ``LANE_ENABLE``
   :header-rows: 1

   * - Instance
     - Reader
   * - ``u_cfg_regs.lane_enable``
     - the lanes and the read data
   * - ``u_enable_checks``
     - ``legality``
   * - ``u_enable_buffer``
     - ``buf_model``
   * - ``u_enable_store``
     - ``ps_store``
   * - none, ``lane_enable_next`` itself
     - ``rec_arb``

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - ring request
     - ``ring_clk``
     - ``clk``
     - ``sync_2ff``, four-phase handshake
   * - held write flag, address, data
     - ``ring_clk``
     - ``clk``
     - held registers without reset, stable while the request is high. The
       write flag and the address decode load the registers of
       ``cfg_regs`` on ``access_start``, the data the configuration
       registers on the write strobe.
   * - acknowledge
     - ``clk``
     - ``ring_clk``
     - ``sync_2ff``
   * - read data, ``bad_address``
     - ``clk``
     - ``ring_clk``
     - held registers without reset, sampled once the acknowledge is seen
   * - core reset state
     - ``clk``
     - ``ring_clk``
     - ``sync_2ff`` of the synchronized core reset
   * - time toggle
     - ``stc_clk``
     - ``clk``
     - ``sync_2ff`` and an edge detector
   * - held time base and restart flag
     - ``stc_clk``
     - ``clk``
     - held registers without reset, sampled at the toggle edge and once
       after ``rst_n``

The held registers change at least two destination cycles before they are
sampled at a toggle edge and stay for the whole access (ring) or for 300
``stc_clk`` cycles (time), so their paths take a ``set_max_delay`` of one
core period. The one load after ``rst_n`` is not tied to a toggle edge and
can meet a change of the held time base, which the next toggle edge then
corrects before any lane can use the base (see *System time*).

Ring node
~~~~~~~~~

The node takes every byte from the pin into the output register, so a
forwarded byte leaves one cycle after it arrives. A request for the node
(``hop`` 0) is neither forwarded nor performed while an access is open.
Bytes that arrive while the node sends its own response are dropped.

.. list-table:: States
   :header-rows: 1

   * - State
     - Action
     - Next
   * - ``IDLE``
     - The bytes of a request for the node load the held registers.
     - At its last byte ``ACCESS``, or ``RESPOND`` with ``not_ready`` when
       the core is in reset.
   * - ``ACCESS``
     - Raises the request once the acknowledge is low. When the
       acknowledge is seen, takes the read data and ``bad_address`` and
       drops the request.
     - ``RESPOND``, also with ``not_ready`` if the core enters reset.
   * - ``RESPOND``
     - Sends the seven response bytes.
     - ``IDLE``

In the core, the synchronized request raises ``access_valid`` for one cycle.
At that edge the register is written and the read data is held, and the
acknowledge rises. The acknowledge falls when the request has fallen.

In the unit bench the first byte of a response is at ``ring_out_data`` in
the sixth ring cycle after the edge that takes the request's last byte, and
the last byte in the twelfth. The phase of the two clocks can add a cycle.
A ``not_ready`` response starts in the next cycle.

A ring reset in any phase of a write leaves the register either unchanged or
written whole. The bench resets the node during the request bytes, after the
last byte, with the request at the core, after the acknowledge and during the
response, and reads the register back each time. Writes cut short during the
bytes are never performed, and writes that the core has acknowledged always
are.

System time
~~~~~~~~~~~

The extension counts 0 to 299 on ``stc_clk`` and the base steps when it
wraps. At each step the new base is loaded into the held register and the
toggle changes. After ``stc_rst_n`` the base 0 is sent at once with the
restart flag, which the next value clears. The core detects the toggle
after its synchronizer and registers the base and the flag with a one-cycle
``time_valid``.

``rst_n`` does not stop the base, so the core's copy must not wait for the
next toggle edge after the release, which can be 300 ``stc_clk`` cycles
(11 us) away. The core takes the held value once, at the third ``clk`` edge
after it leaves reset, when the toggle synchronizer first shows a value
sampled after the release, and then at every toggle edge as before. That
load raises neither ``time_valid`` nor the restart. No lane needs either,
because every lane is disabled after ``rst_n``. A restart flag still held at
that moment (within 15 ``stc_clk`` cycles of a release of ``stc_rst_n``)
would only have suspended enabled lanes, and a lane enabled later is not
suspended, so the flag gives no ``TIME_BASE`` event.

A change of the held value close to that load can be sampled half-way. The
toggle edge of that change reaches the edge detector at the latest three
edges later and loads the value again, by the sixth edge after the core left
reset. The first register write takes effect later than that, because the
ring node answers ``not_ready`` until two ``ring_clk`` edges (at least four
``clk`` cycles) after the core left reset, and its request then crosses a
two-flop synchronizer. A lane can therefore never use a value taken during a
change.

The held registers have no reset and are never loaded while ``stc_rst_n`` is
asserted. The reset drops the toggle, so the core may take the last held
value once more. For that reason the restart value is sent a second time
without the flag 15 ``stc_clk`` cycles after the first, and a later reset
cannot repeat the restart. Two resets less than 16 ``stc_clk`` cycles apart
may still give two restarts for the second. The ring node's held registers
follow the same rule of no reset and no load during reset.

Reset release
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Effect of the release
   * - ``rst_n``
     - The core leaves reset two ``clk`` edges after the pin rises and
       takes the held time base three edges later. ``es_ready`` rises at the
       fourth edge (lane register, then pin register). The ring node stops
       answering ``not_ready`` two ``ring_clk`` edges after the core left
       reset.
   * - ``ring_rst_n``
     - The node leaves reset two ``ring_clk`` edges after the pin rises and
       takes bytes from the fourth edge on, which the three idle cycles
       cover exactly.
   * - ``stc_rst_n``
     - The base restarts at 0 and is sent, with the restart flag, at the
       fourth ``stc_clk`` edge after the pin rises. ``time_valid`` follows
       three ``clk`` edges later, the buffer models of the enabled lanes
       are suspended at that edge, and the ``TIME_BASE`` events follow a few
       cycles after that.

Unit benches
------------

Each bench runs with ``tb/unit/<unit>/run.sh`` and exits non-zero on a
failure. ``run.sh bad`` runs it against one wrong expected figure and must
fail.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``event_queue``
     - bypass latency of two cycles, three and four lanes whose faulty
       macroblocks finish together (four or five events in consecutive
       cycles every six or seven cycles, 60 events) with the port stalled
       and none lost, nine events in nine cycles into an empty queue, the
       sixteenth of sixteen events in sixteen cycles as the first to wait,
       streaming at the port rate, capacity of 267 with ``EVENTS_LOST`` when
       filled at one event every second cycle and at one a cycle, 266 with
       the port stalled on a second word, 200 events at one a cycle with
       the port ready all delivered, a legality and a buffer-model event in
       one cycle, buffer-model events among one legality event a cycle
       waiting at most 4 cycles, random traffic with back-pressure, bursts
       with every loss counted in a later ``EVENTS_LOST`` event, no event
       dropped while ``QUEUE_LEVEL`` read below 256 in any case, and in the
       random traffic readies that never follow ``ev_ready``
   * - ``buf_model``
     - far-apart DTS on lanes with their own offsets, DTS order, underflow
       and the late unit leaving, overflow once and again, the overflow
       threshold to the byte, 64 (32) pending access units of a long delay
       with the fullness to the byte after 30 have left, the 66th (34th)
       pending unit with ``BUFFER_RANGE`` and the restarted model, DTS steps
       of 8191 and 8192 ticks, access units of 524,287 and 524,288 bytes,
       four lanes whose words and starts arrive in the same cycles with a
       fault on three of them, fourteen access units a few cycles apart, two
       starts in consecutive cycles on all lanes with faults and the pair
       leaving one by one, four starts in consecutive cycles beyond the
       start places, the time-base restart with its clearing and the index
       counting on, a restart with the old offsets left in place (the lanes
       suspended, DTS order still checked, one lane armed again by its
       offset write), an access unit started while suspended and overdue
       under the new offset that gives no event in the services after the
       offset write, the index after a disable, the register strobes of
       ``TIME_OFFSET_LOW`` and ``BUFFER_SIZE`` alone, a start in each of the
       90 cycles around a time-base restart, whose DTS order must still be checked, and an
       overflow in the last word before a start at 0 to 9 ``LANES`` + 4 idle
       cycles and at every phase of the service, with rising and falling DTS
       and with the output register free or held by another lane's event,
       and an access unit that becomes due by a time step from 9 ``LANES`` +
       4 cycles before to 8 cycles after the next start, at every phase of
       the service, an overflow on every lane, then ``BUFFER_SIZE`` raised
       above the fullness at every phase of the service just before the
       next start, whose words pass the new size and must give a second
       ``BUFFER_OVERFLOW``, the same with the size written through its
       strobe at every phase and passed by words of the same access unit,
       a size of exactly the fullness written in every step of the lane's
       service and 0 to 16 cycles after a start that waits at the engine,
       with no event before the word that passes it,
       an access unit of 1,005 bytes against 8,000 bits followed 300 cycles
       later by a write of 8,040 or 8,064 bits and 0 to 100 or 700 cycles
       after it by one word of four bytes, which must give a second
       ``BUFFER_OVERFLOW``, and 62 (30) starts on every lane at once, 2 ``LANES``
       to 11 ``LANES`` cycles apart, each with an event of its own
       (falling DTS, DTS already due, or falling DTS until a time step
       makes the newest access unit due), with ``BUFFER_SIZE`` passed in
       the last word before one start, at three phases of the step, with
       the output free or held for ``LANES`` cycles twice, which must count
       every index, give every event in order and no ``BUFFER_RANGE``. The
       same starts 2 ``LANES`` cycles apart with the output held for
       2 ``LANES`` cycles twice, and an overflow that is reported again
       after a restart although the fullness never returned to the size,
       are listed misses. ``run.sh`` runs the bench with four lanes and
       with five and then the listed misses (``run.sh four``, ``five``,
       ``normal`` or ``listed-misses`` alone), and the figures in
       parentheses are those of five lanes. ``run.sh mutant
       select_without_overflow`` leaves a lane's overflow flag out of the
       service's select, and ``run.sh mutant start_keeps_overflow`` keeps
       it at a start within the size. Each builds the four-lane bench with
       the mutant in one lane at a time and must fail every copy.
       ``run.sh compare REV`` runs the model beside the one of revision
       ``REV`` with three, four and five lanes, for ten seeds of 300,000
       cycles of random words, starts, time steps, size writes at least two
       cycles apart and output holds, and fails on any cycle in which the
       events differ
   * - ``ring_node``
     - reads and writes of the registers, bad addresses, forwarding, a
       packet cut short, the core in reset, the ring reset at each phase of
       a write, a byte within the idle cycles after the ring reset, the
       response time
   * - ``legality``
     - latency of one cycle, three faults of one record in order, the
       limits of each lane, macroblock address order, fault records,
       round-robin, ``MB_COUNT`` and its clear, faulty macroblocks that
       finish together on three and four lanes, lane 0's with two faults,
       while the event queue refuses, with each refused event held, no
       record taken meanwhile and every event delivered in order
   * - ``stc_time``
     - ten time steps with one restart, a time reset in the middle of a
       step, a core reset alone held over two steps and released in mid-step
       with the toggle low (the base must be in the core six ``clk`` cycles
       after the release, without ``time_valid``), core resets released at
       16 ``clk`` phases around a step on rising and falling toggles, two
       time resets 100 cycles apart. ``run.sh sync_inverted`` runs it on a
       copy whose toggle synchronizer has its first stage inverted, which
       gives an extra value after every core reset released with the
       toggle low and must fail
