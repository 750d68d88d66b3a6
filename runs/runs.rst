Runs
====

Each row is one run of the flow. Slacks are at SS with 5% OCV (10% on the
SRAM views) and 27 ps of setup uncertainty, hold at FF, both in ps. Area is
the standard cells' area in um2, without taps and macros. A dash marks a
figure that the stage does not give yet. Figures that rest on the SRAMs'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - `2026-12-24-slice-floorplan <2026-12-24-slice-floorplan.rst>`_
     - floorplan (ports and macros only)
     - -
     - -
     - -
     - -
     - -
     - 0
   * - `2026-12-24-slice-place <2026-12-24-slice-place.rst>`_ (first RTL)
     - placement
     - -55.5
     - -1,504
     - -25.7
     - -
     - -
     - 13,487
   * - `2026-12-24-slice-place <2026-12-24-slice-place.rst>`_ (second RTL)
     - placement
     - -192.7
     - -11,347
     - -26.4
     - -
     - -
     - 14,280
   * - `2026-12-24-slice-place <2026-12-24-slice-place.rst>`_ (third RTL)
     - placement
     - -59.2
     - -2,382
     - -26.4
     - -
     - -
     - 14,951
   * - `2026-12-24-slice-place <2026-12-24-slice-place.rst>`_ (fourth RTL, density 0.6)
     - placement
     - 6.2
     - 0
     - -26.8
     - -
     - -
     - 14,881
   * - `2026-12-24-slice-cts <2026-12-24-slice-cts.rst>`_ (third RTL, SRAM clocks on the tree net)
     - clock tree
     - -88.2
     - -29,331
     - -80.5
     - -
     - -
     - 17,096
   * - `2026-12-24-slice-cts <2026-12-24-slice-cts.rst>`_ (third RTL, own SRAM clock buffers)
     - clock tree
     - -8.8
     - -18
     - 1.1
     - -
     - -
     - 15,671
   * - `2026-12-24-slice-cts <2026-12-24-slice-cts.rst>`_ (fourth RTL, buffers raised to 30 ps)
     - clock tree
     - 0.0
     - 0
     - -3.3
     - -
     - -
     - 15,580
   * - `2026-12-24-slice-route <2026-12-24-slice-route.rst>`_ (density 0.6)
     - global route
     - -391.6
     - -39,844
     - -46.9
     - over 43,888
     - -
     - 15,580
   * - `2026-12-24-slice-route <2026-12-24-slice-route.rst>`_ (density 0.45)
     - global route
     - -186.0
     - -36,316
     - -51.0
     - over 25,266
     - -
     - 15,764
   * - `2026-12-24-slice-route <2026-12-24-slice-route.rst>`_ (density 0.45, west strip fenced)
     - global route
     - -305.5
     - -174,811
     - -98.2
     - 14,165
     - -
     - 15,638
   * - `2026-12-24-tile-place <2026-12-24-tile-place.rst>`_ (first slice views)
     - placement
     - -1,243.9
     - -1,428,673
     - -5.5
     - -
     - -
     - 21,362
   * - `2026-12-24-tile-place <2026-12-24-tile-place.rst>`_ (second slice views)
     - placement
     - -767.2
     - -393,744
     - 2.0
     - -
     - -
     - 22,987
   * - `2026-12-24-slice-outline <2026-12-24-slice-outline.rst>`_ (channels of 1,042 sites, west strip fenced)
     - placement
     - -3.1
     - -3
     - -28.5
     - -
     - -
     - 15,193
   * - `2026-12-24-slice-outline <2026-12-24-slice-outline.rst>`_ (channels of 1,042 sites)
     - clock tree
     - 1.3
     - 0
     - 7.2
     - -
     - -
     - 15,784
   * - `2026-12-24-slice-congestion <2026-12-24-slice-congestion.rst>`_ (before repair)
     - global route
     - -71.1
     - -6,896
     - -31.3
     - 41
     - -
     - 15,784
   * - `2026-12-24-slice-congestion <2026-12-24-slice-congestion.rst>`_ (M5 reserve 0, after repair)
     - global route
     - -13.2
     - -135
     - -2.4
     - 1
     - -
     - 16,530
   * - `2026-12-24-slice-finish <2026-12-24-slice-finish.rst>`_ (abutting SRAMs)
     - detailed route
     - -
     - -
     - -
     - 1
     - 48
     - 16,530
   * - `2026-12-24-slice-finish <2026-12-24-slice-finish.rst>`_ (two-site SRAM gaps, extracted)
     - finish, GDS, views
     - -18.5
     - -510
     - 3.1
     - 3
     - 0
     - 16,759
   * - `2026-12-24-tile-stages <2026-12-24-tile-stages.rst>`_ (run 2, reset tree, band of 140 um)
     - placement
     - -475.2
     - -102,885
     - -
     - -
     - -
     - -
   * - `2026-12-24-tile-stages <2026-12-24-tile-stages.rst>`_ (run 8, ``SKEW_BASE`` 3, event stages)
     - placement
     - -161.6
     - -23,086
     - -0.2
     - -
     - -
     - 24,226
   * - `2026-12-24-tile-stages <2026-12-24-tile-stages.rst>`_ (run 11, M6 wire values)
     - placement
     - -46.0
     - -277
     - -0.1
     - -
     - -
     - 24,191
   * - `2026-12-24-tile-route <2026-12-24-tile-route.rst>`_
     - clock tree
     - -110.5
     - -27,730
     - -10.9
     - -
     - -
     - 24,372
   * - `2026-12-24-tile-route <2026-12-24-tile-route.rst>`_
     - global route
     - -821.1
     - -622,448
     - -190.9
     - 7% of the die
     - -
     - 24,372
   * - `2026-12-24-slice-signoff <2026-12-24-slice-signoff.rst>`_ (repair after routing)
     - repair, finish, GDS, views
     - 8.1
     - 0
     - 7.2
     - -
     - 0
     - -
   * - `2026-12-25-slice-clock <2026-12-25-slice-clock.rst>`_ (rebuilt slice)
     - repair, finish, GDS, views
     - 10.0
     - 0
     - 6.3
     - 1 edge, one track
     - 0
     - 16,695
   * - `2026-12-25-tile-hops <2026-12-25-tile-hops.rst>`_ (run r19)
     - placement
     - -30.3
     - -45
     - 2.5
     - -
     - -
     - 22,533
   * - `2026-12-25-tile-hops <2026-12-25-tile-hops.rst>`_ (run r19)
     - clock tree
     - -127.1
     - -38,172
     - -80.4
     - -
     - -
     - 23,098
   * - `2026-12-25-tile-hops <2026-12-25-tile-hops.rst>`_ (run r19)
     - global route
     - -229.7
     - -91,738
     - -93.7
     - 637 gcell edges
     - -
     - 23,098
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - placement
     - -48.1
     - -248
     - 3.6
     - -
     - -
     - 21,173
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - clock tree
     - -61.9
     - -10,547
     - -41.3
     - -
     - -
     - 22,898
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - global route
     - -132.4
     - -96,568
     - -64.0
     - 55 gcell edges
     - -
     - 22,898
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - detailed routing, extracted
     - -74.3
     - -12,273
     - -34.0
     - -
     - 0
     - 22,898
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - hold repair after routing
     - -74.3
     - -16,211
     - -24.6
     - -
     - 0
     - 23,315
   * - `2026-12-25-tile-routing <2026-12-25-tile-routing.rst>`_ (flow)
     - finish, GDS
     - -90.9
     - -34,693
     - -23.8
     - -
     - 0
     - 23,315
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (slice, flow)
     - placement
     - 4.7
     - 0
     - -28.1
     - -
     - -
     - 15,127
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (slice, flow)
     - clock tree
     - 4.0
     - 0
     - 6.3
     - -
     - -
     - 15,765
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (slice, flow)
     - global route
     - -10.9
     - -91
     - 0.9
     - 5 gcell edges, one track
     - -
     - 16,560
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (slice, flow)
     - detailed routing, extracted
     - -17.0
     - -740
     - 3.7
     - -
     - 0
     - 16,560
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (slice, flow)
     - repair after routing, finish, GDS
     - 8.7
     - 0
     - 8.7
     - -
     - 0
     - 16,656
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - placement
     - 13.0
     - 0
     - 2.4
     - -
     - -
     - 21,886
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - clock tree
     - -115.6
     - -54,898
     - -33.3
     - -
     - -
     - 22,713
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - global route
     - -155.8
     - -141,476
     - -47.5
     - 8 gcell edges, one track
     - -
     - 22,713
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - detailed routing, extracted
     - -104.0
     - -28,783
     - -31.3
     - -
     - 0
     - 22,713
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - hold repair after routing
     - -104.1
     - -29,389
     - -15.9
     - -
     - 0
     - 23,315
   * - `2026-12-25-closure <2026-12-25-closure.rst>`_ (top, flow)
     - finish, GDS
     - -120.2
     - -49,810
     - -15.9
     - -
     - 0
     - 23,315
   * - `2026-12-25-egress-port <2026-12-25-egress-port.rst>`_ (top, flow)
     - clock tree
     - -73.7
     - -117,550
     - -53.3
     - -
     - -
     - 25,270
   * - `2026-12-25-egress-port <2026-12-25-egress-port.rst>`_ (top, flow)
     - global route
     - -160.1
     - -343,991
     - -57.5
     - 55 gcell edges, one track
     - -
     - 25,270
   * - `2026-12-25-egress-port <2026-12-25-egress-port.rst>`_ (top, flow)
     - detailed routing, extracted
     - -73.3
     - -82,461
     - -42.2
     - -
     - 0
     - 25,270
   * - `2026-12-25-egress-port <2026-12-25-egress-port.rst>`_ (top, flow)
     - hold repair after routing
     - -73.4
     - -84,313
     - -8.1
     - -
     - 0
     - 25,896
   * - `2026-12-25-egress-port <2026-12-25-egress-port.rst>`_ (top, flow)
     - finish, GDS
     - -106.9
     - -188,683
     - -8.1
     - -
     - 0
     - 25,896
   * - `2026-12-26-clock-spine <2026-12-26-clock-spine.rst>`_ (top, flow)
     - clock tree, spine (``TILE_CLOCK=spine``)
     - -60.5
     - -21,650
     - +0.9
     - -
     - -
     - 25,504
   * - `2026-12-26-clock-spine <2026-12-26-clock-spine.rst>`_ (top, flow)
     - global route, spine
     - -90.4
     - -67,683
     - -25.4
     - 15 congestion spots
     - -
     - 25,504
   * - `2026-12-26-clock-spine <2026-12-26-clock-spine.rst>`_ (top, flow)
     - detailed routing, extracted, spine
     - -55.8
     - -15,673
     - -9.4
     - -
     - 0
     - 25,504
   * - `2026-12-26-clock-spine <2026-12-26-clock-spine.rst>`_ (top, flow)
     - spine balanced on the extraction
     - -54.4
     - -15,286
     - -3.0
     - -
     - 0
     - 25,507
   * - `2026-12-26-clock-spine <2026-12-26-clock-spine.rst>`_ (top, flow)
     - hold repair and finish, spine
     - -54.5
     - -15,956
     - +1.8
     - -
     - 0
     - 26,122
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 1)
     - finish, spine as default, egress tap
     - -83.6
     - -18,981
     - -0.2
     - -
     - 0
     - 25,884
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 2)
     - finish, hold repaired on extracted wires only
     - -2.3
     - -18
     - -13.7
     - -
     - 0
     - 26,329
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 3)
     - finish, dense supply mesh
     - -51.9
     - -20,404
     - +0.2
     - -
     - 0
     - 26,249
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 4)
     - finish, egress aimed ahead at FF
     - -24.3
     - -3,337
     - +3.2
     - -
     - 0
     - 26,345
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 5)
     - finish, slices aimed behind at SS, hold cells trimmed
     - -22.4
     - -426
     - +1.7
     - -
     - 0
     - 26,799
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 6, commit c507401)
     - finish, SLVT twins on the last misses
     - -7.1
     - -105
     - +1.8
     - -
     - 0
     - 26,799
   * - `2026-12-26-top-closure <2026-12-26-top-closure.rst>`_ (top, run 7, not kept)
     - finish, other aims
     - -14.7
     - -68
     - +1.8
     - -
     - 0
     - 26,167
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (top, register port and scan chains, slice of commit 4ecffd6)
     - finish
     - -0.1
     - -0
     - +3.2
     - -
     - 0
     - 25,579
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (top, spine balance before the 25 ps stop)
     - clock tree, stopped (regions 32.3 ps apart)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (slice, foreign bus outputs at 20 fF)
     - global route, stopped (16 edges over the reserve)
     - -
     - -
     - -
     - 16
     - -
     - -
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (slice, foreign bus outputs at 15 fF, bank of commit 4ecffd6)
     - finish
     - +10.1
     - 0
     - +7.1
     - 7
     - 0
     - 17,023
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (slice, mended bank, foreign bus at 15 fF)
     - finish
     - +7.0
     - 0
     - +7.2
     - 3
     - 0
     - 16,471
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (top on that slice)
     - detailed route, stopped (5 violations in the west strip)
     - -
     - -
     - -
     - -
     - 5
     - -
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (top, hops kept out of the port strips)
     - repair, stopped (-136.9 extracted)
     - -136.9
     - -627
     - -56.1
     - -
     - 0
     - -
   * - `2026-12-27-three-faults <2026-12-27-three-faults.rst>`_ (top, stage gates beside their stages)
     - finish
     - +6.5
     - 0
     - +5.1
     - 1
     - 0
     - 26,596
