Top clock: the stock tree's path, a spine balanced at both corners, and the finish stage's reading
===================================================================================================

Where the stock tree spends its latency
---------------------------------------

The top's clock tree from the stock builder reaches its registers 1.06 to
1.19 ns after the clock port at SS. A study of the clock step on the placed
top of commit cb2f840 (the flow's own clock script with the builder's options
varied, two threads, wires estimated from the placement) walked the clock
path of the latest register, a median one and the slices' pins:

- From the port at the east end of the channel under ``u_slice1``
  (525, 585 um), the trunk runs west along that channel to the die's west
  edge (293 ps), south down the west port strip to the band (527 ps) and east
  again along the band's head (621 ps at x = 151 um), before the band's own
  tree of eleven more levels, with padding stages stacked in two places, takes
  the registers to 1,169 ps. The slices' pins are reached the same way,
  through the west strip, at 726 to 735 ps.
- The latency is the tree's own and not a balance against the slices' later
  registers: with the slices' insertion delays ignored
  (``-no_insertion_delay``) the registers' median stays at 1,098 ps, and with
  no skew bound at all at 1,190 ps. Neither larger leaf clusters (32 sinks)
  nor a longer distance between buffers (200 um) moved it by more than 4 ps.

The trunk goes round the slices because no buffer can stand on them, and the
band's tree is wide and wire-heavy. Since the port budgets count from the mean
clock arrival, every port path pays the 5% derates on that latency at both
ends: about 110 ps of setup at SS, and at FF some 65 ps of hold that the port
paths then carry as hold cells (up to 137 ps of them at SS on one
``egr_ready`` path of the sign-off timing run ``tile_timing3``).

The spine, balanced at SS and FF
--------------------------------

``make xbar_tile.cts TILE_CLOCK=spine`` (``flow/xbar_tile/clock_spine.tcl``
and ``trunk.tcl``) builds the plan's spine: a trunk west along the port's
channel to the centre line, drivers over the slices in each channel and at the
band's head, a driver for each slice's pin, and a tap for each region (the band
and the three channels) under which the tree builder builds that region's
tree. The gates of wide gated nets are raised in their region's tree. The
slice's views now give the mean clock arrival at its registers from its clock
pin (``xbar_slice_slow.clock``, ``xbar_slice_fast.clock``: 447.9 ps late at
SS, 242.7 ps early at FF), against which the slices' pins are balanced.

The earlier trial of this spine balanced the regions at SS only, with cell
stages (a BUFx12 is 30 ps at SS and 12.7 ps at FF), and a channel came 196 ps
ahead of the band at FF, whose long wires keep their delay there. The
balance now measures the gap of each region and slice to the latest at both
corners and gives it the mix of cell stages and wire stages (a BUFx16f 60 um
along the row from the stage before it, whose delay is mostly wire) that fits
both gaps. On the same placement, in six rounds:

.. list-table::
   :header-rows: 1

   * - after the clock step
     - stock tree
     - spine, balanced at SS and FF
   * - latest region or slice mean (SS / FF, ps)
     - 1,169 / 653 (median register)
     - 908.7 / 517.0
   * - spread of the regions and slices (SS / FF, ps)
     - not measured in this form
     - 17.8 / 15.1 (first round 424.3 / 258.8)
   * - setup WNS / TNS at SS (ps)
     - -73.7 / -117,550
     - -60.5 / -21,650
   * - hold WNS at FF (ps)
     - -53.3
     - +0.9

With stages 100 um apart the wire stages overshot their estimates, and after
six rounds the regions were still 57.9 ps apart at SS (at 1.19 ns); the flow
keeps 60 um and fails when the spread stays over 30 ps.

The estimates of the clock step do not hold after routing. On the first
routed build of the spine, extracted, the band's registers came 85 ps earlier
at SS than estimated and the slices' pins 24 to 59 ps: regions and slices
stood 60.7 ps apart at SS and 34.1 ps at FF, and flat timing over both levels
read -80.7 ps of setup at SS and -14.6 ps of hold at FF, with the slices'
registers 26 to 63 ps after the top's. The repair stage therefore balances the
spine again on the extracted wires before it repairs hold: stages at the
earlier taps and slice drivers, routed and extracted again, two rounds, which
brought the spread to 14.5 ps at SS and 13.5 ps at FF.

The whole flow of commit cdd63f0 with ``TILE_CLOCK=spine`` at eight threads,
from the same placement, against the stock tree's build of commit cb2f840
(flow figures; setup at SS and hold at FF in ps):

.. list-table::
   :header-rows: 1

   * - stage
     - stock tree
     - spine
   * - clock tree (placement wires)
     - -73.7, TNS -117,550, hold -53.3
     - -60.5, TNS -21,650, hold +0.9
   * - global route
     - -160.1, TNS -343,991, hold -57.5; 55 gcell edges one track over
     - -90.4, TNS -67,683, hold -25.4; 15 congestion spots
   * - detailed routing, extracted
     - -73.3, TNS -82,461, hold -42.2
     - -55.8, TNS -15,673, hold -9.4
   * - spine balanced on the extraction
     - no such step
     - -54.4, TNS -15,286, hold -3.0; spread 14.5 / 13.5
   * - hold repair, rerouted, extracted (and finish)
     - -73.4, TNS -84,313, hold -8.1; 150,769 cells
     - -54.5, TNS -15,956, hold +1.8; 153,126 cells
   * - router violations
     - 0
     - 0
   * - flat timing over both levels (``make flat_timing``)
     - -74.7 setup at SS, -8.1 hold at FF
     - -56.9 setup at SS (``egr_ready[0]``), -2.0 hold at FF (``egr_ready[13]``)
   * - clock means, flat, SS (slices; top)
     - 1,060.6 to 1,076.2; 1,063.5
     - 831.0 to 844.4; 835.8
   * - clock means, flat, FF (slices; top)
     - not recorded
     - 521.4 to 535.6; 529.6

The spine takes 227 ps off the registers' clock latency at SS, meets hold at
FF in the flow for the first time at the top, and cuts the total negative
slack to a fifth; flat timing gains 17.8 ps of setup and 6.1 ps of hold, and
the levels' clock means lie within 13.4 ps of each other at SS. The worst
paths are still port paths: ``egr_ready`` into the egress port registers and
the reset line into ``u_slice3``. The spine is a flow option and not yet the
flow: this session's sign-off runs are on the stock tree, and the spine's build
has had no sign-off timing run.

The targets that sign-off does not measure (``make check_targets`` on the
spine's build): the clock spread between the levels is 14.2 ps in the views
and 14.2 ps flat, both within 20 (the stock tree's views read 21.4 ps and
failed). The partition budgets still miss in all four placed contexts, less
than on the stock tree (up to -260.8 ps): in functional mode -189.4 ps at the
foreign bus of ``u_slice0``, -153.9 and -228.1 ps at the reset input of
``u_slice1`` and ``u_slice3``, -63.2 ps at the credits of ``u_slice2``; in
shift mode hold misses of -85.5 ps (foreign bus, ``u_slice0``) down to
-10.7 ps. IR is not measured there without a sign-off report.

The spine's latency is now set by the slices: ``u_slice3``'s clock pin is two
hops over slices south of the hub and is reached after 443 ps at SS, and the
slice's own tree adds 447.9 ps, so that the band's tap carries 145 ps of
stages to meet it. A lower latency needs a shorter tree inside the slice.

The band's tree spends skew on timing: on the spine build its registers
arrive from 871.8 ps (tenth percentile) to 946.9 ps at SS and from 477.9 to
525.3 ps at FF, and the egress port registers among them from 861.2 to
933.6 ps, so that some port paths meet a capture clock 30 ps after the mean
at FF. A build with the trees' skew bounded to 25 ps (``-max_skew 25``)
brought the band's tree from 27.5 to 20.5 ps of skew at the clock step, and
finished worse: -78.7 ps of setup at SS, TNS -33,089 ps, hold -1.3 ps at FF.
The bound is not kept.

The finish stage's reading
--------------------------

The top's finish stage read -106.9 ps where the repair stage before it read
-73.4 ps on the same wires. The port paths' required times were equal in
both, and their arrivals 33.5 ps later at finish: the stage read the
constraints before the extraction, so the port delays counted from a register
chosen as nearest the mean on the unextracted wires, which on the extracted
ones lies 33.5 ps after it. Read again after the extraction, as the slice's
finish stage already does, the finished database of commit cb2f840 reads
-73.4 ps and -8.1 ps at finish. The layout is unchanged by this; sign-off
reads the constraints after its own extraction.

A trial not kept
----------------

The candidate registers of each scheduler hold at most 16 beats and 15
cycles, and their upper bits (three of eight and three of seven) are constant
scan flops that the placement put anywhere, one of them 0.5 ns of wire from
the backlog adder (the worst path of ``tile_timing3``, -115.8 ps). A trial
narrowed them in the RTL (bench twelve of twelve pass). The top rebuilt on it
from synthesis came to global route with its channels crowded: 5,850
congestion spots (45 before), 1,901 slew buffers in the channel under
``u_slice2`` where there had been 691, and -328.0 ps of setup. The change
of 96 registers moved the placement of the channels' stages; the trial was
stopped before detailed routing, and the change waits until the channels'
placement does not follow such small changes.
