Slice grid over the descriptor banks, register bus stages, routing check
=======================================================================

Slice IR drop at the descriptor banks
-------------------------------------

The slice's whole sign-off run of 9b71538 (``build/signoff/xbar_slice``) read
a static drop on VDD of 19.5 mV, 2.78% of 0.7 V, against the slice's limit of
1.0%. Its voltage file puts all sixteen descriptor banks
(``g_column[N].u_column.u_bank.u_ram.u_ram``, ``fakeregfile_32x46``) at the
bottom, from 0.6805 V, and the next 13 nodes below 0.693 V are cells beside
them; every other node is above. The same run's power at the workload gives
each bank 6.3 mW on its 6.08 by 16.8 um, each data SRAM 4.4 mW on 33.25 by
46.8 um. The core's M5 straps, a pair every 5.4 um, crossed each bank once:
eleven M4-M5 via pairs and three M5-M6 via pairs carried a bank's 9 mA.

Each bank now has a macro grid of its own: M5 straps 0.216 um wide every
1.08 um, connected down to the bank's M4 pins and up to the M6 straps; the
grid has a halo of 1.08 um at the sides and none above and below, so that the
core's straps still reach the rails at the bank's ends (with the halo of the
other SRAMs, pdngen reported one rail beside each bank without a via). On the
rebuilt floorplan the region of a bank holds 44 M4-M5 and 12 M5-M6 via
arrays, the latter of four cuts, where it had 11 and 3 of two cuts.

The rebuilt slice (same netlist) routes with no router violation; the flow
reads +6.4 ps setup at SS and +7.6 ps hold at FF after its repair stage on
extracted wires (+10.0 and +6.3 before), 111,756 cells.

Slice outputs into the next slice
---------------------------------

The top's sign-off timing read its worst slews at the column chain between
slices: 765 ps at ``u_slice3/col_in[593]`` against 304 ps, 1,498 pins in
all, nearly all ``col_in`` and ``col_out`` pins of the slices. The slice's
timing view gave ``col_out[593]`` a pin of 35.5 fF and an output transition
of 310 to 1,238 ps over its load index: the port was driven from its
register across the channel's length of wire, and the layout tool warned at
the top's repair that switching neighbours could put 1,391 block inputs over
their slew limit.

A slew limit of 80 ps on the slice's outputs, tried first, left 21 gcell
edges one track over at the SRAMs' pin edges after global routing, from
repeaters along the channels, and was taken back. Each ``col_out`` port now
gets a BUFx4 of its own at placement, which the placer puts by its pin and
the repairs leave (2,176 buffers).

RTL change after freeze: register bus stages
--------------------------------------------

Reason: the sign-off timing run of the first routed top
(``2026-12-25-top-signoff``) missed setup at SS by 100.4 ps on the register
bus hops of ``g_rb[0]``, with 799 endpoints on that bus; the worst hop,
``g_rb[0].rdata_line[30]`` to ``rdata_line[62]``, spent 0.77 ns in a chain of
nine repeaters across the slices between u_slice0 and the register block.

Change: the register bus takes as many stages each way as the completion
events over the same distance: four for u_slice0, three for u_slice1 and two
for the slices beside the band, where every slice had two. The bus is a
request and acknowledge handshake, and the register block waits for the
acknowledge, so the stages add latency only. The twelve bench runs pass on the
changed RTL in the simulator.

Routing check
-------------

The routing check of that whole run had not reported when the run was
ended. Run again (``--only routing,ir``), it marked 63 and 35 spots
in its first two strips. The markers follow the check's tiling rather than
the layout. On the same final DEF (layout of 9b71538), the router checker that
the check runs marks, in the first strip (x up to 87.264 um):

.. list-table::
   :header-rows: 1

   * - gcell edge
     - markers
   * - 17/7 um (the check's)
     - 63
   * - 2.16 um
     - 0
   * - 3.24 um
     - 2
   * - 1.62 um
     - 43
   * - 2.7 um
     - 33

The 63 spots of the check's tiling share none with the 43 and the 33; these
two share 20. Spots lie inside one net's continuous metal: on
``fbus_out[94]`` the M4 wire runs from 47.904 to 48.009 um across the spot
marked at 47.939 to 47.977 um between its two vias; on ``fbus_out[466]`` a
24 nm wide M5 patch that overlaps its via's enclosure is marked under the
minimum width. A two-net corner on M6 that three of the tilings mark
(``_023900_`` and ``_024616_`` at 58.403, 111.392 um), laid out alone with the
same wires and vias, draws no M6 marker from the same checker at four
tilings. The kit's DRC deck passes the same layout, and the layout tool's
checker, which holds the LEF's end-of-line keep-out and corner spacing rules
by its own rule report, finds no violation on the whole DEF.

The item is pending with a reason that starts with 'tool:'. Standing in for
it, ``make route_check`` reads each level's final DEF back and judges it over
the whole die with the layout tool's checker, and fails on any marker or on a
signal net without wire; it fails on a hand-written short and on a missing
DEF (``tests/test_checks.py``).

Rebuilt slice
-------------

Built with ``make THREADS=8`` at commit 8289d90 (banks' grid, col_out
buffers, route stage bound): 114,990 cells, 62.0% of the core, SLVT 11.9%.
Global routing left 5 gcell edges one track over the reserve, at the SRAMs'
pin edges, all with free tracks; detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - placement
     - +4.7
     - 0
     - -28.1
   * - clock tree
     - +4.0
     - 0
     - +6.3
   * - global route
     - -10.9
     - -91
     - +0.9
   * - detailed routing, extracted
     - -17.0
     - -740
     - +3.7
   * - repair on extracted wires, finish
     - +8.7
     - 0
     - +8.7

The views give ``col_out[593]`` a pin of 0.22 fF and 18 to 26 ps at small
loads, where they gave 35.5 fF and 310 ps. The project's routing check
(``make xbar_slice.route_check``) finds no marker and no net without wire
on the final DEF (127,777 nets).

Rebuilt top
-----------

Built on those views from the RTL with the register bus stages and packed
length queues (``make THREADS=8 TILE_ALLOW_VIOLATIONS=1 xbar_tile.gds``).
The first build's repair stage ran repair_design for the test controls'
slews, which repairs the whole design: 13,839 buffers in 12,024 nets, and
setup at SS went from -104.0 to -690.2 ps. With every net outside the test
controls' trees held for that call (commit 9f7b3bb), the stage ends at
-104.1 ps setup and -15.9 ps hold at FF after two rounds (7,413 and 2,211
cells changed), no control slew left, no router violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - placement
     - +13.0
     - 0
     - +2.4
   * - clock tree
     - -115.6
     - -54,898
     - -33.3
   * - global route (8 gcell edges one track over, all with free tracks)
     - -155.8
     - -141,476
     - -47.5
   * - detailed routing (0 violations), extracted
     - -104.0
     - -28,783
     - -31.3
   * - hold repair after routing
     - -104.1
     - -29,389
     - -15.9
   * - finish
     - -120.2
     - -49,810
     - -15.9

138,940 cells, SLVT 5.5%. The register bus is no longer among the failing
paths. After the clock tree, on placement estimates, the worst groups are all
port budgets: ``egr_ready`` into the FIFOs' registers, SRAM read enables and
output clock gates (-149.0 ps, 16 streams), ``fbus_in`` into
``u_fbus_stage1`` (-118.4 ps, 477 endpoints), ``ing_data`` and ``ing_ctrl``
into the slices (-107.2 ps at ``u_slice2``), and ``u_fbus_stage2`` to
``fbus_out`` (-60.7 ps). The extraction reads 48 pins over the slew limit
(1,498 before), the worst the foreign bus from ``u_slice1``'s ``fbus_out``
straight into ``u_slice2``'s ``fbus_in`` (453 ps against 296 ps). The
project's routing check finds no marker on the top's final DEF (159,795
nets).

Flat timing of both rebuilt levels (``make flat_timing``, their final
netlists and extractions, the slice's under each instance):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst (ps)
     - hold worst (ps)
   * - func, SS
     - -104.9, ``egr_ready[11]`` to a FIFO read pointer
     - +5.3
   * - func, FF
     - +92.0
     - -15.9, ``g_event[0].cpl_len_line`` stage to stage
   * - shift, SS
     - pass
     - pass
   * - shift, FF
     - +783.1
     - -15.9, the same event line stage

The mean clock arrival at SS is 1,048.3 to 1,087.3 ps over the slices'
registers and 1,075.0 ps over the top's: a spread of 39.0 ps against 20.

The scan shift simulation of the rebuilt top (``make scan_shift``) passes
through all 16 chains (7,933 to 7,941 flops each, through the four slices and
the top's segment), and the four-state reset run (``make fourstate``) passes
its 16 checks. The targets check (``make check_targets``) passes utilisation
(60.6% at placement), SLVT shares (11.9% and 5.5%), aspect (1.97), channel
widths (12 um), the foreign bus's two stages on all 1,088 bits and the port
budgets of the plan, and fails on the partition budgets in all four placed
contexts (setup at SS down to -295.3 ps at the foreign bus pair of
``u_slice0``, -671.7 ps at ``scan_out[15]`` of ``u_slice3``) and the clock
spread (40.3 ps in the views, 40.0 ps flat, against 20).

CI
--

A fresh clone of commit 4fec90d, with an empty HOME and the default thread
count, passed ``.ci/run`` in 4,045 s: tests, bench with coverage and mutants
under sign-off (the top's mutants pass, survivor 10 as before), both levels
through detailed routing on the slice's views, early sign-off of both,
floorplan checks, and equivalence of the top; the slice's equivalence job
ends inconclusive on its wall budget, as listed.

Sign-off runs
-------------

The rebuilt slice went through a whole ``signoff run`` on eight cores
(``build/signoff/xbar_slice``, layout of 8289d90, started 14:15). In order of
report:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - lock, size, design, structure
     - pass
     - 94
   * - equiv (6 items), bench (15), coverage
     - pass
     - 532
   * - LVS, rtl
     - pass
     - 1,078
   * - crossings, gate-level simulation (24 items)
     - pass
     - 1,912
   * - mutants
     - pass
     - 2,966
   * - DRC, grid
     - pass
     - 4,139
   * - macros (11 items), placement
     - pass
     - 5,362
   * - power
     - pass
     - 6,645
   * - parasitics, electrical (13 items), slack (36 items), corners
     - pass
     - 7,541

Its IR step read a worst static drop on VDD of 6.4 mV, 0.91% of 0.7 V,
against the slice's 1.0% (``ir/VDD.log``; 2.78% before the banks' grid). Its
routing step marked 33, 25, 40, 63, 60 and 54 spots in the six strips at
17/7 um gcells, then 16 and 30 in the first two strips at 3 um, and waited;
the constraint audit of func mode at SS ran from 16:22 and was still going
through the ports (col_in) at 17:44.

The top's whole run (``build/signoff/xbar_tile``) passed lock, design, size,
structure, equiv, bench (16 items), coverage and crossings, and was then
killed by the kernel's out-of-memory handler at 18.8 GB beside the slice's
run. A run of the layout and timing groups (``build/signoff/tile_layout``)
passed rtl on the packed RTL (6 items) and was ended to give the slice's run
the memory. A run of slack and electrical alone (``build/signoff/tile_timing2``)
read:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - pins over the slew limit
   * - func, SS
     - -110.0 (``egr_ready[11]``)
     - -6.6
     - 92
   * - func, FF
     - +79.7
     - -24.4
     - 65
   * - shift, SS
     - +230.4
     - -6.6
     - 92

The worst slews are ``_135332_/B2`` (545 ps against 320 ps) and the foreign
bus from ``u_slice1``'s ``fbus_out`` into ``u_slice2``'s ``fbus_in``. The
first is a register bus read line: ``g_rb[2].rdata_line[40]`` drives a
BUFx16f (``hop6496``) at the band's top edge, whose net ``hop6497`` climbs
218 um over ``u_slice3`` on M7 to the channel between ``u_slice2`` and
``u_slice3``, where the gate ``_135332_`` that it feeds stands; the gate's
place, far from the line's stages, is not yet traced.
