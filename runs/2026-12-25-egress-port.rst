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
