Design review
=============

The specification was reviewed against the requirements by working concrete
cases through it: traffic patterns at the crosspoints and the column chain,
budgets across the slice boundary and the corners, resets, scan and the later
parity change. Every fault that could be shown with a failing case is listed
below with its fix and the test or run that covers it. Tests are bench runs
named by their plusarg, and the Murphi models are run by ``make model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR1
     - Input 0 sends 65-byte packets alternately to two streams. With words
       assembled at the row head and every SRAM written in even cycles, each
       packet needs three word writes, six in ten cycles against five write
       slots, and beats are lost since ingress has no ready. A single 65-byte
       packet followed by idle never completes, because its half word is
       written only when the input moves on.
     - serious
     - Words are assembled beside each SRAM from a two-beat row trunk and a
       first-half register. A pending low half is written in the
       crosspoint's next even cycle when no beat for it follows, idle
       included, and written whole when the stream resumes.
     - test=alternate, test=workload, bank model
   * - DR2
     - A 96-beat packet holds stream 5 while input 0 completes four 64-byte
       packets for it. Lengths were kept for two packets per crosspoint, so
       two are lost and the scheduler either breaks the 16-cycle bound or
       leaves idle cycles after each packet.
     - serious
     - The top keeps, per crosspoint, the count of complete packets and a
       queue of 32 length codes.
     - test=backlog
   * - DR3
     - Stream 5 alternates 64-byte packets between ``u_slice0`` and
       ``u_slice3``. The northern sequencer waited for a done pulse from the
       south and its beats then crossed three slices, so the stream ran at
       8 beats in 14 cycles.
     - serious
     - Each column runs in column time, with the hold skewed per slice, and
       every grant is placed on an exact column cycle.
     - test=slice_pairs, messages model
   * - DR4
     - One parity bit over a whole 23-bit crosspoint field goes wrong when a
       free push writes part of the field under a mask. Keeping it right
       needs a read before every write, 0.75 more reads per cycle on a read
       port already at 0.75.
     - serious
     - The descriptor (14 bits) and the free slot (6 bits) are separate
       fields, each written whole under its own mask and each with its own
       reserved parity bit. The descriptor also reserves an error mark.
     - bank model (each field written whole)
   * - DR5
     - Stream 3 holds ``egr_valid`` with ``egr_ready`` low when
       ``core_rst_n`` falls. The egress register's clock gate stays shut, the
       synchronous reset never reaches it, and a stale beat without sop
       leaves after reset.
     - serious
     - The clock-gate wrapper enables its gate while its domain's reset is
       asserted.
     - test=core_reset, four-state reset simulation
   * - DR6
     - Scan stitching by location can end a chain on a synchroniser's first
       stage or feed another flop from it.
     - minor
     - A synchroniser's stages are stitched in order with nothing else on
       their outputs.
     - signoff crossings, ``func`` and ``shift``
   * - DR7
     - An SRAM clock advance of 30 ps made at SS is about 17 ps at FF, and
       the SRAM's 50 ps hold with 8 ps uncertainty then fails by 5 to 15 ps.
     - minor
     - The advance is at least 30 ps at FF (about 55 ps at SS).
     - signoff slack at FF, both levels
   * - DR8
     - A segment is freed only after its last beat is read, so with 25
       segments for a 96-beat packet that starts mid-segment the grant and
       credit loops must stay under 25 cycles, not 28.
     - minor
     - The loops take about 18 cycles (11 to the first beat, 7 for the
       credit).
     - test=long_offset

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A 7-beat packet ends on the low half of its second segment's second
       word and the input idles, so that half word is written alone and the
       packet is read. The next packet's first beat belongs in the high half
       of the same word. Freeing the segment when its last word is read
       would hand out a segment that is still to be written.
     - serious
     - Handled. A segment is freed only when its fourth beat is read as a
       beat of a complete packet, and a word whose high half was not
       complete when read is read again.
     - bank model, test=alternate
   * - C2
     - Four length classes are too coarse. Taking the longest length of a
       class breaks gapless egress, and taking the shortest breaks the
       16-cycle bound.
     - serious
     - Handled. Completion events carry the exact length, and the top keeps
       4-bit codes (4 to 15 beats, 0 for 16 beats or more).
     - test=uniform, test=latency
   * - C3
     - A 4-beat packet is granted fewer than 8 column cycles before its last
       beat, so it cannot announce its end 8 column cycles ahead on
       ``col_done``.
     - serious
     - Handled. The sequencer inserts the first beat ``GRANT_LEAD`` column
       cycles after the grant, and the top grants the next packet L column
       cycles later. ``col_done`` was removed.
     - test=slice_pairs, messages model
   * - C4
     - A packet ends in the last free segment of its crosspoint, so its
       descriptor has no next segment to link to.
     - serious
     - Handled. The descriptor and the completion event wait until the
       prefetch holds a segment. The wait ends because a packet spans at
       most 25 of the 32 segments, and the others hold complete packets.
     - test=full, bank model
   * - C5
     - After a stall, beats left in the egress FIFO add to the latency of
       every later packet, so a grant can exceed the 16-cycle bound.
     - serious
     - Handled. The scheduler grants only while the backlog is at most
       ``BACKLOG_MAX`` beats, which bounds the first beat at
       ``max(E, BACKLOG_MAX + 1)`` cycles.
     - test=backlog, test=latency
   * - C6
     - Both rows of a slice send to one column while it is read, and an input
       sends its position-0 beat in the cycle after each credit pulse. The
       refill of the freed segment waits behind two descriptor reads and the
       other row's refill, and the beat reaches the writer seven cycles after
       the push with the prefetch still empty: a later packet leaves with
       other data.
     - serious
     - A refill into an empty prefetch goes ahead of the sequencer's
       descriptor reads, so it is read within two cycles of the push.
     - test=prompt_credit, bank model
   * - C7
     - The core reset falls while the register port's acknowledge is on its
       way back. The reg_clk side takes the acknowledge during the reset, the
       reset clears the register just written, and SCRATCH reads 0.
     - serious
     - The register port sees ``core_rst_n`` through a synchroniser of its
       own and takes no acknowledge while the core domain is in reset, so the
       access is made again after the reset.
     - test=core_reset_access
   * - C8
     - While the chains shift, a chain links a ``reg_clk`` flop to a
       ``core_clk`` flop. The core clock reaches the top's registers about
       0.5 ns after its pin at FF and ``reg_clk`` much earlier, so the link
       misses hold, and the shift mode's false paths between the clocks hid
       it.
     - serious
     - The ``reg_clk`` flops close the last chain, so the only change of
       domain is from ``core_clk`` to ``reg_clk``. The shift mode times both
       clocks as one tester edge, with false paths left only at the register
       port's crossing inputs.
     - ``make flat_timing`` (shift mode at FF)

Architecture changes
--------------------

The specification changed the architecture in four places. Each change was
reviewed like the plan and is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - exact 4-bit length codes at the top instead of four classes
     - C2, and the placement of grants on exact column cycles
     - test=uniform, test=latency
   * - a long-length queue of eight entries per crosspoint in the slice, with
       the length reported on ``end_`` one cycle after a long grant
     - the top's codes do not hold lengths of 16 beats or more
     - test=long_offset, test=backlog, messages model
   * - grants placed on exact column cycles (``GRANT_LEAD`` = 3, next grant
       L column cycles later), which removed ``col_done``
     - C3 and DR3
     - test=slice_pairs, messages model
   * - the carry taken from the SRAM's held output, which serves as the
       buffer of the last word read
     - a second word register per column is not needed
     - test=alternate, bank model

Model checking
--------------

The message model covers one column with one input in ``u_slice0`` and one in
``u_slice3``. The bank model covers one column of one slice with both rows,
cycle by cycle. What each model leaves out is stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - A packet's last beat fills position 3 of segment S in an odd cycle, so
       its word is written in the next even cycle, in which the next
       packet's first beat takes the prefetch head. The end descriptor,
       requested after the write, took the new prefetch head as its link and
       skipped a segment.
     - serious
     - The link of an end descriptor is the writer's current segment when the
       writer has already left S, and otherwise the prefetch head, which is
       then committed.
     - bank model, end_link_after_next_segment
   * - M2
     - A 4-beat packet fills a segment and the input idles. The packet is
       read and the segment freed while the writer still names it as its
       current segment, so the writer's ownership and the free FIFO
       overlapped.
     - minor
     - A segment passes from the writer to the stored beats when its fourth
       beat is written.
     - bank model, full_segment_freed_before_next_beat

Mutants that survive
--------------------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. At the top the testbench kills 29 and 20 of them (CI at
commit 9b71538, again at 4fec90d, at 289a5ff with the egress port stage and
at b100851 with twelve runs,
where mutant 27 hangs the bench and counts as shown), above the check's bars of 26 and 14. Mutants 5 and 95,
survivors of earlier runs, were proved equivalent to the design in that run
(the register's reset and the redundant ``~phase`` term). One survives and stands as a known gap of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why no test shows it
   * - 10
     - the test enable of one clock gate held at 0
     - It shows only with ``test_mode`` at 1, which functional use never
       applies. Only a scan test of the netlist can show it, and none is run.

The slice's draw, run through the top's twelve tests, kills 26 of 30 and 18
of 20, above both bars (and the same survivors in the whole run of the
rebuilt slice at 8289d90, and in the sign-off run of the slice of commit
9aa1679, with ``test=prompt_credit`` among its runs). Mutant 24 is shown by the idle-column latency check
of ``test=latency``, and control mutants 94 and 101 by the two-row
descriptor race of ``test=slice_pairs``. The survivors stand as known gaps.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why no test shows it
   * - 1
     - ``low_left`` inverted in the room term of ``xbar_sequencer``
     - The changed states cannot be reached: while a carry is held a low half
       is always pending, and a word read with a single beat leaves the read
       position odd, so the re-read already gives room.
   * - 7
     - a constant bit of the reset value of ``xbar_chain_stage`` inverted
     - The reset value is never passed south. After a reset each slice is held
       for ``SKEW_BASE`` plus its index cycles and overwrites its stage one
       cycle before the slice below loads it, and the FIFO does not write in
       that cycle.
   * - 12
     - the descriptor RAM's read enable in ``xbar_bank`` held at 1
     - The extra reads are never used, since every consumer is selected by a
       registered read flag. It costs power only.
   * - 13
     - one descriptor read of ``xbar_sequencer`` delayed
     - It differs only when a 4-beat packet has just completed with nothing
       else unread and the read position at 2. The descriptor is then read
       right after the segment crossing, at least ten cycles before the
       packet can be granted, so no port shows it. The directed case with
       both rows of one column reading descriptors across segment boundaries
       at full rate is part of ``test=slice_pairs`` and does not show it
       either.
   * - 90 (control)
     - the reset of ``end_written`` in ``xbar_bank`` lost
     - It matters only in the first reset cycle, since its input is 0 from
       the second and ``cpl_valid`` has its own reset.
   * - 97 (control)
     - ``read_turn`` inverted in the descriptor read arbitration of
       ``xbar_bank``
     - It only changes which row's descriptor read waits one cycle when both
       ask, and the sequencer reads the next descriptor far enough ahead.
