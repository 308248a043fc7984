The compact outline of release 1.5
==================================

Release 1.5 lays the function of 1.4 out again at 800 MHz on a die of 163.08 x 116.10 um
(18,934 um², 15% under 1.0). Runs 40 to 42 built it from the compact floorplan to sign-off.
Slacks are the sign-off command's, setup at SS and hold at FF. Each layout took about three
minutes from the synthesized netlist to the final DEF at eight threads: floorplan and grid
under 10 s, placement with the first repair 25 s, the spare stage 5 s, the clock tree 20 s,
routing with hold repair 25 s and the final ECO 10 s.

Run 40: the first compact layout
--------------------------------

The floorplan followed the plan's section on the compact outline: 422 rows, a 46-row strip,
the macro plan of 1.0 with 13 um segment channels, an 18 um window channel and a 14.6 um trace
channel, the pins of 1.1 in their order, and 3 x 3 bumps. The first spare stage stopped in
legalization::

    [WARNING DPL-0005] Overlap check failed (2).
     u_core.spare_g20_flop_1 (SDFHx1_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_420_5_3261 (TAPCELL_ASAP7_75t_R)

Above the literal macro the top rows hold a tap at x = 119.93 um, which leaves a free span of
1.13 um east of it, shorter than the group's second row (2.21 um). The stage clamped the row to
the span's east end and checked only that end, so the row started west of the span, over the
tap. The stage now refuses a span shorter than the row; the spare base of 1.3 rebuilt with the
fix gave the same placed DEF (``de7566f761c9``).

The placed layout met timing after the first repair (+114.4 ps in the flow's own timing, at
SS with the scan flops, clock gates, 5% OCV and the clocks' uncertainty, ideal clocks) with
3.5% of the die over the global router's capacity at its tightest (119% at the address pins of
segment buffer B). The congestion was judged from the global router's report, not from a
map: the router writes its congestion file only where overflow remains, and the viewer's
congestion heat map could not be filled in a session without a display. The early sign-off
on the placed layout passed (``constrained``, ``exceptions``, ``sdc``, ``placement``). Sign-off on the routed layout passed every check but ``record``:

=====================================  ============  ============
figure                                 run 40        1.1 (run 26)
=====================================  ============  ============
setup at SS, hold at FF                +118.4 ps     +66.7 ps
                                       +6.2 ps       +7.8 ps
drop ``VDD_SW``, ``VDD_AO``            1.79%, 0.20%  1.20%, 0.28%
workload power at TT                   45.71 mW      45.40 mW
routed wire                            236,968 um    221,142 um
placed cells, routed utilization       24,011, 65.6% 22,530, 55.1%
clk skew at SS (flow), hold buffers    58.9 ps, 1,677  40.5 ps, 970
=====================================  ============  ============

The drop could not be read on the placed layout, since the sign-off drop check stopped there
with "extraction found no routed net". It was read here instead, with both maps, and the grid
of 1.0 was kept. The worst ``VDD_SW`` point is the lane 3 window macro (126.5, 28.3 um).

A reviewer with no part in the floorplan read the plan and this placed layout (V1 to V9 in
the design review). The serious finding was the channel density: the placer raised its
target to 0.65 where free area ran short, and the 50% blockages held every channel to about
35% before any hold buffer. The logic went into the band (65.7%), the traceback corner
(68.1%) and the rows above the west window column (63.7%), against 44 to 48% on 1.0, and only
32% of the recurrence's selection logic stayed in the window channel (62% on 1.0). The review
also showed that the macro plan was checked before the track snap moved the window columns
down, which left their halos 0.15 um inside the strip's top row.

Run 41: channels at 75%
-----------------------

The channel blockages take 75% (``compact(channel_density)``), and the strip gap is set so that
the lowest window macros stand at 15.98 um, their halos clear of the strip's region.
``flow/macros_compact.py`` now checks halos and the lowest bands on the final places. Placed
densities, cell area over row area by the centres of the cells, in the zones of the review:

==========================================  ============  ============  ============
area                                        1.0           run 40        run 41
==========================================  ============  ============  ============
segment channels A and B                    19.2, 15.8%   34.7, 34.6%   39.7, 40.3%
window channel                              30.4%         35.7%         46.4%
trace channel                               21.1%         34.5%         43.8%
lane band                                   43.7%         65.7%         54.6%
traceback corner                            47.7%         68.1%         53.0%
rows above the west window column           25.7%         63.7%         49.3%
selection logic in the window channel       62%           32%           69%
==========================================  ============  ============  ============

The flow's timing of the repaired placement read +78.4 ps, against +114.4 ps on run 40,
which the routed layout did not keep as a loss (sign-off below). The global router's share
of the die over capacity fell from 3.5% to 1.9%, its wire from
283,564 to 274,641 um, the flow's clk skew at SS from 58.9 to 48.4 ps, and the hold buffers
from 1,677 to 1,491. The spare stage placed 26 groups (21 switched, 5 in the strip, 390 cells,
52 flops), worst reach 24.84 um.

Sign-off passed every check but ``electrical``::

    fail slew/func/SS: 4 pins over; worst u_core.u_bist.u_gate.u_icg/SE 0.3525 ns (at most 0.32),
        u_core.u_reader.u_gate.u_icg/SE 0.3505 ns (at most 0.32)

These are the clock gates' test pins on ``scan_mode``, which every stage holds at 0 by case
analysis, so no repair touches its net. The grade met the same fault, and its final ECO
(``flow/eco_1ghz.tcl``) repairs that net with the hold lifted, every other cell locked and only
the changed nets routed again. The compact part now runs that ECO in place of the hold ECO
alone.

Run 42: the grade's final ECO, recorded sign-off
------------------------------------------------

With the grade's final ECO the design-rule repair found 9 pins over the slew limit with
``scan_mode`` released, added or resized 3 cells and routed 5 nets again with no router marker;
the rest of the layout is that of run 41 (final DEF ``8ddfb28204ba``)::

    DESIGN RULE ECO 9 pins over the slew limit
    DESIGN RULE ECO 3 new or resized cells, 5 nets routed again
    DESIGN RULE ECO 0 pins over the slew limit at the end

Sign-off with ``--record`` passed every check::

    SIGNOFF PASS bop_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``equiv`` check notes that it compared with ``scan_en`` and ``scan_mode`` at 0 and left
the ten ``scan_out`` ports out, as for every release, and the crossing check passed with the
crossing entries of 1.1 alone (C4). The ``rtl`` check's proof is partial, as its note says::

    note: not a full proof: 7 of 13434 compare points rest on 20000 random cycles
        (u_core.u_ctrl.stat_data[25], u_core.u_ctrl.stat_data[26], u_core.u_ctrl.stat_data[27] and 4 more)

These are the snapshot bits 25 and up, which are always 0 now that bit 24 carries
``table_cut`` (on 1.0, bits 24 and up, 9 points). The command also notes that the scan
multicycles of the constraints (lines 119 to 122) need the project's proof: their reason in
the constraints is the equivalence with ``scan_en`` and ``scan_mode`` at 0, which shows that
no ``scan_in`` bit reaches a functional register, and it passes on this netlist. The other
notes are those of 1.1: macro paths, power and drop are estimates on the macros' typical views
and stated power, the deck ran on 41 of the 204 windows, and the mutant survivors are draws 14,
15, 19 and 95. The equivalence tool proved the placed and final netlists
equal to the patched RTL directly (``make compact-equiv-place compact-equiv-final``,
``Verdict: EQUIVALENT (exit 0)``), so 1.5 needs no intermediate proof as 1.4 did. The
final-netlist checks passed 9 of 9, with BIST reading every word of each of the 12 macros by
instance name and ``ERROR`` 0x30 kept across rail off and restore.

==========================================  ============  ============  ============
figure                                      run 40        run 41        run 42
==========================================  ============  ============  ============
setup at SS                                 +118.4 ps     +126.6 ps     +126.6 ps
hold at FF                                  +6.2 ps       +7.9 ps       +7.7 ps
``electrical``                              passes        4 slew pins   passes
port registers from the mean                n/r           n/r           44.6 ps
clock-pin slew at TT                        n/r           n/r           27.1 ps
workload power at TT                        45.71 mW      45.74 mW      45.74 mW
drop ``VDD_SW``, ``VDD_AO``                 1.79%, 0.20%  1.79%, 0.28%  1.79%, 0.28%
routed wire                                 236,968 um    233,813 um    233,749 um
placed cells, routed utilization            24,011, 65.6% 23,491, 65.5% 23,492, 65.5%
hold buffers                                1,677         1,491         1,495
idle standard-cell share                    n/r           5.2%          5.2%
SLVT share                                  n/r           1.77%         1.77%
==========================================  ============  ============  ============

(n/r: not recorded for that run.) The port registers stand 44.6 ps from the mean clock
arrival, against 34.5 ps on 1.1 and a limit of 62.5 ps. The farthest are the candidate
registers, whose tree the flow reports 44.4 ps from the mean at SS, against 28.5 ps on 1.1;
they sit in the band under the segment buffers, at the far end of the tree from its root
over the strip. The cause of the extra hold buffers against 1.1 (1,495 against about 1,000)
was not traced further: the flow's ``clk`` skew at SS is 50.1 ps against 44.2 ps on 1.1, and
the macro inputs in the narrower channels take most of the buffers.

Checks and views of run 42
--------------------------

``make compact-check`` passed every item on the placed layout, and ``make compact-check-bad``
failed, as it must, on a copy with the lowest west window macro moved into the strip and on a
copy with ``cand_last`` and ``cand_valid`` trading places::

    FAIL  u_core.u_parse.u_window.u_macro\[0\].g_64x64.u_ram inside the switched region
    FAIL  west edge: 132 pins in the order of the start pins (132 expected; first difference at 1: cand_last for cand_valid)

``make compact-src-bad`` applies the table_cut patch with its first hunk written three lines
low, and the source step stops::

    Hunk #1 succeeded at 50 (offset -3 lines).
    build/compact/bad/table_cut_offset.patch applies only with an offset or fuzz

The views of run 42 passed their checks::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -2.6 ps (cand_last shift FF), tolerance 5 ps, 0 failures
    PASS supply views: 0 failures, 22 s
    PASS  outline 163.08 x 116.1 um; signal pins in the order of build/bad_index/views/bop_engine.lef on each side (east 67, south 104, west 132)

The abstract's order check failed, as it must, on a copy of the compact abstract with the pin
shapes of ``cand_last`` and ``cand_valid`` traded::

    FAIL  west side: 132 pins against 132, first difference at place 1
    FAIL  1 differences from the pin order of build/bad_index/views/bop_engine.lef

The release run (run 43, ``runs/release.rst``) rebuilt the layout of run 42 byte for byte from a
clean checkout, and its sign-off, release run, final-netlist checks and views passed.
