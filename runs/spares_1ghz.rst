The spare-cell base of the 1 GHz grade
======================================

Release 1.3 is release 1.2 with spare-cell groups placed after the grade's placement stage,
so that a later logic fix can be made in metal alone. Runs 33 to 35 built it. Slacks are the
sign-off command's at SS in ``func`` unless a line says otherwise, and the 1.2 figures are
those of run 31.

Run 33: the first spare layout
------------------------------

``make spares-final`` ran the spare stage on the grade's placed database and then the grade's
clock-tree, routing and ECO scripts, unchanged, in ``build/1ghz_spares/pnr``. The whole layout
took under two minutes of wall time at eight threads. The stage placed 32 groups (27 switched,
5 in the strip, 480 cells) and passed its own check::

    SPARES switched: 27 groups, 405 cells, 54 flops
    SPARES strip: 5 groups, 75 cells, 10 flops
    REACH switched: 24.97 um worst over 24396 cells (limit 25.0)
    REACH strip: 23.58 um worst over 1023 cells (limit 25.0)
    UNCONSTRAINED spare endpoints: 0
    UNCLOCKED register pins: 64 spare clock pins tied low, 0 others

The early sign-off on the placed DEF passed ``constrained`` with the 64 tied clock pins.
The whole sign-off run then stopped in ``structure``, ``crossings`` and the checks that
read the final netlist: each group's tie cell and tie net had the same name
(``spare_g28_tie_high``), which the netlist reader refuses. The tie nets are now named
``spare_gNN_low`` and ``spare_gNN_high``. The run was stopped there.

Run 34: the first complete sign-off
-----------------------------------

The same layout with the nets renamed (final DEF ``f4aa6f4c2663``) passed 29 checks and
failed ``record`` alone, because ``runs/signoff.csv`` had no row for the new level. Setup was
+67.2 ps and hold +5.7 ps. A reviewer with no part in the plan then read the plan section and
the stage, which gave P6 to P14 of the design review. Three of them changed the stage:

- The stage measured reach from the mean of its three rows and the floorplan check from the
  mean of the 15 cells, so the stage read 24.97 um and the check 24.98 um on one layout. Both
  now take the centre of the box around a group's cells.
- The NOR took ``TIELOx1`` on both inputs, so its output rested high, against the plan. It now
  takes ``TIEHIx1``, and every gate's output rests low.
- The listing offered a strip flop the nearest switched leaves first. It now offers each flop
  the leaves of its own domain only.

Run 35: the recorded sign-off
-----------------------------

With the common centre, the coverage added two more switched groups, for 34 in all. The stage
and the floorplan check agree::

    PASS  34 spare groups
    PASS  68 spare nets, each tied within its own group
    PASS  every spare input tied, every output open (0 inputs open, 0 outputs used)
    PASS  no spare flop in a scan chain (0)
    PASS  switched: 29 groups, 435 spares, 58 flops, worst reach 24.70 um over 24396 cells (at most 25)
    PASS  strip: 5 groups, 75 spares, 10 flops, worst reach 23.60 um over 1023 cells (at most 25)

The legalizer moved 135.2 um of cells in all, 1.8 um at most. On the routed base the listing
measures the reach again over every cell but the fill (24.70 um over 25,839 switched cells and
23.60 um over 1,042 strip cells), and finds all 510 spares free. ``make spares-check-bad``
moves the first strip group 60.2 um up into the switched rows, and the check fails as it must::

    FAIL  the strip holds exactly the PD_AO cells (15 astray, such as ['spare_g30_and2', ...])
    FAIL  no cell within 1.0 um of a macro (9, such as ['spare_g30_and2', 'spare_g30_ao22', 'spare_g30_buf'])
    FAIL  group 30 strip at (18.5, 67.4) um: spare_g30_flop_1 outside the strip region or its group; ...
    FAIL  strip: 5 groups, 75 spares, 10 flops, worst reach 58.16 um over 1023 cells (at most 25)

The listing of the routed base (``build/1ghz_spares/pnr/build/final/spares.txt``, 510 spare
lines and one line for each spare flop and clock branch of its own domain) begins::

    spare                            master                    x_um      y_um domain     state
    u_core.spare_g07_and2            AND2x2_ASAP7_75t_R      127.76     42.39 switched   free
    u_core.spare_g07_ao21            AO21x1_ASAP7_75t_R      128.41     42.39 switched   free
    u_core.spare_g07_ao22            AO22x1_ASAP7_75t_R      128.25     42.12 switched   free
    spare_g30_flop_0                 SDFHx1_ASAP7_75t_R       17.33      6.75 always-on  free
    ...
    flop                             branch                                       leaf_net                                     domain     distance_um
    spare_g30_flop_0                 clk/always-on                                clknet_0_clk_always_on2897                   always-on  86.02
    spare_g30_flop_0                 reg_clk                                      clknet_leaf_0_reg_clk                        always-on  83.75
    u_core.spare_g07_flop_0          clk/switched                                 clknet_leaf_11_clk                           switched   53.57
    u_core.spare_g07_flop_0          u_core.u_bist.u_gate                         clknet_leaf_1_u_core_u_bist__049_            switched   13.88
    u_core.spare_g07_flop_0          u_core.u_ingress.u_gate                      clknet_leaf_1_u_core_u_ingress__0731_        switched   76.57
    u_core.spare_g07_flop_0          u_core.u_ingress.u_watch_gate                u_core.u_ingress._0732_                      switched   97.15
    u_core.spare_g07_flop_0          u_core.u_parse.u_gate                        clknet_leaf_62_u_core_u_parse__0766_         switched   2.48
    u_core.spare_g07_flop_0          u_core.u_reader.u_gate                       clknet_leaf_6_u_core_u_reader__0210_         switched   42.82
    u_core.spare_g07_flop_0          u_core.u_trace.u_gate                        clknet_leaf_2_u_core_u_trace__0233_          switched   40.07
    u_core.spare_g07_flop_0          u_core.u_traceback.u_gate                    clknet_leaf_13_u_core_u_traceback__0275_     switched   12.96

The always-on part of ``clk`` has a single leaf net, which clocks the core-clock registers of
the power handshake and their synchronizers, near the middle of the strip. A strip spare flop used on ``clk`` at either end of
the strip therefore needs up to 86 um of clock wire, which the fix must balance.

The whole sign-off with ``--record`` passed (final DEF ``5b667e927502``)::

    SIGNOFF PASS bop_engine_1ghz_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The flow's own timing at each stage, against 1.2 (run 29):

=============================  ==============  ==============
stage                          1.2 setup/hold  1.3 setup/hold
=============================  ==============  ==============
clock tree, before repair      -23.9 / -108.5  -22.1 / -107.5
clock tree, repaired           +27.9 / +10.1   +39.8 / +10.1
global route, before repair    +3.6 / n/a      +14.7 / -4.0
global route, repaired         +97.6 / +10.1   +50.1 / +10.1
routed, extracted              +116.6 / +9.3   +71.6 / +6.3
sign-off                       +122.7 / +8.8   +77.2 / +5.8
=============================  ==============  ==============

The project's final-netlist checks passed 9 of 9 on the base at a 1.0 ns clock (scan shift
through every chain, reset, rail off, restore, domains and clamps, BIST, power, drop, SLVT).
The equivalence tool proved the placed and final netlists equal to the grade's RTL, with the
spares as extra cells that reach no output. ``make spares-check-views`` passed: 1,818 port
lines of both modes within 5 ps of flat timing (largest 3.4 ps), the supply views matching
the layout, and the abstract's outline and 303 signal pins equal to those of 1.1. Six DRC
draws on this layout passed with no judged marker (``drc_coverage.rst``).

Comparison with 1.2
-------------------

Sign-off figures of run 35 against those of 1.2 (run 31), and the project's own checks of the
final netlist (``make spares-check-final``, ``make grade-check-final``):

=====================================  ========================  ========================
item                                   1.2                       1.3
=====================================  ========================  ========================
setup at SS, TNS                       +122.7 ps, 0              +77.2 ps, 0
hold (FF)                              +8.8 ps                   +5.8 ps
setup at TT, FF                        +251.4 ps, +319.5 ps      +230.0 ps, +313.6 ps
port registers from the mean           22.5 ps                   26.3 ps
``clk`` skew, mean latency at SS       31.6 ps, 346 ps           34.4 ps, 346 ps
clock-pin slew at TT                   26.1 ps                   26.4 ps
placed cells                           23,315                    23,870 (510 spares)
cell area, utilization                 3,335 um², 55.5%          3,392 um², 55.7%
SLVT                                   4.42% (1,030 of 23,327)   1.58% (378 of 23,882)
wire                                   228,839 um                227,092 um
drop, ``VDD_SW`` and ``VDD_AO``        1.49%, 0.35%              1.49%, 0.25%
workload power, leakage at TT          56.46 mW, 1.562 mW        56.40 mW, 1.554 mW
idle standard-cell power               0.484 mW, 5.1%            0.465 mW, 4.9%
spares in their tied state             none                      510, 0.070 uW at TT
final-netlist checks                   9 of 9                    9 of 9
=====================================  ========================  ========================

The base uses fewer SLVT cells and less leakage than 1.2, for the same reason that it keeps
less setup margin: repair did less work on it.

Why the base has less setup margin
----------------------------------

The base meets every limit, but its worst setup slack is 45.5 ps below that of 1.2. The worst
paths are stage 1 (``u_window.read_cost[48]`` to ``u_lane[2].match_cost``, +77.2 ps), where 1.2
had +126.2 ps on the class. We read the worst path in both layouts cell by cell:

- The spare stage moved none of its cells. Every cell of the carry chain stands at the same
  place in both layouts, and the nearest group is 7.6 um away.
- The repair after the clock tree moved the fan-out inverter of ``read_cost[48]``
  (``u_window._0929_``) from (112.8, 88.8) um to (113.3, 49.4) um, and routing repair took it
  to (111.4, 36.2) um, beside the lanes. In 1.2 it stayed beside its flop.
- 1.2 sized the chain's ends up and into SLVT (``OR3x1`` in SLVT, ``OR2x6``), where the base
  has ``OR3x1`` in LVT and ``OR2x2``, and its tail (``AND2x2``, ``INVx1``, ``OA331x1``) in RVT
  and LVT instead of SLVT.

Repair works only on paths below its margin of 10 ps. In 1.2 the worst path dipped to
+3.6 ps at global route, so repair went over the whole core there and lifted it to +97.6 ps.
In the base the same point stood at +14.7 ps, and repair changed little. The loss is
therefore in the repair's course after the clock tree, which differs from 1.2 because the
tree and the first repair start from a slightly different placement, and not in the sites
that the groups take on these paths. Hold is +5.8 ps, on the scan shift path of
``u_lane[0].s4_price`` at FF, against +8.8 ps in 1.2, with the flow's hold ECO margin of 5 ps.

A metal fix 25 um from its cone, at about 30 ps of wire at SS, leaves about 47 ps of the
base's setup margin.

Not checked
-----------

- No metal-only fix has been made on the base, so the fix rules of the plan (P2, P3 and P5)
  have no run yet.
- The spare flops are not simulated with a clock, and their ``QN`` is unknown in every
  simulation of the final netlist.
