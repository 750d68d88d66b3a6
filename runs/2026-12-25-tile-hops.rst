Top placement for routing: edge strips, hops over the slices, register block
============================================================================

The previous top went through global routing 821 ps short of its clock and
with 7% of the die over capacity, all of it in the 5 um strip east of
``u_slice2``. These runs looked for the cause at placement and global route,
each from the same floorplan on the rebuilt slice's views
(``build/xbar_tile/dev/rN``, eight threads, the stage scripts of the flow).

Causes found
------------

Repair buffers of the long nets stood in a line up the east strip. The strip
is the only place beside a slice where a cell can stand, and the slices leave
no horizontal track below M7 there, so the strip overflowed. Blocking the
strips sent the same buffers to the east ends of the channels, where the
channel above ``u_slice3`` overflowed instead (about 2,000 gcell edges,
capacity 22 and demand up to 28 tracks a row). Tracing the nets showed why:
a buffered hop from a channel to the one above or to the band was led round
the slice through its east end, ``(448, 364) -> (517, 363) -> (522, 580) ->
(520, 806) -> (335, 809)`` for one register-bus bit, and repair placed its
buffers along that detour. Only nets whose whole length was known before
repair kept their M5 to M7 layers.

The register port and the register file had been placed in the channel above
``u_slice3`` and in the east strip beside it, held there by the scan chains,
which are stitched after a first placement that does not see the ports. With
the strips closed they spread over two channels 220 um apart (-909 ps).

The pipeline stages were placed midway after global placement, but the
inverters on their scan flops' outputs stayed where global placement had put
them, near the stages' first places. One completion bit ran from the channel
above ``u_slice3`` up to the channel above ``u_slice1`` and back to the band
within one stage.

Changes
-------

- The east strips beside the slices are blocked for placement (no port stands
  there). The west strips hold the ingress and credit ports' buffers, which
  sign-off requires on every switching port.
- The register block is spread over the east end of the band before the
  chains are stitched.
- After the stages are placed midway they are held, and the rest is placed
  again incrementally, so that their gates follow them.
- A hop that crosses a whole slice and is driven by a stage, or by a gate on
  a stage's output, is kept from the repairs and routed straight on M7. An
  inverter or buffer that drives it is sized up (x8), and a register or gate
  gets a buffer beside it for its far loads, whose net is kept instead.
- The FIFO SRAMs' clock buffers are raised until each SRAM clock is 30 ps
  ahead of its launching registers at FF, as in the slice (DR7).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ps)
     - clock tree WNS (ps)
     - global route WNS (ps)
     - overflowing gcell edges
   * - r0
     - previous record
     - -46.0
     - -110.5
     - -821.1
     - 7% of the die
   * - r1
     - strips blocked, their ports unbuffered
     - -909.3
     - -
     - -
     - -
   * - r2
     - as r1, register block fenced in the band
     - repair stopped (333,020 buffers)
     - -
     - -
     - -
   * - r5
     - as r1, register block moved to the band before the chains
     - -94.0
     - -165.8
     - -
     - -
   * - r6
     - as r5, gates placed again after the stages
     - +8.8
     - -86.1
     - -290.5
     - 6,478
   * - r9
     - as r6, two-pin hops kept from repair
     - -12.3
     - -80.3
     - -270.5
     - 1,707
   * - r11
     - as r9, east strips only, every port buffered
     - +4.6
     - -132.9
     - -260.8
     - 2,000
   * - r12
     - as r11, chains stitched after the stages
     - -9.8
     - -125.3
     - -358.5
     - 4,045
   * - r13
     - as r12, hops of up to four loads kept, buffer beside the driver
     - -125.3
     - -213.5
     - -265.1
     - 299
   * - r19
     - as r11 with the hops of r13, inverters and buffers sized up, every
       register-driven hop behind a buffer
     - -30.3
     - -127.1
     - -229.7
     - 637

Runs r13 and r12 moved the overflow from the channel into the west strip
beside ``u_slice3``, where global placement had spilled scheduler logic from
the band; chains stitched after the stages pulled it there. A run that
blocked the free sites of the west strips (r14 to r16) lost the register block
to the channel again, and one hop with a weak inverter between two kept nets
cost 1,136 ps. They are not part of the flow.

The clock tree of these runs balances the top's registers to the slices'
insertion delay: the channels' registers and the band's now see the clock
within 10 ps of each other (r9: 899 to 909 ps in the channels, 900 in the
band), where the previous top had 356 ps between them after global routing.

A repair after global routing (repair_design and repair_timing with an
incremental route) did not end within 40 minutes on r13 and was taken out
again; the repair stage after detailed routing repairs on extracted wires.

The pictures ``xbar_tile_place.png`` and ``xbar_tile_band.png`` show r19
after placement. The band's logic stands in its top 40 um, against the
southern slice, while the rows between the FIFO columns below stay nearly
empty; the schedulers' wires to the slices pull them north. Spreading them
into the lower band is the next lever on the crowded channel above it.

The clock tree of r19 put the slices' clock pins at 748 to 761 ps and the
top's registers at 1,219 to 1,351 ps at SS, 350 ps later than in r9. Some
registers stand outside the band and the channels (in the west strips); the
cause of the later tree was not traced.

What was not done
-----------------

Detailed routing was started twice and stopped when it did not converge.
On a placement like r16 (2,366 overflowing edges) its violations rose from
255,117 after the first pass to 408,066 in the third. On r19 (637 edges) they
fell from 519,317 after the first routing to 32,202 in the fourth iteration
and rose again to 485,218 in the ninth, of which 430,064 were shorts on M6::

    Viol/Layer      M2   V2   M3   V3   M4   V4    M5    V5      M6    V6     M7
    Cut Spacing      0   13    0  322    0  555     0  4426       0  6486      0
    Metal Spacing  262    0  190    0  494    0  1722     0   20944     0   1206
    Short          188    0  391    0  720    0  5449     0  430064     0  11725

A third try (r20) routed r19's clock-tree database again with the M5 to M7
layer setting of the long nets taken off, in global and detailed routing.
Global routing then left 459 edges over, and the first routing still had
257,286 shorts on M6 among 327,745 violations, so the layer setting is not
the cause. The router's interim report had 15,129 shorts on M6, every one
between two signal nets, none against the slices or the straps, and 14,000
of them in the channel above ``u_slice3`` at its two ends (x under 100 um and
over 450 um) with most of the rest in the channel above ``u_slice1``::

    (450-500, 350-375)  4,210     (0-50, 350-375)     3,391
    (50-100, 350-375)   3,486     (500-527, 350-375)  1,699

That channel carries the foreign bus's second stage (1,088 flops), the
column chain from ``u_slice2`` to ``u_slice3`` and the event and grant
stages of the three northern slices, whose wires run along it from their
slice pins to stages placed midway towards the band. Global routing
understates its demand on M6. Lightening that channel (stages at their
pins' x, fewer stages in it) is the next step; the plan's 12 um channel may
have to be revisited. The top has no detailed
routing, GDS or sign-off run. The egress ready paths into the FIFOs' output
clock gates still miss after the tree (-74 ps in r9), since a clock gate's
clock arrives ahead of its registers, and the register block's own paths
miss by up to 113 ps once it stands in the band.
