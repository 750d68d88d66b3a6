Top detailed routing: chains stitched again and slice crossings kept per channel
================================================================================

Detailed routing of the top had not converged: on run r19 of the previous
record it rose to 485,218 violations in the ninth iteration, 430,064 of them
shorts on M6, nearly all at the two ends of the channel above ``u_slice3``.
These runs traced the shorts to their nets and removed the two causes. Dev
runs stand in ``build/xbar_tile/dev/rN`` and use the stage scripts of the flow
on the rebuilt slice's views, from the same floorplan.

Causes
------

The nets in the router's report were traced through their buffers to the
registers that drive them. Most were of two kinds.

Chain links that had followed a register away. The top's chains are stitched
after a first global placement, and the midway stages and the gates after
them move later. A link from a foreign-bus stage in the channel at x = 402 um
then ran along the channel to a register of the band at x = 278 um, and
repair buffered it there.

Buffer chains round the slices. A net from one channel to the next crosses a
slice, where no cell can stand. Repair placed its buffers along the straight
line and legalization moved them to the nearest free site, which for nets
near the ends of a channel is the west strip or the channel's end. One
register-bus net ran from the channel above ``u_slice1`` through the east ends
of all three channels to its load in the channel above ``u_slice3``::

    g_rb[0].rdata_line[24] (274, 809) -> buffers at (327, 809) ... (522, 808)
      -> (524, 590) -> (524, 365) -> (494, 365) ... (421, 365) -> load (377, 365)

Such nets reach the channel's ends on M6 from the strips, which is where the
shorts stood. Global routing counts the channel's horizontal capacity as a
whole and did not show it.

The horizontal wire of nets with a pin in that channel was summed from their
pins' spread in x, by kind of net (um):

.. list-table::
   :header-rows: 1

   * - nets
     - r19
     - r24
   * - repair buffers
     - 71,758
     - 43,988
   * - chain links that are also functional nets
     - 35,821
     - 15,884
   * - chain links alone
     - 19,620
     - 1,883
   * - nets driven by other buffers and inverters
     - 14,557
     - 11,224
   * - other nets
     - 16,992
     - 5,281
   * - kept crossings
     - 8,955
     - 12,416
   * - total
     - 167,703
     - 90,676

Changes
-------

- The top's chains are cut and stitched again, in the same order rules, once
  every register has its final place and before the repairs.
- Every net with up to eight loads that crosses a slice is kept from the
  repairs, whatever drives it. Its driver gets a buffer beside it for the
  loads of each channel, loads two or three slices away get a repeater at the
  driver's x in each channel between, and a group is kept only while its last
  hop stays within 300 um. Inverters and buffers that drive a kept net are
  sized to x8.
- The FIFO SRAMs that stand back to back are one site further apart. Rounded
  to whole sites, their obstructions had stood 10 nm apart, and the router
  flagged M1 to M3 spacing along each of the 12 pairs.

Runs
----

Setup at SS, hold at FF, in ps, from each stage's own report.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - tree WNS
     - global route WNS / hold
     - overflowing edges
     - detailed routing
   * - r19
     - previous record
     - -30.3
     - -127.1
     - -229.7 / -93.7
     - 637
     - 485,218 in the ninth iteration, stopped
   * - r21
     - chains stitched again, every crossing net kept
     - -313.2
     - -
     - -
     - -
     - -
   * - r22
     - as r21, kept per channel within 300 um, one slice away only
     - +13.3
     - -104.2
     - -148.7 / -49.6
     - 82
     - 36 after 13 iterations, all at the back-to-back SRAMs
   * - r23
     - as r22, stages at the x of their slice pin
     - -20.5
     - -81.1
     - -168.0 / -80.6
     - 82
     - -
   * - r24
     - as r22, repeaters for loads two or three slices away
     - +13.3
     - -85.8
     - -129.0 / -61.3
     - 63
     - 36, as r22
   * - flow
     - as r24, SRAMs one site apart
     - -48.1
     - -61.9
     - -132.4 / -64.0
     - 55
     - 0 after 11 iterations, 14 minutes on eight threads

Run r21 kept a reset net across two slices and along a channel to six
registers (180 fF), which took 909 ps. Run r23 placed the midway stages at
the x of their slice pins, so that their wires would turn in the band; the
channel's east end still overflowed and timing was worse, so it is not part
of the flow. The overflow left after r24 stands in the top rows of the band
against ``u_slice3``.

Repair after routing
--------------------

The repair stage times the routed top on its own extraction. On the flow's
database it starts at -74.3 ps of setup at SS and -34.0 ps of hold at FF.
A round of design, setup and hold repair, as the slice runs it, changed
24,385 cells and rerouted 39,704 nets, and left -148.1 ps and -45.0 ps: the
register bus's hops between the channels above ``u_slice1`` and ``u_slice3``,
whose loads spread too far to be kept, came back as chains of twenty
buffers. The top's repair now mends hold only, with the test controls' slews
and unbuffered ports, and stops once a round gains less than 2 ps:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - nets rerouted
     - router violations
     - setup at SS
     - hold at FF
   * - before
     - -
     - -
     - 0
     - -74.3
     - -34.0
   * - 1
     - 6,033 (5,857 hold buffers)
     - 10,578
     - 0
     - -74.3
     - -25.6 (at SS)
   * - 2
     - 823 (807 hold buffers)
     - 1,408
     - 0
     - -74.3
     - -24.6

The finished top has 140,268 cells, 4.9% of them SLVT, and its GDS. What it
still misses after the tree lies in the egress ready ports, which reach the
FIFOs' SRAM read enables and output clock gates within the cycle while the
SRAM clocks run ahead of the registers, in the ingress and foreign-bus ports
and in the register bus's hops across two slices. In r22 the tree was 22
buffers deep and put the top's registers 1.2 ns after the clock port at SS,
since they are balanced to the slices' own 0.5 ns of insertion.

Not done
--------

The repair does not touch setup, and no setup repair on the routed top was
found that gains. Ports that miss both setup and hold (the egress ready
inputs) keep their hold misses, since hold repair does not take setup slack.
