Slice sign-off, whole run on the machine's cores
================================================

The slice of commit 8289d90 (its layout is unchanged since; later commits
change only the top and the views' make rule), run whole with
``signoff run signoff/xbar_slice.toml -j 8`` from 19:27, alone on the
machine for its first 15 minutes and beside the top's flow and timing runs
afterwards. By 00:20 it had reported::

    signoff 1.6d: xbar_slice (block, asap7); logs in build/signoff/xbar_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    7 of 7 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  bench        15 of 15 items passed, 460 s
    PASS  crossings    2 of 2 items passed, 546 s
    PASS  coverage     3 of 3 items passed, 654 s
    PASS  rtl          7 of 7 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 2433 s
    PASS  drc          3 of 3 items passed, 3763 s
    PASS  grid         7 of 7 items passed, 5402 s
    PASS  lvs          7 of 7 items passed, 5618 s
    PASS  power        3 of 3 items passed, 6242 s
    PASS  parasitics   3 of 3 items passed, 6906 s
    PASS  electrical   13 of 13 items passed, 6908 s
    PASS  slack        36 of 36 items passed, 6912 s
    PASS  corners      11 of 11 items passed, 6912 s
    PASS  placement    4 of 4 items passed, 7247 s
    PASS  macros       11 of 11 items passed, 7335 s

Not reported by then:

- IR drop on VSS (the analysis of VDD read 0.91% against 1.0% and
  was run again at 23:31; VSS waited behind the audits);
- routing: the check's router marked 25, 40, 63, 60 and 33 spots in five
  successive strips of its 17/7 um tiling, the same behaviour as in the
  earlier runs (``2026-12-25-closure.rst``); the item keeps its row that
  starts with 'tool:', and the layout tool's own check over the whole final
  DEF (``make route_check``) passes;
- the constraint audit: functional mode at SS took from 21:29 to 23:36 on
  one core, and shift mode at SS had run 45 minutes at 00:20;
- clocks, and the checks that wait for the audit (sdc, constrained,
  exceptions).

The mutant draw kills 26 of 30 and 18 of 20, the same survivors (1, 7, 12,
13, 90 and 97) as at 8289d90 (``doc/design_review.rst``). DRC ran on 229
of the die's 1,144 windows. No item that reported failed, and no row of
``signoff/pending`` for the slice was needed beyond the routing check's.

The remaining groups in a run of their own
------------------------------------------

``signoff run signoff/xbar_slice.toml -j 4 --only ir,routing,clocks,sdc,constrained,exceptions``
(``build/signoff/slice_rest``) started at 01:56 beside the top's whole run. It
ran the timing sessions of both modes and began the shift mode's constraint
audit at 03:25; the functional mode's audit would have followed it. At 05:32,
before any group had reported, the machine's disk filled (the DRC windows of
two top runs and the spine trial's builds) and every run of the session
ended with it. The slice's audit-bound checks (clocks, sdc, constrained,
exceptions), its VSS drop and its routing item are therefore still not
reported by any run of this layout. With its two audits of about two hours
each one after the other, a whole run of the slice takes over six hours.

Third whole run
---------------

``signoff run signoff/xbar_slice.toml -j 8 --record`` from 09:04, the layout
of commit 8289d90 in its build folder, with the top's flow runs, a run of the
top's sign-off timing and CI beside it on the same machine. It reported::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 110 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  equiv, bench (15 of 15), coverage, crossings, rtl, gatesim (24 of 24), lvs
    PASS  mutants      2 of 2 items passed, 2625 s
    PASS  grid         7 of 7 items passed, 3384 s
    PASS  drc          3 of 3 items passed, 3996 s
    PASS  placement, power, parasitics, electrical (13 of 13)
    PASS  slack        36 of 36 items passed, 6410 s
    PASS  corners      11 of 11 items passed, 6410 s
    ERROR sdc          0 of 1 items passed, 22136 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions, clocks, constrained: the same time-out
    PASS  macros       11 of 11 items passed, 22145 s
    PASS  ir           2 of 2 items passed, 22572 s

The shift mode's constraint audit ran from 11:00 to 13:00 and the
functional mode's from 13:13 until the time-out stopped it at 15:13, with
its facts written for about 14.3 of the shift audit's 14.4 MB. The four
groups that wait for the audits (sdc, exceptions, clocks, constrained)
therefore end in ERROR. The slice's configuration now sets a patience of 4
(240 minutes a tool), in a commit of its own. The drop reads 0.91% on VDD and
0.98% on VSS against 1.0% (the worst nodes of the check's voltage files), and
IR passes on both rails for the first time in a whole run. The routing
check passed 6 of 6 at 15:35 ("nothing fails under the pending row
xbar_slice:routing in signoff 1.6d"), so its 'tool:' row leaves the list. The
run ended::

    SIGNOFF FAIL xbar_slice (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``, which ``signoff run --record``
writes.
