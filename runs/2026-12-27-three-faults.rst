Credits, register acknowledge and shift-mode links: RTL, constraints and a new layout
=====================================================================================

Three faults of the design at commit 4ecffd6 were mended in the RTL, the
constraints and the flow, and both levels were laid out again from synthesis
on eight threads (build of commit 9aa1679; the later commits change the
slice's bench list, the top's crossing list, the shift mode's port list,
documents and records, none of which the layout reads). No ECO script was
needed, since the whole flow takes about 6 minutes for the slice and 13 for
the top.

Faults and mends
----------------

**Credit ahead of its refill.** The descriptor bank returned a credit when it
pushed the freed segment into the free FIFO, but the segment reached the
writer's prefetch only through a refill read, which waited behind every
descriptor read and the other row's refill. An input that sends its
position-0 beat in the cycle after the credit pulse brings that beat to the
writer seven cycles after the push, so the refill must be read by cycle 5.
Descriptor reads of the sequencer in cycles 2, 4 and 5 and the other row's
refill in cycle 3 left the prefetch empty, and a later packet left with other
data. A refill into an empty prefetch now goes ahead of the sequencer's
descriptor reads. Since a writer takes at most one segment every four cycles,
only an empty prefetch is that close to its deadline, and it waits at most one
cycle (for the other row's empty prefetch). A descriptor read now waits at
most 3 cycles instead of 1.

``test=prompt_credit`` drives the case: input 2 spends its credits of stream 4
and then sends each position-0 beat in the cycle after each ``crd_ret``
pulse, while input 3 fills the other row. On the old bank it fails at cycle
563 ("prefetch popped while empty", "segment taken from an empty prefetch",
then corrupted beats), and seeds 3, 14 and 20 of 1 to 24 fail as well; on the
mended bank seeds 1 to 40 pass. The bank model could not reach the case with
three segments a crosspoint, so a third Murphi model (``read_port.m``) checks
the read port with both rows' credit loops cycle by cycle. On the old order it
gives an 8-cycle counterexample (row A's push in cycle 0, descriptor reads in
cycles 2 to 5, the beat at the writer in cycle 7); on the new one it passes
(1.41 million states).

**Register acknowledge across a core reset.** The ``reg_clk`` side took the
acknowledge in ``REG_WAIT`` whatever the core domain's state. An acknowledge
raised just before ``core_rst_n`` fell was taken during the reset, and the
reset then cleared the register just written. The register port now samples
``core_rst_n`` with a synchroniser of its own and takes no acknowledge while it
sees the reset, so the core side makes the access again after the reset.
``test=core_reset_access`` sweeps the fall over every offset from 0 to 20 ns
after ``csr_req`` in 0.45 ns steps, for a write and a read, with resets of 16
and 60 cycles: on the old port it fails (``csr_ack`` at the third and fourth
edges inside the reset, stale reads), on the new one 184 accesses pass (46
acknowledged before the fall, 77 in the synchroniser's window of two
``reg_clk`` edges, 61 after the reset). The core reset must now also last two
``reg_clk`` cycles, which the interface states.

**Shift-mode hold between the clocks.** The top's chains were stitched by
location whatever a flop's clock, so ``reg_clk`` flops and ``core_clk`` flops
were linked in both directions, and the shift mode's false paths between the
two clocks removed the hold check of those links. The ``reg_clk`` flops (96, in
88 units, a synchroniser's stages counting as one) now close the last chain, so the only change of domain is from
``core_clk`` to ``reg_clk``, and ``scan_out[15]`` is timed against
``reg_clk``. The shift mode times the two clocks as the tester drives them,
from one edge, and keeps hold false paths only at the register port's crossing
inputs, which capture nothing while the chains shift. Flat timing in shift
mode at FF, with these constraints:

.. list-table::
   :header-rows: 1

   * - layout
     - worst hold, shift mode, FF
     - path
   * - old stitching (commit 4ecffd6's flow)
     - -504.7 ps
     - ``u_reg_port.request_wdata[27]`` to ``u_reg_port.core_rdata[22]/SI``
   * - ``reg_clk`` flops on the last chain, ``scan_out[15]`` on ``reg_clk``
     - +3.2 ps (first build), no hold miss between the clocks on the final one
     - the worst shift-mode hold of the final build is the egress port's
       output (-7.6 ps, as in the functional mode)

A first version closed the chain nearest to the register block and kept
``scan_out[15]`` on the core clock; its output then missed hold by 427.5 ps,
launched by a ``reg_clk`` flop.

Flow changes that the new layout needed
---------------------------------------

**Spine balance.** With the new placement the clock step's balance of the
regions and slices did not settle: single 30 ps cell stages overshot at one
corner what they closed at the other, and the top stopped at 32.3 ps apart
("the regions' and slices' registers are still 32.3 ps apart"). The commit
4ecffd6 build had passed at 29.6 ps, just inside its 30 ps bound. The balance
now stops once the aimed arrivals lie within 25 ps at both corners.

**Foreign bus at the slice's outputs.** A timing session at SS on the top of
commit 4ecffd6's flow (the layout whose sign-off run had read 94 slew misses)
read 78, many of them foreign-bus bits between slices
(``u_slice2/fbus_in[429]``, driven by ``u_slice1/fbus_out[429]``, at 454 ps
extracted and 459 ps at global route, limit 296 ps), the rest hops over the
slices: the slice had kept a single buffer in mid-slice for those bits, since
its constraints gave every output 5 fF. The foreign bus outputs now carry 15 fF, the next slice's pin across a
channel; every bit is then driven from beside its pin (bit 429 from y = 20 um
where it had been 155 um). At 20 fF the slice's global route overflowed on 16
edges, against its bound of 8; at 15 fF it had 7.

**Hops in the west strip.** The new top's detailed route left 5 violations,
all on hop nets whose buffers stood at their drivers' x in the west port
strip, where the router pressed them against ``u_slice3``'s edge. Two rounds
of routing those nets again made it worse (91 violations). The hops now run
over the slices, at least 1 um inside their edges.

Results
-------

The finish stage of each level (both corners in one session), then the
project's own checks on the final build:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 4ecffd6 (top of commit c507401)
     - now
   * - slice setup at SS / hold at FF, finish
     - +8.7 / +8.7 ps
     - +7.0 / +7.2 ps
   * - slice cells, cell area, SLVT
     - 114,990, 16,656 um2, 11.9%
     - 112,060, 16,471 um2, 12.7%
   * - top setup at SS / hold at FF, finish
     - -7.1 ps (TNS -105) / +1.8 ps
     - +6.5 ps (TNS 0) / +5.1 ps
   * - top cells, cell area, SLVT
     - 159,065, 26,799 um2, 7.0%
     - 154,464, 26,596 um2, 5.7%
   * - router violations, both levels
     - 0
     - 0
   * - flat timing, setup at SS
     - -14.2 ps (``egr_ready[15]``)
     - -5.2 ps (``egr_ready[14]``)
   * - flat timing, hold at FF
     - -1.2 ps (``egr_data[546]``)
     - -7.6 ps (``egr_data[1805]``, func and shift)
   * - clock spread between the levels, flat / views
     - 18.4 / 21.6 ps
     - 20.7 / 24.0 ps
   * - partition budgets, worst
     - -177.1 ps (fbus pair of ``u_slice0``)
     - -184.9 ps (``rst_n`` of ``u_slice1``)
   * - top static drop, stand-in
     - 1.60% / 1.58%
     - 1.44% / 1.53%
   * - scan shift, four-state, route check
     - pass
     - pass (the last chain 8,298 flops long, 96 of them on ``reg_clk``)

The spine now settles at 23.7 ps at SS and 11.2 ps at FF on estimated wires,
and the repair stage's balance on extracted wires ends at 30.5 ps and 15.3 ps
after its four rounds; the spread between the levels grew by about 2 ps
flat. The flat misses are both at the egress port registers, whose tap is
aimed 13 ps ahead at FF: that aim helps ``egr_ready``'s hold at the input and
costs ``egr_data``'s at the output.

Sign-off
--------

Runs of the sign-off command on this layout, each with its own ``--out``,
from the project's root at commit d1f25b9 for the slice (the commits that
came in during its runs change no input of the slice's layout) and at
9aa1679 for the top. No whole run fits a session beside the others: the slice's two
constraint audits take about an hour and a half each, one after the other, and the
top's whole run needs the machine alone.

Slice, every group but the four audit-bound ones (``slice_main``, -j 6, from
04:12, 6,204 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 615 s
    PASS  rtl          7 of 7 items passed, 832 s
    PASS  bench        15 of 15 items passed, 1233 s
    PASS  crossings    2 of 2 items passed, 1283 s
    PASS  coverage     3 of 3 items passed, 1329 s
    PASS  gatesim      24 of 24 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 2312 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  power        3 of 3 items passed, 3363 s
    PASS  placement    4 of 4 items passed, 3369 s
    PASS  electrical   13 of 13 items passed, 4375 s
    PASS  slack        36 of 36 items passed, 4379 s
    PASS  corners      11 of 11 items passed, 4379 s
    PASS  macros       11 of 11 items passed, 4684 s
    PASS  ir           2 of 2 items passed, 5541 s
    PASS  routing      6 of 6 items passed, 6204 s
    SIGNOFF PARTIAL xbar_slice (not signed off): 23 passed; not applicable: antenna; not run: frozen, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Setup slack +9.0 ps at SS and hold +7.2 ps at FF, static drop 0.93%, lines
and branches 99.6% and 99.0%. The bench of that run was the earlier list of
twelve, without ``test=prompt_credit``; the slice's design, bench, coverage,
gate-level simulation and mutant groups were run again with the new list
(``slice_func``, -j 3, 2,535 s): all pass, mutants 26 of 30 and 18 of 20
with the survivors that ``doc/design_review.rst`` lists.

The four audit-bound groups run on their own (``slice_audit``, -j 2, from
04:12; the functional audit from 04:49). The functional audit ended at 06:22 and the shift audit
at 07:53 (13,302 s in all, within patience 4)::

    FAIL  exceptions   3 of 4 items passed, 13291 s
            fail pending/*: nothing fails under the pending row xbar_slice:exceptions: remove the row
    FAIL  clocks       10 of 11 items passed, 13293 s
            fail pending/*: nothing fails under the pending row xbar_slice:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 13294 s
            fail pending/*: nothing fails under the pending row xbar_slice:constrained: remove the row
    FAIL  sdc          20 of 21 items passed, 13302 s
            fail pending/*: nothing fails under the pending row xbar_slice:sdc: remove the row

Every item of the four groups passes; each fails only on its own pending row,
which is removed. Every group of the slice has therefore passed on this
layout, in three runs rather than one whole run, so the slice is still not
signed off.

Top: every group but DRC, LVS, power, IR and the four audit-bound ones
(``tile_main``, -j 3, from 05:38)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  rtl          6 of 6 items passed, 495 s
    PASS  bench        16 of 16 items passed, 1331 s
    PASS  coverage     3 of 3 items passed, 1414 s
    PASS  placement    4 of 4 items passed, 1890 s
    PASS  grid         7 of 7 items passed, 2135 s
    PASS  gatesim      24 of 24 items passed, 2404 s
    FAIL  crossings    6 of 7 items passed, 2745 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.csr_rdata[13] (reg_clk) to scan_out[15] (core_clk)
    OPEN  electrical   7 of 13 items passed, 5955 s
            fail slew/func/SS: 10 pins over; worst _151160_/C1 0.4091 ns (at most 0.32), g_rb[0].wdata_line[75]$_DFF_P_/D 0.4018 ns
    OPEN  slack        35 of 36 items passed, 5964 s
            fail setup/func/SS: -0.076025 ns (at least 0), sched_rst_n[15]$_DFF_P_/QN to g_stream[15].u_sched.read_pointer[3][0]$_DFF_P_/D; 70 of 89436 endpoints miss, by 1.241 ns in all
    PASS  corners      11 of 11 items passed, 5964 s
    PASS  macros       11 of 11 items passed, 6080 s
    PASS  routing      6 of 6 items passed, 7181 s
    SIGNOFF FAIL xbar_tile (not signed off): 15 passed; failed: crossings; open: slack, electrical; not run: mutants, frozen, antenna, power, ir, drc, lvs, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

(``parasitics`` passed too, 3 of 3 at 5,955 s.) The routing check passes at
the top in signoff 1.6d ("nothing fails under the pending row
xbar_tile:routing"), so that 'tool:' row is removed.

Hold is met in both modes at every corner, the scan links between the two
clocks among them. The one crossing that the crossings check found is the
functional mode's view of the last chain: ``scan_out[15]`` now follows a
``reg_clk`` flop. It is listed in ``signoff/xbar_tile.toml`` with its reason
(scheme "other", which the command prints as not verified), and the group run
again alone passes 8 of 8 (``tile_cross``, 315 s). The slew misses at SS fell from
94 pins to 10: stages of the register bus (``g_rb[0]``), grant and event
lines, and gates on the path below, at 323 to 409 ps against 320.

The setup miss lies in the scheduler of stream 15, whose logic the placement
split between the band and the channel under ``u_slice2``: its path from the
reset stage to the read pointers crosses ``u_slice3`` twice through hops
(``hop7206``, ``hop7236``), with 0.1 to 0.2 ns of wire on four of its nets.
The flow's own session, with both corners loaded and its own extraction,
read the top at +6.5 ps; the command's reads 76 ps short on these 70
endpoints.

The constraints that the final commit reads differ from those of the
sign-off runs in two places that do not reach the layout: the shift mode now
names ``scan_out[0]`` to ``scan_out[14]`` one by one, because the command's
constraint reader takes no ``-regexp`` and CI's early run left them without
an output delay (its ``sdc`` and ``constrained`` groups failed on that), and
the top's crossing list has the entry above. The top's timing sessions of
``tile_main`` read the shift-mode file before that change, so their
shift-mode figures do not time ``scan_out[0]`` to ``scan_out[14]``.

The top's power and IR checks were tried again (``tile_power``, 1,456 s):
both stop on ``power.macro_mw: fakeram7_64x256 must be a macro of the
layout``, as before, so the 'tool:' rows stay. The project's stand-in reads
1.44% and 1.53%.

What was not run
----------------

- No whole run of either level: SIGNOFF PASS needs one, and the top's
  ``levels`` check needs the slice's.
- At the top: DRC, LVS, mutants and the four constraint audits (``sdc``,
  ``exceptions``, ``clocks``, ``constrained``) were not run on this layout;
  CI's early run of the top passes ``exceptions``, and its ``sdc`` and
  ``constrained`` after the shift-mode port list was mended.
- The top's timing sessions read the shift-mode constraints before that
  mend, so ``scan_out[0]`` to ``scan_out[14]`` were not timed in them.
- The descriptor read's new wait of up to 3 cycles has no proof or directed
  test of its worst case (a packet in ``u_slice0`` that starts at position 2
  of a segment, granted at the earliest, with both descriptor reads delayed);
  the bench shows no missed beat and the same grant-to-first-beat figure
  (14 cycles).
- ``test=prompt_credit`` reproduces the fault with seed 2 only among several;
  the bank's assertion on the refill wait stands in every run.
- CI (fresh clone of commit b100851, empty HOME, eight threads) passed in
  3,438 s; its equivalence job on the slice stays open as listed.
