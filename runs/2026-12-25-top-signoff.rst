First whole sign-off runs of the routed top and the rebuilt slice
=================================================================

RTL change after freeze
-----------------------

The top's ``rtl`` check could not run: reading the RTL, it met cells that no
Liberty file or macro describes (``$mem_v2``), and its fallback reader stopped
on the package. The scheduler's length-code queue of each crosspoint
(``entry_n`` in ``xbar_out_sched``) was an unpacked array whose entries are
written each on a clock gate of its own. Synthesis maps it to registers, but
the memory mapping that the check uses refuses a memory whose write ports
have different clocks::

    Not mapping memory \g_stream[8].u_sched.g_point[4].entry_n in module
    \xbar_tile (write clock 1 is incompatible with other clocks).

The array is now packed, which is no memory to any tool. The logic is the
same: the twelve bench runs pass in the simulator and under the sign-off
command's bench check, and the check's own read of the RTL maps every
memory. The layout and the sign-off run below were made from the RTL before
this change, so their ``rtl`` item stays open until the top is built again.

Top
---

The routed top of ``2026-12-25-tile-routing`` (commit 7ceaf89, before the
RTL change above) was given to a whole ``signoff run`` on six cores
(``build/signoff/xbar_tile``). It passed lock, design, size, structure,
equiv, bench, coverage, placement, gatesim and mutants (28 of 30 and 19 of
20). Crossings failed on two entries of the configuration, which are mended
above; run again alone on the mended configuration
(``build/signoff/tile_crossings``) it passes. The rtl check could not run,
for the reason above.

While it judged the layout, 65 minutes in, the machine ended the run: its
process had grown to 18 GB beside the slice's run and CI, and the kernel's
out-of-memory handler killed it. A second run of the layout, LVS and timing
groups alone (``build/signoff/tile_s2``) was killed the same way at 26 GB.
A run of the timing group alone on two cores (``build/signoff/tile_timing``)
then read the top with the sign-off command's own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics, corners
     - pass
   * - slack
     - setup at SS -100.4 ps (register bus hops of ``g_rb[0]``, 799
       endpoints), hold at FF -39.1 ps (event lines, 184 endpoints), at SS
       -36.3 ps (12 endpoints)
   * - electrical
     - 1,498 pins over the slew limit at SS and 845 at FF, the worst the
       column chain inputs between slices (``u_slice3/col_in[593]``, 765 ps
       against 304 ps)

Macros, grid, routing, power, IR, DRC and LVS of the top were not judged by a
sign-off run in this session. The flow's own figures for them stand in the
routing record and in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, placement
     - pass
   * - bench, coverage, gatesim, mutants
     - pass (mutants 28 of 30 and 19 of 20)
   * - crossings
     - fail on the configuration; pass once mended
   * - rtl
     - could not run on the RTL before the change above
   * - parasitics, corners, slack, electrical
     - from the timing run above
   * - all others
     - not judged, the run was killed for memory

Slice
-----

The rebuilt slice (scan buffers renamed, layout unchanged) went through two
whole runs on four cores. The first (``build/signoff/xbar_slice_s3``, on the
bench before its two new checks) passed every check it reached, DRC on 229
windows, slack (36 of 36), electrical and parasitics included, failed only on
the stale pending row for parasitics and on the mutants (25 of 30), and was
ended once those were known. The second (``build/signoff/xbar_slice``, commit
9b71538) passed, in order of report:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - lock, size, design, structure
     - pass
     - 120
   * - equiv, crossings, rtl
     - pass
     - 1,280
   * - bench (15 items), coverage (99.6% of lines, 99.0% of branches)
     - pass
     - 2,582
   * - LVS, gate-level simulation (24 items)
     - pass
     - 3,369
   * - grid, power, placement
     - pass
     - 5,898
   * - mutants, 26 of 30 and 18 of 20
     - pass
     - 6,079
   * - DRC, 229 of 1,144 windows
     - pass
     - 7,147
   * - parasitics, electrical, macros, slack (36 of 36), corners
     - pass
     - 8,755

Routing, IR, clocks and the constraint audit had not reported when this was
recorded, so the slice is not yet signed off.
