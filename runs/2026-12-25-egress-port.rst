Egress port stage, and a trial of the clock spine at the top
============================================================

RTL change after freeze: egress port stage
------------------------------------------

Reason: the sign-off timing run of the rebuilt top (``tile_timing2``, see
``2026-12-25-closure.rst``) misses setup at SS by 110.0 ps from
``egr_ready[11]`` into a FIFO read pointer, and the flow's finish stage
reads the same group as the worst of the top: 350 endpoints from
``egr_ready`` into the FIFOs' read pointers (-104.1 ps), occupancy counters
(-103.6 ps), read-valid registers, SRAM read enables (-100.8 ps), output
clock gates, and the taken pulses. The port's budget is 450 ps of the
900.9 ps cycle, and the FIFO's read control spent the rest in logic and in
three hold cells (180 ps at SS) that the input needs at FF.

Change: ``xbar_egress_fifo`` gets a port stage with a registered ready. The
port register drives ``egr_data``, ``egr_ctrl`` and ``egr_valid``; a skid
register beside it holds a beat that the output register moves on while the
port holds a stalled beat. The FIFO's own ready is the skid register's
empty flag, so ``egr_ready`` reaches only the port and skid registers' load
terms and the taken pulses. Neither register is clock-gated: a first
version gated both by enables from registers, and the clock tree put each
gate at a leaf with a subtree of two levels behind it, so that the port and
skid registers were clocked 130 ps after the other registers at SS; the
port's paths then took hold cells at FF and missed setup by 134.9 ps on the
routed top. The stream's protocol is unchanged:
a stalled beat stays on the port (new assertion ``port_stall_stable``), and
a ready stream takes a beat in every cycle. The scheduler's backlog counts
beats until they leave the port, so it includes the two new registers.

The latency from grant to the first beat at the south edge grows by one
cycle: the bench's ``latency`` run reads ``grant_to_egress_cycles`` 14
(13 before) against the bound of 16, and the plan's budget reads 13 of 16
with the odd-phase wait on top. The twelve bench runs pass on the changed RTL
in the simulator, ``backlog``, ``full`` and ``workload`` among them.

The top rebuilt from synthesis on the changed RTL (build of this commit,
eight threads), against the build of the RTL before it, in the flow's own
figures (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - before: WNS, TNS, hold
     - after: WNS, TNS, hold
   * - clock tree (placement wires)
     - -115.6, -54,898, -33.3
     - -73.7, -117,550, -53.3
   * - detailed route, extracted
     - -104.0, -28,783, -31.3
     - -73.3, -82,461, -42.2
   * - repair (hold, rerouted, extracted)
     - -104.1, -29,389, -15.9
     - -73.4, -84,313, -8.1
   * - finish
     - -120.2, -49,810, -15.9
     - -106.9, -188,683, -8.1

The worst setup and hold both improve, and the total gets worse: on the
finished top with its extraction at both corners, 2,109 endpoints from
``egr_ready`` into the port registers' load multiplexers miss setup by up to
73.4 ps. Those paths carry hold cells (up to 112 ps at SS) that the port
registers need at FF: the input counts from the register nearest the mean
clock arrival, at 1.1 ns after the clock port at SS, and the derates on that
latency (5% early and late) leave the port path some 65 ps of hold to cover
at FF. The egress port now misses for the same reason as the ingress and
foreign bus ports, the depth of the top's clock tree, and no longer for the
FIFO's read logic behind it.

Checks of the rebuilt top
-------------------------

On the build of commit 289a5ff (both levels' final netlists and
extractions; the slice is the layout of 8289d90):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off timing run (``--only parasitics,slack,electrical,clocks,corners``,
       ``build/signoff/tile_timing3``)
     - setup at SS -115.8 ps (``g_stream[10].u_sched.candidate_beats[5]`` to
       ``backlog[7]``: the placement put the register far from the adder, and
       repair strung seven slew buffers on the wire, 0.5 ns of it), 2,752 of
       89,432 endpoints; ``egr_ready`` into the port registers -68.9 ps (before:
       -110.0 ps, the FIFO's read pointer); hold -8.4 ps at SS, -20.8 ps at FF
       (before -6.6 and -24.4); slew 116 pins over at SS, 77 at FF (before 92
       and 65); parasitics and corners pass
   * - flat timing, both levels (``make flat_timing``)
     - setup at SS -74.7 ps (``egr_ready[9]`` into a port register), hold at FF
       -8.1 ps; clock means 1,060.6 to 1,076.2 ps in the slices and 1,063.5 ps
       at the top (SS), a spread of 15.6 ps (39.0 ps before)
   * - targets (``make check_targets``)
     - 10 fail, 3 not measured (IR, no whole run in this build folder):
       partition budgets in all four contexts, and the spread in the views,
       21.4 ps against 20; the flat spread, 19.1 ps at most, passes
   * - scan shift, 16 chains (``make xbar_tile.scan_shift``)
     - pass, 8,207 to 8,215 flops a chain
   * - four-state after each reset (``make xbar_tile.fourstate``)
     - pass, 50 checks
   * - routing, the project's stand-in (``make xbar_tile.route_check``)
     - pass: 171,615 nets, no marker, no net without wire
   * - CI (fresh clone, empty HOME)
     - pass in 4,478 s; top mutants 29 of 30 and 20 of 20, coverage 99.8% of
       lines and 99.4% of branches, grant to egress 14 cycles

The sign-off timing's worst path is new with this build and lies inside the
scheduler, not at a port; it is a placement outlier for the next top
iteration (the register belongs beside the backlog adder), not an effect of
the egress change. The whole sign-off run of this top was started at -j 2
beside the slice's whole run and stopped after 35 minutes for this timing
run, since it could not end within the session: the top's run needs about
30 GB (the earlier run at -j 4 was killed for memory at 29.8 GB, after
lock, size, design, structure, equiv, rtl, bench, coverage, crossings,
placement, gatesim, mutants and grid had passed on the previous layout).

Clock spine trial (not kept)
----------------------------

The top's clock tree from the stock builder reaches the slices' clock pins
after 17 levels (660 to 700 ps at SS) and the top's registers after 23 to 27
levels (1.06 to 1.10 ns), through the west port strip 520 um from the clock
port. A trial built the plan's spine by hand: west along the port's channel
to the centre line, north and south over the slices to a driver in each
channel and at the band's head, a driver for each slice pin, and a tap for
each region (the band and the three channels) with the region's registers
moved onto it and the tree builder building under each tap. The wide
gated nets (the 48 egress clock gates with 136 registers each) were hung
higher in their region's tree, and the regions and slices were padded to
the latest of them at SS.

.. list-table::
   :header-rows: 1

   * - figure, after the clock step (placement wires)
     - stock tree
     - spine and taps
   * - register clock arrival at SS (ps)
     - 1,061 to 1,100
     - 866 to 883 (region means)
   * - setup WNS at SS (ps)
     - -76.5
     - -46.4
   * - hold WNS at FF after the step's repair (ps)
     - -38.9
     - -66.6

The regions were balanced at SS only, and they do not stay balanced at FF:
the band's tree is long wires (its registers reach 659 ps at FF against
882 ps at SS), while the channels' trees and their pads are cells (a BUFx12
pad is 30 ps at SS and 12.7 ps at FF). At FF the channel under u_slice2
was 196 ps ahead of the band, which the hold repair could not mend from
``egr_ready``. The trial was not kept; a spine would need its regions
balanced at both corners, with trees of like wire and cell shares.
