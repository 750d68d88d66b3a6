Integration notes
=================

``xbar_tile`` is delivered as a hard macro for the switch's crossbar array of
32 tiles. These notes give what chip integration needs beyond the interface
document: the views, the pin placement, the clocks, power and the timing
budgets that the tile was closed to.

Views
-----

Each level's views are listed below. ``make`` builds them from the repository
under ``build/LEVEL/``, except the constraints, which are the repository's own
files. None of the built views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``xbar_tile``
     - ``xbar_slice``
   * - layout
     - ``final.gds``, ``final.def``
     - ``final.gds``, ``final.def``
   * - abstract
     - not built yet
     - ``views/xbar_slice.lef``
   * - timing
     - not built yet
     - ``views/xbar_slice_{slow,typical,fast}.lib``
   * - netlist
     - ``final.v``
     - ``final.v``
   * - parasitics
     - ``final.spef``
     - ``final.spef``
   * - constraints
     - ``constraints/xbar_tile_func.sdc``, ``constraints/xbar_tile_shift.sdc``
     - ``constraints/xbar_slice_func.sdc``, ``constraints/xbar_slice_shift.sdc``

Each parasitics file is extracted once from the routed wires and serves both
the slow and the fast corner.

Each of the slice's Liberty views is written in a session of its own with one
corner loaded, from the functional constraints without their driving cells.
The slow view is SS, 0.63 V, 100 C and the fast view FF. The SRAM views of the
kit are typical-only, so every timing figure that passes through an SRAM is an
estimate.

Pins and outline
----------------

The tile is a rectangle about twice as tall as wide, set by the array pitch.
Pins follow the data flow: ingress and credits on the west edge, each input
beside the half of its slice that holds its row; egress and the foreign bus
output on the south edge under their columns; the foreign bus input on the
north edge at the same x as its output; the register port, ``scan_en``,
``test_mode``, the clocks and the resets on the east edge. ``core_clk`` enters
on the east edge at the channel below ``u_slice1``. No pin order file is
written yet. The pin positions are those of ``final.def``.

Signals are routed on M1 to M7 inside the tile. M8 and M9 carry only the power
straps, 1.9 um wide with VDD and VSS alternating 2.9 um apart (a 5.8 um pitch
for each rail), and the supply pins are on M9, so that a bump of 10 um
lands on straps of its own rail wherever it stands.

Clocks and resets
-----------------

``core_clk`` (900.9 ps) must arrive with the tile's own clock latency, which
its Liberty view is to give once it is built. Neighbouring tiles exchange no
synchronous signals, so tile-to-tile skew matters only at the ingress, egress and
foreign-bus ports, whose budgets count from the mean clock arrival at the
tile's own port registers. ``reg_clk`` is asynchronous. Both resets are
asynchronous at the pins and synchronised inside the tile, and their minimum
lengths are in the interface document.

Power
-----

Each rail's static drop budget of 3% is shared between the levels: 1.0% inside
each slice and 2.0% in the top. The top's figure is taken with the chip's bump
array as the sources: VDD and VSS bumps alternate on a 50 um grid over the
tile, each bump landing on the M9 straps. SRAM power is taken as 1.2 mW per
``fakeram7_64x256``, 0.3 mW per ``fakeregfile_64x64`` and 0.2 mW per
``fakeregfile_32x46``.

Timing budgets
--------------

The tile's port budgets are the specification's: 360 ps for ingress and
credits, 450 ps for egress, 405 ps at each foreign-bus edge and 1.6 ns for the
register port. The partition budgets that ``xbar_slice`` was closed to are
derived in the specification's Partition budgets section and hold in all four
placed contexts. Flat timing of both levels with extracted parasitics is run
by ``make flat_timing``.
