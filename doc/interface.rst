Maghemite-XBAR tile interface
=============================

This document gives what is seen at the ports and registers of ``xbar_tile``.
All ports are on ``core_clk`` except the register port, which is on
``reg_clk``, and the scan and reset pins. A cycle is a ``core_clk`` cycle
unless a ``reg_clk`` cycle is named. Packed buses put input r, stream c or
chain i in the slice of bits that starts at r, c or i times the field width.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``ing_data``
     - in
     - 8 x 128
     - west
     - ``core_clk``
     - ingress beat data, input r in bits ``128*r+127:128*r``
   * - ``ing_ctrl``
     - in
     - 8 x 11
     - west
     - ``core_clk``
     - ``{valid, eop, bytes[4:0], dest[3:0]}`` for input r in bits ``11*r+10:11*r``
   * - ``crd_ret``
     - out
     - 8 x 16
     - west
     - ``core_clk``
     - bit ``16*r+c`` returns one segment credit of crosspoint (r, c) in each cycle it is 1
   * - ``egr_data``
     - out
     - 16 x 128
     - south
     - ``core_clk``
     - egress beat data of stream c
   * - ``egr_ctrl``
     - out
     - 16 x 8
     - south
     - ``core_clk``
     - ``{sop, eop, bytes[4:0], err}`` of stream c
   * - ``egr_valid``
     - out
     - 16
     - south
     - ``core_clk``
     - stream c offers a beat
   * - ``egr_ready``
     - in
     - 16
     - south
     - ``core_clk``
     - stream c takes the offered beat
   * - ``fbus_in``
     - in
     - 1088
     - north
     - ``core_clk``
     - foreign bus, not used by the tile
   * - ``fbus_out``
     - out
     - 1088
     - south
     - ``core_clk``
     - ``fbus_in`` delayed by exactly two cycles
   * - ``csr_req``
     - in
     - 1
     - east
     - ``reg_clk``
     - register request
   * - ``csr_we``
     - in
     - 1
     - east
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - east
     - ``reg_clk``
     - register address (one address per 32-bit register)
   * - ``csr_wdata``
     - in
     - 32
     - east
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - east
     - ``reg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - east
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is 1 after a read
   * - ``scan_in``
     - in
     - 16
     - north
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - ``core_clk``
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - east
     - static
     - 1 shifts the scan chains
   * - ``test_mode``
     - in
     - 1
     - east
     - static
     - 1 opens every clock gate; 0 in functional use
   * - ``core_clk``
     - in
     - 1
     - east
     -
     - core clock, 900.9 ps
   * - ``core_rst_n``
     - in
     - 1
     - east
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - east
     -
     - register port clock, 4.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - east
     - asynchronous
     - register port reset, active low

Ingress
-------

In every cycle an input may send one beat, with ``valid`` set. ``bytes`` is the
number of valid bytes of ``ing_data``, counted from bit 0, and is 16 on every
beat but the one with ``eop``, where it is 1 to 16. ``dest`` is the egress
stream. It must be the same on every beat of a packet. The first valid beat
after reset or after a beat with ``eop`` starts a packet. A packet has 4 to 96
beats. Bits of ``ing_data`` beyond ``bytes`` are stored and delivered as they
were sent.

The tile has no ready signal and accepts every valid beat, provided the input
holds the credit that the beat needs.

Credits
-------

Each input keeps one credit count per crosspoint, that is per destination
stream. After a core reset every count is 0, and the tile then returns 32
credits for every crosspoint, over about 70 cycles when no beats are sent.
With traffic on a column, the initial fill takes the write slots that the
traffic leaves, and its last credit comes at most 250 cycles after
``core_rst_n`` rises. Each cycle in which
``crd_ret[16*r+c]`` is 1 adds one credit to input r's count for stream c.

Input r spends one credit of stream c on every fourth beat that it sends to
stream c, counting every beat sent to that stream since the reset and starting
with the first. Such a beat may only be sent while the count is at least 1.
Beats between these need no credit. A packet's beats and the beats of the
packets after it are counted together, so a packet does not begin a new
segment of its own.

The tile returns a credit within 7 cycles of reading the last beat of a
64-byte segment out of its buffer. An input that always sends while it holds
a credit sustains one beat per cycle, whatever its packet lengths and
destinations, as long as no other input sends to those streams and they are
taken at one beat per cycle.

Egress
------

Stream c offers a beat with ``egr_valid[c]`` and keeps the beat stable until it
is taken in a cycle where ``egr_ready[c]`` is also 1. ``sop`` marks the first
beat of a packet and ``eop`` its last. ``bytes`` gives the valid bytes of the
beat (16 but on the last). ``err`` is 0.

The beats of one packet leave in order. Packets from one input to one stream
leave in the order in which they were sent. The order between packets of
different inputs to one stream is free: the output scheduler serves the
inputs that hold a complete packet in round-robin order, by ascending input
number after the input last granted. While a stream holds
a complete packet and ``egr_ready`` is 1, it offers a beat in every cycle,
without a gap inside or between packets.

With ``egr_ready`` held at 1, the first beat of a packet leaves at most 16
cycles after the output scheduler grants it. A packet is granted at the
earliest 8 cycles after its last beat enters the tile. On a ready stream with
nothing ahead of it, the first beat of a packet leaves at most 34 cycles after
its last beat enters the tile, and a stream holds a packet from then on.

Foreign bus
-----------

``fbus_out`` is ``fbus_in`` of two cycles before. The bus has no reset, so its
first two cycles after power-up are unknown.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The requester sets ``csr_addr``, ``csr_we`` and, for a write,
   ``csr_wdata`` no later than the ``reg_clk`` cycle in which it raises
   ``csr_req``. It keeps them stable until ``csr_ack`` is 1.
2. The tile makes the access and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is 1.
3. The requester lowers ``csr_req``.
4. The tile lowers ``csr_ack``. The next request may start in the next
   ``reg_clk`` cycle.

An access takes about 6 ``reg_clk`` cycles from ``csr_req`` to ``csr_ack`` at
the rated clocks, and at most 7 ``reg_clk`` cycles plus 22 ``core_clk`` cycles
at any ratio, which allows each of the four synchroniser crossings one extra
cycle of its receiving clock.
Every address is acknowledged. An address that names no register reads 0 and
ignores writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - read
     - 0x58420001
     - identifies the tile and its revision
   * - 0x0001
     - ``SCRATCH``
     - read and write
     - 0
     - holds what was written
   * - 0x0010 + c
     - ``EGRESS_PACKETS[c]``
     - read and write
     - 0
     - packets delivered on stream c (counted at ``eop``), modulo 2^32
   * - 0x1000 + 0x100*s
     - ``SLICE_PACKETS[s]``
     - read and write
     - 0
     - packets completed in the buffers of inputs 2s and 2s+1, modulo 2^32.
       A packet that ends in the last free segment of its crosspoint is
       counted once a segment of that crosspoint is freed.
   * - 0x1001 + 0x100*s
     - ``SLICE_PARITY_ERRORS[s]``
     - read
     - 0
     - reserved for descriptor parity errors; reads 0

A write to a counter sets it to the written value. When a write and a count
fall in the same cycle, the write takes effect and that count is lost.

Resets
------

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and at least
two ``reg_clk`` cycles, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles,
with the clocks running. Both may be raised in any cycle, in either order.

A core reset alone clears every packet and credit. The reset is synchronised
by two ``core_clk`` flops and reaches the units through two more, so from the
eighth ``core_clk`` cycle after ``core_rst_n`` falls until the credits are
returned again, ``egr_valid`` and ``crd_ret`` are 0. Before that cycle, a
packet that was leaving may go on and credits may still be returned. Ingress
beats sent after ``core_rst_n`` falls may be lost, and they are ignored from
the eighth ``core_clk`` cycle after the fall to the fourth after it rises,
whatever their credits. After that no beat is sent without its credit. The
inputs must set their credit counts to 0 while ``core_rst_n`` is low.

The register port samples ``core_rst_n`` with two ``reg_clk`` flops of its own
and takes no acknowledge from the core domain while it sees the reset. A
register request that is open during a core reset, including one that the core
domain has already made, is acknowledged only after the reset has ended. The
core domain makes the access after the reset, again if it had made it before,
so a write takes effect and a read returns the value after the reset. The
registers of the core domain read their reset values afterwards.

The exception is a ``csr_ack`` that rises at the first two rising edges of
``reg_clk`` after ``core_rst_n`` falls, or at the third when the fall meets the
setup window of the first. It acknowledges an access made before the reset,
whose write the reset then clears and whose read data are from before the
reset.

A register reset alone clears the handshake. The reset is synchronised by two
``reg_clk`` flops, so ``csr_ack`` is 0 from the third rising edge of
``reg_clk`` after ``reg_rst_n`` falls, and requests are ignored until the
third rising edge after it rises. Before the third edge after the fall,
``csr_ack`` may still be 1 from an access that was being acknowledged. A
request that was open when the reset began is dropped, and its write stays
made if the core domain had already made it. The requester lowers
``csr_req`` before ``reg_rst_n`` rises. Traffic is not affected.

Scan
----

With ``test_mode`` and ``scan_en`` at 1, every flip-flop of the tile shifts one
place per ``core_clk`` cycle from ``scan_in[i]`` to ``scan_out[i]``. The flops
of ``u_slice0`` come first, then ``u_slice1`` to ``u_slice3``, then the top's
own. The ``reg_clk`` domain's flops come last on chain 15, which therefore
changes clock domain once, from ``core_clk`` to ``reg_clk``, and no other
chain does. While the
chains shift, the tester drives ``core_clk`` and ``reg_clk`` with one waveform
of at most 100 MHz, rising together.
Scan chains invert at some flops, since the scan flop has only an inverting
output. ``test_mode`` and ``scan_en`` are 0 in functional use.
