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

The routing check of that whole run was still running when the session that
started it ended. Run again (``--only routing,ir``), it marked 63 and 35 spots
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
