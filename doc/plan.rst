Maghemite-XBAR tile specification
=================================

The tile is one buffered crosspoint array of the 64-port switch. It has 8
inputs and 16 egress streams, so 128 crosspoints, and every crosspoint has a
packet buffer of its own. A packet enters on one input, is stored whole in the
crosspoint of its destination stream, and leaves when the output scheduler of
that stream grants it. The switch builds its crossbar from 32 tiles.

The core clock ``core_clk`` runs at 1.11 GHz (900.9 ps) at the SS corner
(0.63 V, 100 C) on ASAP7. The register port runs on ``reg_clk`` at 250 MHz,
asynchronous to ``core_clk``. In the ``shift`` mode both clocks run at 10 ns.

The tile is built as one partition, ``xbar_slice`` (two input rows by sixteen
columns), placed four times from north to south inside the top level
``xbar_tile``. The sizing parameter ``COLUMNS`` in ``xbar_pkg`` is 16.

Hierarchy and names
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels
     - ``xbar_tile`` (top), ``xbar_slice`` (partition)
   * - slice instances
     - ``u_slice0`` (north, inputs 0 and 1) to ``u_slice3`` (south, inputs 6 and 7)
   * - clocks
     - ``core_clk`` (900.9 ps), ``reg_clk`` (4.0 ns); both 10 ns in ``shift``
   * - modes
     - ``func``, ``shift``
   * - resets
     - ``core_rst_n``, ``reg_rst_n`` at the top, ``rst_n`` at the slice
   * - crosspoint (r, c)
     - input r (0 to 7) to stream c (0 to 15); row ``r % 2`` of slice ``r / 2``

Input r is row A of its slice when r is even and row B when r is odd. Stream c
is column c of every slice. The ports of the tile are specified in the
interface document.

Crosspoint buffer
-----------------

Each crosspoint has one ``fakeram7_64x256`` (64 words of 256 bits). A word holds
two beats, the first beat in bits 127:0 (the low half) and the second in bits
255:128 (the high half). Two words make a 64-byte segment, so the buffer holds
32 segments of 4 beats.

A crosspoint's beats are packed continuously across packet boundaries. The
first beat of a packet goes in the position after the last beat of the previous
packet to the same crosspoint, not at a segment boundary. The position of a
beat in its segment is its count modulo 4 among all beats that its input has
sent to that crosspoint since reset. A segment therefore holds at most one
packet end and at most one packet start, since every packet has at least 4
beats.

Each slice has a phase bit that is 0 in the first cycle after its reset and
toggles every cycle. The data SRAMs are written in even cycles (phase 0) and
read in odd cycles (phase 1), so a writer and a reader each get half a word per
cycle, which is one beat per cycle.

Segments are linked. Each pair of crosspoints of one column in one slice shares
a ``fakeregfile_32x46`` descriptor bank (one read port, one write port, bit
write mask). Entry s of the bank holds four fields, each always written whole
under its own mask:

.. list-table::
   :header-rows: 1

   * - field
     - bits of the entry
     - contents
   * - descriptor A
     - 13:0
     - descriptor of segment s of the row A crosspoint
   * - descriptor B
     - 27:14
     - descriptor of segment s of the row B crosspoint
   * - free slot A
     - 33:28
     - slot s of the row A crosspoint's free-segment FIFO
   * - free slot B
     - 39:34
     - slot s of the row B crosspoint's free-segment FIFO

Bits 45:40 are never written. A descriptor field is ``{parity, error, fill[5:0],
end, link[4:0]}`` (bit 13 down to bit 0). ``link`` is the next segment of the
crosspoint, ``end`` is set when a packet ends in the segment, and ``fill`` is
the number of bytes of the segment up to and including that end, minus one,
so that ``fill[5:4]`` is the position of the last beat and ``fill[3:0]`` is its
byte count minus one. A free slot field is ``{parity, segment[4:0]}``. The
parity and error bits are written 0. They are reserved for the parity change,
which gives each field even parity and sets the error mark of a segment that
is allocated from a slot with bad parity.

A segment is owned by exactly one of: its crosspoint's free FIFO, the writer's
prefetch, the writer (as its current segment), or the stored beats of the
crosspoint. A segment passes from the writer to the stored beats when its
fourth beat is written, not when the writer enters the next segment. It can
therefore be read and freed while the writer still holds its number as the
current segment. The writer uses that number again only for the descriptor
write that entering the next segment makes, and it makes that write only when
no packet ended in the segment, in which case the segment cannot yet be freed. The free FIFO of a crosspoint is filled with segments 0 to 31 in
order after reset. Segments can be freed while that fill is still running, and
a freed segment then enters the FIFO between the initial ones, so the links do
not simply count up. The read sequencer follows the stored links.

Ingress write path
------------------

Ingress beats
~~~~~~~~~~~~~

An ingress beat is ``ing_data`` (128 bits) with ``ing_ctrl = {valid, eop,
bytes[4:0], dest[3:0]}``. ``bytes`` is 1 to 16 and is 16 on every beat but the
last of a packet. ``dest`` is the stream and is constant within a packet. The
first valid beat after reset or after an ``eop`` starts a packet. Packets have
4 to 96 beats (64 to 1,536 bytes). There is no ready: the tile accepts every
beat that is sent against a credit.

Credits count segments per crosspoint. After reset the tile returns 32 credits
to every input for each of its 16 crosspoints. An input spends one credit each
time its beat stream to a crosspoint enters a new segment, which is on every
beat whose position is 0. It gets one back for every cycle in which
``crd_ret[16*r+c]`` is 1. An input that sends a beat at position 0 without a
credit breaks the protocol and the tile's behaviour is then undefined.

Row trunk and word assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers each row's ingress port at its west edge and registers the
beat once more on its way east, so a beat reaches the crosspoints two cycles
after it is on ``ing_``. The row's write trunk carries the last two beats of
the row, the current one and the one before it, with their control bits, east
to all 16 crosspoints of the row. The trunk carries beats rather than words, so it has no write-slot
limit of its own.

Each crosspoint has a 128-bit first-half register beside its SRAM. A beat whose
position is 0 or 2 (a low half) is stored there. In every even cycle the
crosspoint writes its SRAM if it has a word to write:

1. a whole word, when the beat in the trunk's current or previous slot is this
   crosspoint's high half; the low half comes from the first-half register;
2. otherwise a half word, when the first-half register holds a low half that
   has not been written and the current slot brings no beat for this
   crosspoint; the high half of that word is then undefined.

A half word is written again whole when the stream resumes. No SRAM is asked
for more than one write in two cycles, however an input alternates between
crosspoints.

Allocation and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crosspoint's writer keeps a prefetch of up to two free segments, popped
from its free FIFO. A beat at position 0 takes the head of the prefetch as the
writer's current segment. The writer writes the descriptor of a segment S
exactly once, at the first of these two events:

- a packet ends in S: the descriptor is written with ``end`` = 1 and its
  fill. Its link is the segment that follows S. When the next packet's first
  beat has already entered that segment (the last beat was at position 3 and
  the next beat followed at once), the link is the writer's current segment.
  Otherwise it is the prefetch head, which is then committed;
- the writer enters the next segment: the descriptor is written with
  ``end`` = 0 and the new segment as the link.

The prefetch head at a packet end is committed as S's successor, so the next
beat at position 0 must take exactly that segment. When a packet ends and the
prefetch is empty (every segment of the crosspoint is allocated), the
descriptor and the completion event of the packet wait until the prefetch has a
segment. This can always happen, because a packet spans at most 25 segments,
so the other segments belong to earlier complete packets, which will be read
and freed.

Completion
~~~~~~~~~~

A packet is complete in the cycle after both its last beat and its end
descriptor have been written. The writer requests the end descriptor's write
only once the last beat's SRAM write has been made, so completions of one
column leave in the order of the bank's descriptor writes, at most one per
cycle. The slice sends each completion event on ``cpl_`` with the exact length
in beats (4 to 96). A packet of 16 beats or more also has its length pushed
into the crosspoint's long-length queue in the slice (eight entries of 7 bits,
enough for the 8 packets of 16 beats that 32 segments can hold).

Descriptor bank scheduler
-------------------------

Every cycle the bank makes at most one read and one write. The read port serves
in this order:

1. free-FIFO pops that refill an empty prefetch (rows A and B alternating when
   both are empty),
2. the read sequencer's descriptor reads (rows A and B alternating when both ask),
3. other free-FIFO pops that refill a prefetch (rows A and B alternating).

An input may send a position-0 beat in the cycle after the credit reaches the
west edge, and that beat reaches the writer 7 cycles after the push that
returned the credit. The pushed segment can be popped from the second cycle
after the push, and its pop must be made by the fifth. A prefetch that still
holds a segment needs its next one no sooner than 2 cycles after its head is
taken, because a writer takes at most one segment in 4 cycles, so only an empty
prefetch is urgent.

The write port serves in this order:

1. a freed segment that has already waited one cycle,
2. the writers' descriptor writes (A and B alternating when both ask),
3. other free-FIFO pushes of freed segments, then the initial fill after reset.

Freed segments go first after one cycle because their credit must reach the
west edge within 7 cycles of the read. The bank registers the chosen write and
makes it in the next cycle, which keeps the arbitration away from the SRAM's
input pins.

With both rows writing one column at full rate while that column is read at
full rate, the bank makes 0.75 reads and 0.75 writes per cycle, independent of
packet length because of the packing. A writer can ask twice within two cycles
(a segment closes and a packet ends at position 0 of the next), so each writer
queues up to two descriptor writes. A descriptor write waits at most 4 cycles,
a descriptor read at most 3 (for the other row's read and two pops into empty
prefetches), a pop into an empty prefetch at most 1, and a freed segment's push
at most 2.

After reset the bank pushes segments 0 to 31 into each crosspoint's free FIFO,
alternating between rows A and B, which takes 64 cycles. Every push, initial or
not, returns one credit. The bank's credit pulse follows the push decision by
one cycle and leaves the slice three register stages later, which are placed
near the west edge.

Column read sequencer
---------------------

The sequencer of a column reads both crosspoints of its column. For each
crosspoint it keeps a read pointer (segment and position), the count of beats
of complete packets not yet read, the descriptor of the current segment, and
the descriptor of the next segment, which it reads ahead as soon as a complete
beat lies in that segment. A segment's descriptor is final once a complete
beat lies in it, because the completion follows both the descriptor write and
the data write, so each descriptor is read exactly once.

The data SRAMs are read in odd cycles. A read returns one word. The SRAM's
output holds the last word read until the next read, and the sequencer uses it
as the buffer for that word. It keeps the high half of a word in its 136-bit
carry register when a new word must be read before that half is inserted. It
reads the first word of each crosspoint's next complete packet ahead, so that
any grant can be served at once.

A segment is freed when its fourth beat has been read as a beat of a complete
packet. A word whose high half was not yet complete when read is read again
once that half is complete. The freed segment is pushed into the free FIFO,
which returns its credit.

In every odd cycle each crosspoint's SRAM is read for the word of its next
beat, when that beat is complete and the held output does not hold it as
complete. The crosspoint whose packet inserts next reads its following word
one odd cycle early when its next beat is a high half, and moves that half into
its carry. The sequencer keeps one carry per crosspoint. It reads the
descriptor of its current segment once the beat at its pointer is complete, and
the next segment's descriptor once a complete beat lies beyond the current
segment. A descriptor read returns in the next cycle.

End and byte count of every beat come from the descriptor: a beat is the last
of its packet exactly when its position is ``fill[5:4]`` in a segment whose
``end`` is set, and it then has ``fill[3:0] + 1`` bytes. No beat of a packet
that started in that segment after the end lies at that position.

On a grant of a packet of 16 beats or more (``gnt_long``), the sequencer pops
the crosspoint's long-length queue and reports the length on ``end_`` in the
next cycle.

Column chain and column time
----------------------------

Each column runs in column time. A column cycle is a cycle in which the column
is not held. The top holds a column when its egress FIFO could not take the
beats that the chain may still deliver. The top sends every slice its own copy
of the hold and the grants, delayed so that column cycle n of slice s occurs
``SKEW_BASE + s`` cycles after the top decided column cycle n (``SKEW_BASE`` =
3). Each slice registers its ``gnt_`` inputs once at its south edge, so the top
drives slice s's pins ``SKEW_BASE + s - 1`` cycles after its decision and the
sequencers see the hold from a flop. The egress FIFO of the column writes
column cycle n four cycles after slice 0 sees it. ``SKEW_BASE`` is 3 because
the grants cross about 680 um of the tile from the band to ``u_slice0``, and a
register stage on ASAP7's wires covers little more than one 226 um pitch of
slice and channel. The grant register of each slice stands midway, and the
line stage that drives its pins stands in the channel beneath it.

Each slice has a 136-bit chain register per column, with control bits
``{sop, eop, bytes[4:0], err}`` and data. A slot with ``bytes`` = 0 is empty.
In every column cycle the register loads either the beat that arrives on
``col_in`` from the north or, when the sequencer inserts a beat, its own beat.
It keeps its value while the column is held. A beat inserted by slice s in its
column cycle n therefore passes every slice south of it in their column cycle
n, so each column cycle carries exactly one beat slot on the whole chain. A
slice that inserts finds an empty slot, because the scheduler gives each column
cycle to one packet.

A grant that slice s sees in its column cycle n makes the sequencer insert the
packet's first beat in column cycle ``n + GRANT_LEAD`` (``GRANT_LEAD`` = 3) and
one beat in every following column cycle up to the packet's last. The
scheduler grants the next packet of the column in column cycle ``n + L``, where
L is the granted packet's length, so packets follow each other without a gap
or a collision, whatever slices they come from. This replaces the plan's
announcement of a southern predecessor's end (``col_done``), which could not be
made early enough for short packets.

Output scheduler
----------------

The output scheduler of stream c keeps, for each of its 8 crosspoints, the
count of complete packets (0 to 32) and a queue of their length codes (32
entries of 4 bits). The code is the exact length for 4 to 15 beats and 0 for
16 beats or more. Exact lengths let the scheduler place every packet on its
column cycles, which length classes could not.

In each column cycle the scheduler grants one packet, round-robin over the
crosspoints that hold one, when all of these hold:

- the column is free: at least L column cycles have passed since the last
  grant of a packet of length L;
- no long packet's length is still awaited;
- the backlog is at most ``BACKLOG_MAX`` beats. The backlog is the egress
  FIFO's occupancy (its output, skid and port registers included) plus the
  beats granted but not yet written into the FIFO.

The scheduler is pipelined. The round-robin choice of the next candidate is
registered one cycle, and its head code, length and long flag the next. The
issue cycle checks only registered conditions: the column cycle, a valid
candidate, a free column, no awaited length and the backlog flag. Each length
queue is a circular buffer whose 4-bit entries are written through a clock
gate each, and it keeps the complement of the code, which the scan flop's
inverting output reads back without an inverter. A packet can therefore be
granted at the earliest about 4 cycles after its completion event reaches the
top.

For a long packet the scheduler waits for the length on ``end_``. Slice s sends
it in the cycle after it sees the long grant, and it reaches the scheduler 7
cycles after the grant whatever the slice. The next grant of the column falls
at least 16 column cycles after the long grant, which leaves at least 9 cycles.

The backlog rule bounds the latency: every beat ahead of a new packet leaves at
one beat per cycle while the stream is ready, so the first beat of the new
packet reaches the south edge within ``max(E, BACKLOG_MAX + 1)`` cycles, where E
is the latency of an empty stream. It also keeps a held packet flowing with no
gap, because a grant made with ``E - 1`` or more beats ahead arrives before the
FIFO runs dry. The implementation sets ``BACKLOG_MAX`` so that both hold and
checks every grant with an assertion.

Egress FIFO
-----------

Each stream has a 64-beat FIFO in three ``fakeregfile_64x64`` (136 of the 192
bits used), an output register, and a port stage whose port register drives
``egr_data``, ``egr_ctrl`` and ``egr_valid``. A beat leaves when ``egr_valid``
and ``egr_ready`` are both 1. A beat bypasses the SRAMs when the FIFO is empty,
so that an idle stream has the shortest latency.

``egr_ready`` arrives 450 ps into the cycle (its port budget), so it reaches
only the port stage: the port register and a skid register beside it, a
registered ready. The output register moves its beat on while the skid
register is empty; a beat that moves while the port holds a stalled beat waits
in the skid register and is the next to leave. The FIFO's read enables,
pointers and occupancy therefore follow registered signals, and a ready stream
still takes a beat in every cycle. The column is held while the FIFO's occupancy is
48 beats or more, which leaves room for every beat that the chain and the
skewed holds may still deliver.

Latency budget
--------------

From the scheduler's grant to the first beat at the south edge, with the
stream idle and ready:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - grant register and delay line to the slice (``SKEW_BASE + s``)
     - 3 + s
   * - grant lead (``GRANT_LEAD``), first word already read
     - 3
   * - chain, slice s to slice 3
     - 4 - s
   * - top input register, egress output register and port register
     - 3
   * - total
     - 13 of 16

From the read of a segment's fourth beat to its credit on the west edge: free
request 1, bank write 1 (up to 3 when other writes wait), credit register and
transport 3, so 5 and at most 7.

A crosspoint holds one maximum packet (24 segments, 25 when it starts
mid-segment) plus the segments written while the grant and credit loops turn.
A segment is freed only after its fourth beat is read, so those loops together
must stay under 25 cycles at sustained full rate. They take about 19 (12 to the
first beat, 7 for the credit).

Protocol models
---------------

Three Murphi models check the protocol, and ``make model`` runs them with rumur.
Each run must end within five minutes, so the models are cut down as stated
below.

The message model covers one column with one input in ``u_slice0`` and one in
``u_slice3`` and three segments per crosspoint. It has the credits, the
completion events with exact lengths, the grants and holds on their delay
line (``SKEW_BASE`` + s, ``GRANT_LEAD``), the four chain stages and the
long-length report on ``end_``. A message that its receiver does not expect
is an error: a grant for a crosspoint without a complete packet, a second
grant before the first has started, a long grant for a short packet or with
an empty long-length queue, a granted length that differs from the completed
one, a report that no grant awaits, and a completion for a full count. The
model checks that every segment has exactly one owner (free FIFO, prefetch,
writer or stored beats), that the credits held and in flight equal the free
and prefetched segments, that each input's beats leave in order with their
packet ends, that no inserted beat meets a beat from the north, that no packet
has an empty slot inside it, that a long length arrives before its column is
free, and that the work never stops.

The message model leaves out slices 1 and 2 as sources (their chain stages
are in the model), the second row of each slice, the egress FIFO and the
backlog rule, the bank's port timing (a freed segment is prefetched in the
same cycle) and reset. The input in ``u_slice0`` sends packets of 4, 5 or 8 beats,
8 beats standing for the packets of 16 beats or more, and starts an 8-beat
packet on a segment boundary so that no packet spans all three segments. The
input in ``u_slice3`` sends 4-beat packets only. An input sends the beats of a packet back to back and may
idle between packets. The hold may be raised in any cycle that is at least
six cycles after the previous hold.

The bank model covers one column of one slice, cycle by cycle: both rows'
trunk slots and first-half registers, the data SRAMs with even writes, odd
reads and held outputs, the descriptor bank with its free FIFO slots,
descriptors and port priorities, the two-entry prefetches, and the
sequencer's pointers, descriptors, carry and complete-beat counts. A push's
credit reaches the input in time for a beat that meets the writer 7 cycles
after the push, and a pushed segment can be popped 2 cycles after the push and
taken 2 cycles after its pop, as in the RTL. It checks
that every beat inserted is the beat written, with the end that its
descriptor gives, that every link is right, that every descriptor is written
once and before it is read, that a position-0 beat always finds a prefetched
segment, that a segment is freed only after its fourth beat is read as a
complete beat, that an end waiting for the prefetch never deadlocks, and that
no SRAM gets more than one write in two cycles.

The bank model leaves out holds (every cycle is a column cycle), the top
(a packet is granted 4 cycles after its completion, the earliest that
``u_slice0`` can see a grant, or as soon after as the column is free, and the
next grant follows L cycles later), reset and the initial fill, byte counts,
and the reserved parity and error bits. Each crosspoint has three segments.
Row A sends packets of 4 and 5 beats and idles for at most one cycle at a
time, except while it waits for a credit. Row B sends 4-beat packets, each
without a gap, that reach the trunk in even cycles, and may idle between them.
Three segments are too few for an input to send a segment every 4 cycles on
returned credits, so the bank model never loads the read port while a credit
is used at once. The read-port model covers that case.

The read-port model covers one bank's read port cycle by cycle, with both
rows' free FIFO counts, prefetches and pops in flight, the write port's pushes
and their credits through the credit register, the three transport stages and
the input's port and trunk registers. The sequencer may ask for a descriptor
read in any cycle except the one after its grant, the write port may push in
any cycle a segment that was taken or one of the initial fill, and an input may
send a position-0 beat in any cycle in which it holds a credit, at most one in
4 cycles. It checks that a position-0 beat always finds a prefetched segment,
that a descriptor read waits at most 3 cycles and a pop into an empty prefetch
at most 1, and that the credits held and in flight equal the pushed, free and
prefetched segments. It leaves out segment numbers, descriptors, data and the
sequencer's own state, and each crosspoint has four segments.

Register port and registers
---------------------------

The register port on the east edge is a four-phase request and acknowledge
handshake on ``reg_clk``. The request is synchronised into ``core_clk`` by a
two-stage synchroniser, the access is made in the core domain, and the
acknowledge returns through a two-stage synchroniser. Address, write data and
read data are held stable by the handshake while they cross. The top reaches
each slice's registers over its register bus ``rb_``, a single-cycle request
answered by an acknowledge with read data 2 cycles later. The register map is
in the interface document.

Foreign bus
-----------

``fbus_in`` passes to ``fbus_out`` in exactly two flop stages. Each stage
drives the inverted value of its flop, so the bus crosses ``u_slice1`` and
``u_slice2`` inverted and needs no inverter per flop. Each slice
carries the bus as a feedthrough of wires and buffers. Stage 1 is placed in the
channel below ``u_slice0`` and stage 2 in the channel below ``u_slice2``. The
flops have no reset.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-stage synchroniser in its own clock, and the
synchronised reset acts synchronously, since no ASAP7 scan flop has an
asynchronous reset. The synchronised core reset then fans out through a tree
of two register stages to every unit: one branch for each slice's ``rst_n``,
for its event registers and for its grant line, and one branch for each
stream's scheduler and for its FIFO through a flop per group of four streams.
All branches have the same depth, so every unit leaves reset in the same cycle.
At placement a single synchronised reset missed the top's 30,000 registers by
up to 767 ps, since its loads spread over 900 um of the tile. The branches to
the slices stand midway between the synchroniser and their loads, so each
stage covers half of that distance. The outputs ``egr_valid`` and ``crd_ret``
come straight from registers, so they are 0 from the eighth cycle after
``core_rst_n`` falls. ``core_rst_n`` must be held low for at least
16 ``core_clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.

A core reset clears every packet, credit, grant, queue and counter of the core
domain, and the tile returns all credits again after it. While the core domain
is in reset, ``egr_valid`` and ``crd_ret`` are 0, ingress beats are ignored and
a register request waits unacknowledged until the reset ends. A register reset
alone clears the handshake on the ``reg_clk`` side: ``csr_ack`` is 0 and a
request is ignored until the reset ends. Traffic continues through it.

Clock gating and scan
---------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``xbar_clock_gate``, on the first-half registers, carry registers, chain stages
and egress output registers. The wrapper enables its gate while its domain's
reset is asserted, so that a synchronous reset reaches every gated register,
and its test enable is ``test_mode``.

Every register is a scan flop with a synchronous reset. Each slice has 16
chains, stitched by location after placement. A synchroniser's stages are
stitched in order with nothing else on their outputs. The chains run from
``scan_in`` (north) through ``u_slice0`` to ``u_slice3`` and then through the
top's own segment to ``scan_out`` (south). The top's ``reg_clk`` flops close the
last chain, so that a chain changes clock domain only from ``core_clk`` to
``reg_clk``: the tester drives both clocks from one edge while shifting, and
``reg_clk`` reaches its flops earlier than the core clock reaches the top's, so
that link meets hold and the reverse one would not.

SRAMs, clock gates and synchronisers are instantiated only through the wrappers
``xbar_ram_data``, ``xbar_ram_desc``, ``xbar_ram_fifo``, ``xbar_clock_gate``
and ``xbar_sync``.

Partition budgets
-----------------

The slice is signed off alone, against input and output delays at its ports
that hold wherever it is placed. They are derived from the tile's port budgets
and from the four contexts of ``u_slice0`` to ``u_slice3`` in the floorplan.
The terms are:

.. list-table::
   :header-rows: 1

   * - term
     - value
     - meaning
   * - T
     - 900.9 ps
     - ``core_clk`` period
   * - U
     - 27 ps
     - setup uncertainty, subtracted once in each level's own run
   * - S
     - 20 ps
     - largest difference between the mean register clock arrivals of two
       slices, or of a slice and the top, which the top's clock spine must keep
   * - C
     - 46 ps
     - a crossing of a 12 um channel between pins at the same x, with one
       repeater at most
   * - E
     - 30 ps
     - a port buffer in the 5 um edge strip and its wire to the slice pin

A slice output delay X and input delay Y leave the slice T - X - U and
T - Y - U of its own. A path from one slice to the next then holds in flat
timing when X + Y >= T - U + C + S, since the flat run subtracts U only once.
A path between a slice and a tile port holds when the slice's budget covers
the tile's, E and S.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - max (ps)
     - min (ps)
     - other end
     - derivation
   * - ``ing_data``, ``ing_ctrl`` (in), ``crd_ret`` (out)
     - 410
     - -20
     - tile port on the west edge
     - 360 + E + S
   * - ``col_in``, ``scan_in`` (in)
     - 470
     - -20
     - the slice to the north, or the top for ``u_slice0``
     - 470 + 470 >= T - U + C + S = 940
   * - ``col_out``, ``scan_out`` (out)
     - 470
     - 0
     - the slice to the south, or the top for ``u_slice3``
     - as above
   * - ``fbus_in`` (in), ``fbus_out`` (out)
     - 300
     - 0
     - foreign-bus stage or tile port
     - feedthrough of at most T - 600 - U = 273.9 ps
   * - ``gnt_*``, ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata`` (in)
     - 450
     - -20
     - top register in the channel below the slice or the south band
     - the top's last hop takes at most 450 - S = 430 ps
   * - ``cpl_*``, ``end_*``, ``rb_ack``, ``rb_rdata`` (out)
     - 450
     - -20
     - top register in the channel below the slice or the south band
     - as above
   * - ``rst_n`` (in)
     - 150
     - -20
     - the top's last reset stage, placed beside the pin
     - leaves 723.9 ps for the slice's reset tree

Every input has a ``BUFx4_ASAP7_75t_R`` driver and every output a 5 fF load,
which covers a channel crossing and the next repeater. The foreign bus outputs
carry 15 fF, since they drive the next slice's input pin across a channel with
no register in between.

The west edge holds exactly: the tile's own run leaves T - 360 - U = 513.9 ps
inside the tile, which is E + S plus the slice's 463.9 ps. On the column chain
each slice has 403.9 ps from its register to ``col_out`` and from ``col_in``
to its register, so the channel and the clock difference between two
neighbours must stay within C + S = 66.1 ps.

The foreign bus crosses the tile in three paths, of which the third is the
tightest:

.. list-table::
   :header-rows: 1

   * - path
     - delays (ps)
     - sum (ps)
     - limit (ps)
   * - ``fbus_in`` port to stage 1, through ``u_slice0``
     - E 30, feedthrough 273.9, channel 20, setup 20
     - 343.9
     - T - 405 - U = 468.9
   * - stage 1 to stage 2, through ``u_slice1`` and ``u_slice2``
     - clock to output 50, two feedthroughs 547.8, channel 20, setup 20, S 20
     - 657.8
     - T - U = 873.9
   * - stage 2 to ``fbus_out`` port, through ``u_slice3``
     - clock to output 50, feedthrough 273.9, south band and port buffer 80, S 20
     - 423.9
     - T - 405 - U = 468.9

Signals between a slice and the top's registers leave the top at most 430 ps
for its last hop, which covers about 300 um of M7 with repeaters at the slow
corner. The top therefore registers the grants, holds, completions, end
announcements and register bus of ``u_slice0`` and ``u_slice1`` in a channel
above the south band. ``u_slice2`` and ``u_slice3`` reach the south band
directly.

The hold minimums allow for S once on every path. An input from another
level may be launched S early, so the slice's inputs have a minimum of
-20 ps, and an output to a top register may be captured S late, so those have
-20 ps as well. Between two slices the capturing ``col_in`` already allows for
S, so ``col_out`` has a minimum of 0.

Shift mode
~~~~~~~~~~

Both clocks run at 10 ns. Every slice port has a budget of 5,050 ps (minimum
-20 ps), since 5,050 + 5,050 >= 10,000 - U + C + S, and the foreign bus has
3,000 ps at each side, which leaves the feedthrough 3,973 ps. The tile's own
shift budget of 2,000 ps at every port lies within these.

The values S, C and E are targets of the floorplan and the clock spine, not
measurements. Until flat timing with extracted parasitics covers both levels,
the budgets are estimates.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The outline of ``xbar_slice`` follows from the area of its macros and cells at
60% utilisation of the core at placement. The macros take 51,430 um2: 32
``fakeram7_64x256`` of 33.25 by 46.8 um (49,795 um2) and 16
``fakeregfile_32x46`` of 6.08 by 16.8 um (1,634 um2). The scan netlist of the
frozen RTL has 79,468 cells of 13,752 um2, and placement with its repair
brings them to 96,600 cells of 15,003 um2. At 60%, cells and macros then need
a core of about 110,700 um2.

The core is built from the SRAM columns and channels rather than from an
aspect ratio. Sizes are whole sites (0.054 um) across and whole rows (0.27 um)
up:

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - height (um)
   * - west strip (ingress registers, trunk heads, credit registers)
     - 24.41
     -
   * - 8 SRAM columns of 616 sites
     - 266.11
     -
   * - 4 gaps of 2 sites east of each channel's east SRAMs
     - 0.43
     -
   * - 4 logic channels of 1,042 sites
     - 225.07
     -
   * - 4 SRAM bands of 46.8 um
     -
     - 187.20
   * - 2 trunk gaps
     -
     - 23.04
   * - strip under the south band, top clearance
     -
     - 2.52
   * - core
     - 516.02
     - 212.76

The core is 109,789 um2. The placed cells and macros fill 60.5% of it, and the
scan netlist before placement 59.4%. The bands fix the height, so the width
that the cells need beyond the macros goes to the four channels, 190 sites
(10.26 um) each. The channels hold the logic of their columns and carry the
column chains north to south, and their vertical tracks are the tightest
routing budget of the slice. The west strip stays as narrow as before (452
sites), since it holds only the port registers and the last credit stages and
is kept free of other logic. The die adds 0.432 um on
the west and east and 0.54 um on the north and south, so that the outermost
rails lie inside the die and keep their vias to the straps. The die is 516.89
by 213.84 um.

SRAM bands and channels
~~~~~~~~~~~~~~~~~~~~~~~

The data SRAMs stand in four bands of eight. Bands 1 and 2 (north) hold row A,
bands 3 and 4 hold row B. The pins of a ``fakeram7_64x256`` are all on its
west edge on M4, so each pair faces one channel: the SRAM west of a channel is
mirrored (MY) and the one east of it is not (R0). The SRAMs of neighbouring
channels stand back to back, two sites (0.108 um) apart, because the
obstructions of abutting SRAMs would lie closer than the spacing of M1 to M4.
Channel k serves columns 4k to 4k+3:

.. list-table::
   :header-rows: 1

   * - band
     - core row
     - input row
     - west of channel k
     - east of channel k
   * - 1
     - 614
     - A
     - column 4k
     - column 4k+1
   * - 2
     - 398
     - A
     - column 4k+2
     - column 4k+3
   * - 3
     - 222
     - B
     - column 4k
     - column 4k+1
   * - 4
     - 6
     - B
     - column 4k+2
     - column 4k+3

A macro row is 6 modulo 8, where the SRAMs' M4 pins fall on the M4 tracks
(0.048 um pitch against 0.27 um rows, with the core 0.54 um above the die
edge). The write trunk of row A runs east from the west strip through the
11.52 um gap between bands 1 and 2, that of row B through the gap between bands
3 and 4. Bands 2 and 3 abut.

The descriptor bank of a column sits in the channel beside its column's SRAMs,
centred between the column's row A and row B SRAMs: at band 2 for columns 4k
and 4k+1, at band 3 for columns 4k+2 and 4k+3. The two banks of a band stand
back to back on the channel's centre line, the even column's bank (R0) facing
west and the odd column's bank (MY) facing east. Every half channel is then
19.9 um of rows wide beside a bank, wide enough for tap cells, and rows are kept
1.08 um from the sides of every macro and 0.54 um from its top and bottom.

Pins
~~~~

Pins follow the data flow. North and south pins run on M5 and west pins on
M4. Pins on M5 skip the tracks under the supply straps.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``col_in`` (north), ``col_out`` (south)
     - north, south
     - column c in the half of channel c/4 that faces its SRAMs, both at the
       same x
   * - ``gnt_``, ``cpl_``, ``end_``
     - south
     - beside ``col_out`` of their column
   * - ``fbus_in`` (north), ``fbus_out`` (south)
     - north, south
     - 136 bits over each of the eight SRAM columns, both at the same x
   * - ``scan_in`` (north), ``scan_out`` (south)
     - north, south
     - chains 4k to 4k+3 on the centre line of channel k, both at the same x
   * - ``core_clk``
     - south
     - middle of the edge
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``rb_``
     - south
     - within 12 um of the middle
   * - ``ing_`` and ``crd_`` of row A (B)
     - west
     - within 25 um of the centre of the row A (B) trunk gap

Since every slice has the same pins, ``col_out``, ``fbus_out`` and
``scan_out`` of one slice meet ``col_in``, ``fbus_in`` and ``scan_in`` of the
slice south of it across the 12 um channel in straight M5 wires.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6, clocks on M4 to M6. The power grid has rails on M1
and M2 at the rows, pairs of M5 straps (0.12 um wide, 5.4 um pitch) over the
cells and the SRAMs, and pairs of M6 straps (0.288 um wide, 5.4 um pitch) that
end in the supply pins on the west and east edges. The M5 straps cross the M4
supply pins of every SRAM and bank and connect to them. Tap cells stand every
20 um in each row, within the 30 um that the kit allows.

Top level
~~~~~~~~~

The tile's outline and its placement of the four slices are to be written here.
