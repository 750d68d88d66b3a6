Top sign-off: whole run, and the rest in a run of its own
=========================================================

The top of commit 289a5ff (the egress port stage; later commits up to
cb2f840 change records only), with the slice of commit 8289d90, in the build
folder of that commit (stock clock tree). Runs of the sign-off command, from
the project's root.

Whole run
---------

``signoff run signoff/xbar_tile.toml -j 8 --record`` from 01:55, beside a run
of the slice's remaining groups (``2026-12-26-slice-whole-run.rst``). It
reported::

    signoff 1.6d: xbar_tile (block, asap7); logs in build/signoff/xbar_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 133 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  structure    6 of 6 items passed, 145 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 481 s
    PASS  bench        16 of 16 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 573 s
    PASS  rtl          6 of 6 items passed, 579 s
    PASS  placement    4 of 4 items passed, 689 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1864 s
    PASS  crossings    7 of 7 items passed, 2582 s
    ERROR power        0 of 1 items passed, 3772 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 3772 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    PASS  grid         7 of 7 items passed, 4306 s
    PASS  macros       11 of 11 items passed, 6807 s

The mutant draw kills 29 of 30 and 20 of 20 (survivor 10, the test enable of
one clock gate, as before). At 04:37 (2 h 42 min in, during DRC and the
timing sessions) the kernel's out-of-memory handler ended the run: its own
process had grown to 35.8 GB, beside the slice's run (11 GB) and a layout
step of the spine trial (4.7 GB, killed first). The top's whole run needs
the machine to itself.

The rest of the top
-------------------

A run of the groups that had not reported
(``--only routing,drc,lvs,power,ir,parasitics,slack,electrical,corners,clocks,sdc,constrained,exceptions,levels,goals``,
``build/signoff/tile_rest``, -j 8 from 04:42) ended unreported at 05:32, when
the machine's disk filled and every run ended. With the space freed, the
physical and timing groups were started again with the machine to itself
(``--only routing,drc,lvs,power,ir,parasitics,slack,electrical,corners``,
``build/signoff/tile_phys``, -j 8, from 05:33). By 07:30 it had reported
nothing: its own process spent most of the first hour on one core, and the
DRC deck had judged 152 windows; the run ends with the session. The top's
DRC, LVS, routing, drop and timing under a whole run therefore stay
unreported for this layout; the sign-off timing run of the same layout
(``tile_timing3``, ``2026-12-25-egress-port.rst``) and the project's
stand-ins (``make route_check`` passes, ``make power_ir`` fails at 3.87%)
are the figures that stand.

Power and IR drop cannot run at the top
---------------------------------------

The top's locked limits give the power of each SRAM under ``power.macro_mw``,
the slice's ``fakeram7_64x256`` and ``fakeregfile_32x46`` among them. At the
top those SRAMs stand inside ``xbar_slice``, which the layout holds as one
macro, and the command stops both checks with the error above. The macro check
of the same run notes the same SRAMs as not placed at this level and goes on.
The limits are true of the tile, and the command cannot apply them to a
hardened block's SRAMs: ``xbar_tile:power`` and ``xbar_tile:ir`` are pending
rows whose reasons start with 'tool:'. The slice's own power and drop checks
pass (VDD 0.91% against 1.0%).

The project's stand-in, ``make power_ir`` (``scripts/power_ir.tcl``), takes
each level's finished database and extraction at the typical corner, 0.2
transitions a clock period on every net that no clock drives (the
specification gives no workload for power), and the integration notes' SRAM
powers in place of the SRAM views' own. The slice's total is each slice
instance's power at the top. The drop is solved on VDD and VSS with the chip's
bump array as the sources (bumps of alternate rails on a 50 um grid, 10 um
each, on M9; M8 and M9 take the extraction rules' resistances, which the
kit's layer table lacks) and judged against the top's 2.0% of each rail. On
the top of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slice power (cells 95.0 mW, 32 + 16 SRAMs 41.6 mW)
     - 136.6 mW
   * - tile power (top cells 150.0 mW, 48 FIFO SRAMs, 4 slices)
     - 710.8 mW
   * - drop on VDD, VSS (2,077,649 pins)
     - 27.09 mV (3.87%), 26.96 mV (3.85%): fails against 2.0%
   * - worst pins
     - the east end of the band (x 473 um, y 118 um); the slices' pins
       read 680.6 to 686.6 mV

The check fails on a missing extraction ('POWER_IR FAIL: missing ...') and
passes the same layout against a limit of 5%. The drop follows the band's
cell power, which the activity figure sets: the band holds the schedulers and
FIFOs in 527 by 139 um and has rails on M1 and M2 and straps on M5 and M6 only
where there are cells. The grid analysis also warns that the slices' supply
pins are taken as joined to their nearest metal inside the block. The miss is
the pending row ``power_ir``; the band's grid needs straps closer together,
or the estimate a workload from the bench in place of the flat activity.
