Project's own checks beside sign-off, first run
================================================

``make signoff`` now builds both levels to GDS, runs ``signoff`` whole at
both levels and then the project's own checks, and fails at the end if any
step failed (a sign-off passes only on ``SIGNOFF PASS``). It was not run as a
whole, since the top has no GDS. Each check below was run by its own make
target on the rebuilt slice (finished database, ``final.v`` and SPEF) and on
the top's clock-tree database of a placement made earlier in this session,
whose wires were estimated. Every check fails when it cannot run, and each is
seen to fail on a bad input in ``tests/test_checks.py`` (14 tests pass).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - four-state reset run, tile RTL
     - pass, 50 control outputs known after each reset
     - 9 s
   * - four-state reset run, slice netlist
     - pass, 16 checks
     - 5 s
   * - scan shift, slice
     - pass, 16 chains of 1,470 to 1,471 flops (23,521 scan flops)
     - 45 s
   * - scan shift, top through its four slices
     - pass, 16 chains of 7,919 to 7,928 flops (126,725 scan flops)
     - 131 s
   * - flat timing, four sessions (func and shift, SS and FF)
     - fail, see below
     - 387 s
   * - targets that sign-off does not measure
     - fail, 9 targets missed and 3 not measured
     - 173 s

The four-state run of the slice's final netlist (not in make) finds
``scan_out`` unknown after both resets, since the chains end on data flops
without reset; the interface gives ``scan_out`` no functional meaning, so the
make target judges the synthesized netlist.

Flat timing read the slice's netlist once and its SPEF four times (one per
instance) with the top's placed netlist::

    setup at SS  -148.0 ps  u_fbus_stage2.stored[938] -> u_slice3 -> fbus_out[938]
    hold at SS    -14.2 ps  fbus_in[476] -> u_slice0 -> u_fbus_stage1
    hold at FF     -4.1 ps  egr_ready[13] -> g_stream[13] FIFO SRAM ren_in

The mean clock arrival at the slices' registers was 878.4 to 881.2 ps and
at the top's 898.7 ps, a spread of 20.3 ps against the 20 ps allowed.

The targets check passed slice utilisation (60.7% at placement), SLVT share
(slice 12.1%, top 10.4%), the IR split in the limits (1.0% and 2.0%), the top
outline (1.97), the three channels (12.00 um), the foreign bus's two flop
stages on all 1,088 bits and every budget row of the plan against the
constraints. It did not measure IR drop, since no sign-off run had reported
it. The partition budgets in the four placed contexts missed at all four
slices:

.. list-table::
   :header-rows: 1

   * - port
     - measured (ps)
     - budget (ps)
   * - foreign bus in and out, ``u_slice0`` and ``u_slice3``
     - 816 and 851
     - 600
   * - ``rst_n`` of ``u_slice3``
     - 502
     - 150
   * - ``crd_ret``
     - 459 to 546
     - 410
   * - ``ing_data``
     - 470 to 485
     - 410
   * - ``col_out`` of ``u_slice3``
     - 624
     - 470
   * - hold, ``ing_data``, ``cpl_*``, ``end_*``, ``col_out``
     - down to -48
     - -20 to 0

The foreign bus cannot meet its slice budget as planned: ``u_slice0`` takes
``fbus_in`` straight from the tile's port, whose budget already uses 405 ps
of the period, against the slice's 300 ps input budget. These misses are
listed under ``check_targets`` in ``signoff/pending``.
