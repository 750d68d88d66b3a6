Slice clock nets of the SRAMs, rebuilt slice and second sign-off run
====================================================================

The first whole sign-off run failed four clock buffer inputs at 332 to 360 ps
of slew against 320 ps. All four sat on ``clknet_1_1_0_core_clk``, a level-1
net of the register tree on which the clock step had raised 17 SRAM clock
buffers to keep each SRAM clock 30 ps ahead of its launching registers at FF
(DR7). The net then ran 119 fF of wire across the slice.

A net that feeds more than eight SRAM clock buffers now gets a copy of its
driver, fed from the same net and placed amid the eastern half of those
buffers, which move to the copy (``split_macro_clock_nets`` in the clock
library). The macros that this makes late are raised once more and split
again. A copy placed beside the original driver, tried first, left the
eastern SRAMs 19 ps behind their registers at FF, since their wire from the
driver stayed as long.

.. list-table::
   :header-rows: 1

   * - figure, after the clock step (placement wires)
     - before
     - after
   * - worst input slew on ``clknet_1_1_0_core_clk`` (ps)
     - 430
     - 172
   * - worst input slew on ``clknet_0_core_clk`` (ps)
     - 56
     - 257
   * - least SRAM clock advance at FF (ps)
     - 30.6
     - 30.5
   * - setup WNS at SS, hold WNS at FF (ps)
     - +0.1, -0.1
     - +0.1, +5.0

The three macros raised in the second round now hang on the root net, whose
inputs reach 257 ps; that net is the first to watch at the next slew miss.

The slice was rebuilt from synthesis on the present RTL (the netlist came out
identical). The first global route left one gcell edge one track over its
reserve; such single edges now go on to the repairs' incremental route, as
the incremental route's edges already did, and the detailed router judges
them. Detailed routing ended with no violation, and the repair stage took the
extracted slice from -98.6 ps to +10.0 ps setup at SS and +6.3 ps hold at
FF (114,944 cells, 12.1% SLVT), again with no router violation.

Sign-off
--------

The whole run (``signoff run signoff/xbar_slice.toml -j 4``) began at 23:18
on this layout. By the time this record was written it had reported::

    PASS  lock, design, size, structure, equiv, lvs, bench, coverage,
          placement, rtl, crossings
    N/A   antenna      the kit has no antenna rules
    FAIL  gatesim      2 of 3 items passed
            fail pending/*: nothing fails under the pending row xbar_slice:gatesim: remove the row

Gate-level simulation passed from every start state; the row is gone (the
cause was the bench, see the bench's commit). Later the run reported::

    PASS  grid         7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row xbar_slice:drc: remove the row
            note: the deck ran on 229 of the die's 1144 windows; --seed draws others
            note: 112268 markers lie in 13 rules that stock blocks break too, and are not judged

so DRC passes on the 229 windows that the deck drew, and its row is gone.
The deck took 2.8 hours for those windows on three processes. A second run of the timing and layout checks alone
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,macros,grid,power,ir``)
was started beside it. By the time of recording it had reported::

    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row xbar_slice:electrical: remove the row
    FAIL  parasitics   0 of 3 items passed
            fail SS: 32 of 127505 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0], scan_out[10], ...

The clock buffer slews now pass, so the electrical row is gone, and setup and
hold pass in every mode at every corner. The parasitics check reads the 16
``scan_out`` nets and 16 others as without or with partial parasitics at
every corner. The final DEF routes ``scan_out[0]`` from its scan buffer to
the pin (M2 to M5), and the SPEF's resistor chain for it runs from the
buffer's output to the port, so the cause is not yet found; the miss is
listed. Power and IR had not reported.
