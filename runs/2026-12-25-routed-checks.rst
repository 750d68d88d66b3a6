Project's own checks on the routed levels
=========================================

The project's own checks were run by their make targets on both finished
levels: the slice rebuilt from its floorplan with the scan buffers renamed,
and the top of the flow in ``2026-12-25-tile-routing`` (final netlists, each
level's own extraction). The four-state runs read the RTL and the slice's
synthesized netlist, which did not change.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan shift, slice
     - pass, 16 chains of 1,470 to 1,471 flops (23,521 scan flops)
     - about 1 minute
   * - scan shift, top through its four slices
     - pass, 16 chains of 7,919 to 7,927 flops (126,725 scan flops), the
       top's own segments stitched again after placement
     - about 1 minute
   * - four-state reset run, tile RTL and slice netlist
     - pass, 50 and 16 checks
     - under 2 minutes
   * - flat timing, four sessions (func and shift, SS and FF)
     - fail, see below
     - about 15 minutes

Flat timing
-----------

The top's final netlist and SPEF were read with the slice's netlist and its
SPEF under each of the four instances. No net was left without wires.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - -84.0, ``u_fbus_stage2`` through ``u_slice3`` to ``fbus_out``
     - -32.1, ``egr_ready`` to a FIFO occupancy register
   * - func, FF
     - +123.4
     - -32.7, ``egr_ready`` to a FIFO output valid register
   * - shift, SS
     - +673.2
     - -32.1, as func
   * - shift, FF
     - +794.6
     - -32.7, as func

Across the slice edges at SS, the paths into ``u_slice0`` from ``scan_in``
miss by 50.2 ps, those from ``fbus_in`` through ``u_slice0`` to the first
foreign-bus stage by 39.0 ps, and the credit returns of ``u_slice1`` reach
``crd_ret`` 9.4 ps late. Every other path into or out of a slice meets setup,
and every one meets hold at both corners (the least is 3.6 ps, from the
column chain of ``u_slice3`` to the FIFOs' input registers).

The mean clock arrival at SS is 1,037.7 to 1,063.5 ps at the slices'
registers and 1,079.1 ps at the top's, a spread of 41.4 ps against the 20 ps
of the plan. At FF the spread is 31.9 ps.

Targets that sign-off does not measure
--------------------------------------

``make check_targets`` on the routed levels passed slice utilization (60.7%
at placement, 62.1% finished), SLVT share (slice 12.1%, top 4.9%), the IR
split, the top's outline (1.97), its three 12.00 um channels, the foreign
bus's two stages on all 1,088 bits and every budget row of the plan against
the constraints. It failed 11 targets and left 3 unmeasured:

- the slices' port delays in all four placed contexts, in both modes. At SS
  the worst are the foreign bus pair of ``u_slice0`` (268.3 ps short),
  ``crd_ret`` of ``u_slice1`` and ``u_slice2`` (230.1 and 220.8 ps) and
  ``rst_n`` of ``u_slice3`` (283.0 ps); on the hold side ``col_out`` of
  ``u_slice3`` reaches -89.2 ps against the -20 ps allowed;
- the clock spread between the levels, 31.2 ps in the views at FF and
  41.4 ps flat, against 20 ps;
- IR drop of both levels, since no sign-off run had reported it when the
  check ran.
