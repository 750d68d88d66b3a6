Top: the spine as the flow's clock, the egress tap, hold on extracted wires and the supply mesh
==============================================================================================

The top's flow on the slice of commit 8289d90 (views with the .clock files)
and the top's synthesis of commit 289a5ff, eight threads, the whole flow from
the floorplan or the clock step as each change asked. Each run's flow figures
are the finish stage's (both corners in one session). The "one corner"
figures come from an ad hoc timing session on the finished database and its
extraction, with one corner loaded and the constraints read after the
extraction, as the sign-off command reads them (setup at SS, hold at FF); the
project's flat timing (``make flat_timing``) gives the final build's.

Causes and fixes
----------------

**Egress port registers.** On the spine's first build (finish -54.5 ps),
975 endpoints missed setup at SS with one corner loaded, 761 of them
``egr_ready`` into the egress port registers. Those registers hung on the
band's tree, which is mostly wire: they came 20 ps ahead of the reference
register at SS and 48 ps behind it at FF, so their ``egr_ready`` paths
carried up to 135 ps of hold cells at SS. They now have a tap of their own
(``egress``, by name: ``port_*``, ``skid_valid``, ``occupancy``,
``beat_taken``, ``packet_taken`` of each ``u_fifo``), balanced like a region,
and aimed a cell stage (13 ps) ahead of the others at FF and level with them
at SS.

**Hold at the clock step.** The clock step repaired hold on clock arrivals
estimated from the placement, which the extraction moves by up to 85 ps. It
left an HB4 of 108 ps at SS on one ``egr_ready`` path whose hold at FF, once
extracted, had 35 ps to spare. Hold is now repaired only in the repair stage,
on extracted wires. The hold repair there still counts its cells' setup cost
on wires it has not routed, so that after routing some ``egr_ready`` paths
missed setup through hold cells. Each hold cell on a path that misses setup
then becomes a plain buffer, and goes back where hold fails (82 of them stayed
buffers on run 5).

**Port buffers.** ``buffer_ports`` took the smallest buffer (25 ps of the
360 ps ingress budget at SS) and the repair stage's buffer for an input left
unbuffered was a BUFx2 (60 ps on ``egr_ready[4]``). They are now a BUFx4 and
a BUFx6f in SLVT.

**The reset stage of u_slice3.** Synthesis put an inverter and a buffer
between u_slice3's reset stage and its pin, since the register port shares
that reset, so the floorplan's walk from the pin did not find the register
and left it to the placer, 215 um from the pin (-50.0 ps). The walk now
passes buffers and inverters, and the stage stands under the pin.

**Hops left short of hold.** The hold repair left six stage-to-stage hops of
the event and grant lines short at FF (up to -13.7 ps, run 2), though they
have over 500 ps of setup slack (RSZ-0064). Each such endpoint now gets a hold
cell at its pin, the hop's net kept untouched otherwise.

**Slices' ingress.** Ingress paths into the slices run straight from the port
buffer to the slice's pin, and the slice's own hold cells behind the pin (up
to 390 ps at SS on ``u_slice1``) take most of their setup. The slices are now
aimed 10 ps behind the top's registers at SS, and the repair stage balances
the extracted spine in up to four rounds.

**Last misses.** Cells on the paths that still miss setup at the end of the
repair stage take their SLVT twins, which need no new wire, and go back
wherever hold then fails.

**Supply mesh.** The top's drop in the project's stand-in was 3.87% on VDD
against 2.0%. The chip's bumps stand 50 um apart and the M9 straps were 20 um
apart, so whole columns of bumps landed on no strap (with only those columns
the drop read 9.68%, with only the others 4.82%). The rest of the drop lay in
the gaps between the FIFO SRAM pairs, whose rails have one M5 strap a gap.
Made 100 times less resistive one at a time, M9 took the worst drop from
27.1 mV to 14.0 mV, M8 to 17.8, M7 to 18.4, M5 to 22.7, M1 or M2 to 21,
and no via layer by more than 0.6 mV. On the layout of commit 289a5ff:

.. list-table::
   :header-rows: 1

   * - mesh
     - VDD
     - VSS
   * - M8 and M9 1.6 um at 20 um (before)
     - 3.87%
     - 3.85%
   * - M8 and M9 1.5 um at 5.0 um
     - 2.06%
     - 1.85%
   * - the same, M5 at 2.7 um (adds M5 straps in every channel)
     - 1.35%
     - 1.53%
   * - M8 and M9 1.9 um at 5.8 um, V8 cuts 0.342 um apart
     - 2.03%
     - 1.86%
   * - the same with the rail ends beside the SRAMs fed (kept)
     - 1.52%
     - 1.58%
   * - the same, V8 cuts 0.114 um apart
     - 1.43%
     - 1.51%

The kept mesh leaves M7 as it was. The feed of the rail ends is a command of
the layout tool, so a hook in ``tools/`` builds the grid, and the flow builds
it with plain ``pdngen`` where the hook is absent. The coarser V8 cut pitch
gives up 0.09 points of drop for a seventh of the cuts (0.58 million a net
against 4.4 million).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock step
     - global route
     - routed, extracted
     - finish (setup, TNS, hold)
     - one corner: setup misses, worst; hold worst
   * - 0
     - spine build of commit cdd63f0
     - -60.5
     - -90.4
     - -55.8
     - -54.5, -15,956, +1.8
     - 975, -53.8; not read
   * - 1
     - spine as default, egress tap, reset stage of u_slice3
     - -48.1
     - -106.9
     - -35.3
     - -83.6, -18,981, -0.2
     - 720, -79.0; not read
   * - 2
     - no hold repair at the clock step, stronger port buffers
     - -16.4
     - -51.2
     - -7.2
     - -2.3, -18, -13.7
     - 14, -1.9; -13.7
   * - 3
     - mesh, hold cells on short hops
     - -9.6
     - -94.8
     - -45.7
     - -51.9, -20,404, +0.2
     - 1,160, -51.5; not read
   * - 4
     - egress aimed ahead at FF
     - -15.2
     - -53.5
     - -22.8
     - -24.3, -3,337, +3.2
     - 318, -19.3; +3.2
   * - 5
     - slices aimed behind at SS, four extracted rounds, hold cells trimmed
     - +2.9
     - -61.4
     - -15.7
     - -22.4, -426, +1.7
     - 69, -22.4; -0.7
   * - 6
     - SLVT twins on the last misses
     - same as 5
     - same as 5
     - same as 5
     - -7.1, -105, +1.8
     - 31, -5.8; +3.0

Runs 2 and 3 differ in the floorplan's grid and the repair stage only, and
their placements put the same number of scheduler cells in each region, yet run 3's
finish read 50 ps worse: the balance of the spine and the hold repair land
differently on small changes of the placement, and the ``egr_ready`` paths
had no margin for either. Runs 4 to 6 take that margin back by aim rather
than by chance; all from run 3 on share run 3's placement.

Run 6 is the flow of commit c507401. Its build, with flat timing over both
levels (``make flat_timing``) and the targets that sign-off does not measure
(``make check_targets``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
   * - flat timing, setup at SS (func)
     - -14.2 ps (``egr_ready[15]`` into a port register)
   * - flat timing, setup into the slices at SS
     - u_slice0 -6.2, u_slice1 -2.1, u_slice2 -12.0, u_slice3 -4.2 ps (ingress)
   * - flat timing, hold at FF (func and shift)
     - -1.2 ps (a port register into ``egr_data[546]``)
   * - flat timing, shift mode at SS
     - setup +642.1 ps, hold +15.2 ps
   * - clock means at SS, flat (slices; top)
     - 865.3 to 880.4; 863.9 ps
   * - clock spread between the levels
     - 18.4 ps flat (shift, FF; passes 20), 21.6 ps in the views (fails 20)
   * - drop, project's stand-in (``make power_ir``)
     - 1.60% on VDD, 1.58% on VSS against 2.0% (710.8 mW)
   * - SLVT share of the top
     - 7.0%
   * - scan shift through every chain, four-state reset run
     - pass (16 chains of each level; 50 and 16 checks)
   * - partition budgets in the four placed contexts
     - miss in all four (up to -177.1 ps, the foreign bus pair of u_slice0)

``make checks`` ran the targets ahead of flat timing, so that its first
reading of the flat clock spread came from the previous build's figures; the
order is fixed, and the spread reads 18.4 ps.

The aims trade against each other. Run 7 (egress 10 ps ahead at FF, slices
5 ps behind at SS, from run 6's placement) finished at -14.7 ps, read
-18.6 ps setup and +4.3 ps hold in flat timing, and put the levels' clocks
27.5 ps apart in the views and 22.3 ps flat. It is not kept.

Trials not kept
---------------

Three streams' schedulers (about 1,500 cells each) are placed in the channel
under ``u_slice2``, 220 um north of the band, and a scheduler split between
the two (``g_stream[4]``'s end counts in the band, its busy registers in the
channel) gave run 3's worst path through 300 ps of wire. A region that kept
every scheduler in the band failed detailed placement by 36,384 sites. The
band's lower rows, between the FIFO SRAMs, stand mostly empty in the
placement picture, so the spill follows the schedulers' wires to the slices
rather than a lack of room, and the detailed placer kept the region for the
group's cells alone, which left the band's other cells no place. The
placement is as before. A region over the whole band that held every cell
placed there and every scheduler (76,127 cells, four threads) put them all in
the band, and read -3,277.9 ps of setup at SS after placement. It was
stopped at the clock step, before its paths were read.

Timing-driven global placement (``-timing_driven``) stopped the placement
stage: the placer's timing mode took out a port buffer that the scan chains'
stitching expects (``the buffer of scan_out[0] is missing``).

What was not run
----------------

Sign-off timing of run 6
------------------------

``signoff run signoff/xbar_tile.toml --only slack,electrical`` on the layout
of commit c507401 (four cores, beside the slice's whole run, 4,213 s)::

    OPEN  electrical   7 of 13 items passed, 4208 s
            fail slew/func/SS: 94 pins over; worst g_event[0].end_len_line[421]$_DFF_P_/D 0.5259 ns (at most 0.32)
            fail slew/func/TT: 68 pins over; ...
            fail slew/func/FF: 62 pins over; ...
    OPEN  slack        33 of 36 items passed, 4213 s
            fail setup/func/SS: -0.002449 ns (at least 0), egr_ready[15] to g_stream[15].u_fifo.port_beat[126]$_DFFE_PP_/D; 1 of 89432 endpoints miss
            fail hold/func/FF: -0.003134 ns (at least 0), u_slice2/end_len[96] to g_event[2].end_len_line[96]$_DFF_P_/D; 8 of 89338 endpoints miss
            fail hold/shift/FF: -0.003134 ns (at least 0), u_slice2/end_len[96] to g_event[2].end_len_line[96]$_DFF_P_/D; 8 of 89338 endpoints miss

The stock tree's build read -115.8 ps of setup, -20.8 ps of hold and 116 slew
misses at SS in the same check. One setup endpoint misses by 2.4 ps, and
eight hold endpoints by up to 3.1 ps on the lines from ``u_slice2``, which the
flow's own session, with both corners and its own extraction, read as met.
The slew misses are on the event lines' hops over the slices, whose nets the
flow keeps unbuffered with a driver sized for 230 um of wire. The repair
stage now also gives a hold cell to each endpoint within 5 ps of a hold miss
that has over 100 ps of setup slack (6 endpoints on this layout where there
were 3); its sign-off timing has not been run again.

The sign-off command's power and IR checks were run again on run 6's
layout (``--only power,ir``, 1,648 s): both stop as before with
``power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power
above zero``. No other sign-off group was run on these builds: the slice's
whole run held the machine (``2026-12-26-slice-whole-run.rst``), and a whole
run of the top needs about 36 GB and four to five hours alone.
