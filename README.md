# PAVANE-BOP backward optimal parser engine

`bop_engine` is the backward optimal parser of one engine of a storage offload
chip's Zstandard-class compressor. It takes one 128-bit match record per input
byte, prices up to five candidates per position against bit-cost tables, walks
each 512-position segment from its end to find the cheapest parse, and sends the
chosen literals and matches as 64-bit sequence beats. It is built in ASAP7 with
a 200 MHz register clock, 12 SRAM macros at the chosen size (`LANES` = 5) and
its core on an externally switched rail behind always-on clamps. Releases 1.0
and 1.1 run the core clock at 800 MHz. Release 1.2 is the 1 GHz grade of
release 1.1, with the same function on the same die and pins, so that it drops
into the chip floorplan in place of the 800 MHz part. Release 1.3 is release 1.2
with 34 groups of spare cells in its layout, the tapeout base on which later
logic fixes can be made in metal alone. Release 1.4 is the first such fix:
`ERROR` bit 5, `table_cut`, and the revision 0x02, made on the routed base of
1.3 with 27 of its spares, every cell in its place and only wiring changed.
Release 1.5 is the function of 1.4 at 800 MHz laid out again on a compact
outline of 163.08 x 116.10 um (18,934 um², 15% under the 22,250 um² of 1.0 to
1.4), with spare groups of its own, as a tapeout base of its own. Release 1.6
is the 1 GHz grade of the compact part: the function of 1.5 for a 1.0 ns core
clock, on the die, pins, pin order, strip and bumps of 1.5, so that it drops
into a chip floorplan made for 1.5, with spare groups of its own.

| release 1.0 (175.34 x 126.90 um) | release 1.5 (163.08 x 116.10 um) | release 1.6 (163.08 x 116.10 um) |
|---|---|---|
| ![Placed cells of release 1.0, coloured by unit](doc/images/bop_engine_units.png) | ![Placed cells of release 1.5, coloured by unit](doc/images/bop_engine_compact_units.png) | ![Placed cells of release 1.6, coloured by unit](doc/images/bop_engine_compact_1ghz_units.png) |

Records enter on the west edge and are written into the segment buffers
(blue, north-west). The pricing lanes (orange) and their price tables (yellow)
fill the band below them. The cost-window macros (green) stand in two columns
around the recurrence (red), with the literal price macro (yellow) on top of
the east column. The trace stores (purple) hold the east edge, and the
traceback (pink) sits above the east end of the always-on strip (dark grey,
south edge, outlined), next to the sequence pins. Control and BIST are light
blue, and clock, hold and port buffers grey. The layout as drawn is
[doc/images/bop_engine_layout.png](doc/images/bop_engine_layout.png), and the
static drop maps of both rails are
[doc/images/ir_vdd_sw.png](doc/images/ir_vdd_sw.png) and
[doc/images/ir_vdd_ao.png](doc/images/ir_vdd_ao.png). The cells that the
release 1.1 ECO added are drawn over the same picture in
[doc/images/bop_engine_eco.png](doc/images/bop_engine_eco.png). The 1 GHz grade keeps the
macro places and the strip, and its placed cells are drawn the same way in
[doc/images/bop_engine_1ghz_units.png](doc/images/bop_engine_1ghz_units.png),
and the spare groups of 1.3 are drawn over its faded units in
[doc/images/bop_engine_1ghz_spares.png](doc/images/bop_engine_1ghz_spares.png)
(red in the switched region, green in the strip). The spares that release 1.4
uses (blue squares) and its 75 changed nets (blue lines, each from its first
pin to the others) are drawn over the same picture in
[doc/images/bop_engine_1ghz_table_cut.png](doc/images/bop_engine_1ghz_table_cut.png).
Release 1.5 keeps the data flow of 1.0 on its smaller die: the channels are
narrower, the band below the segment buffers is lower, and the traceback
reaches from the corner below the trace stores up into their channel. Its
spare groups are drawn in
[doc/images/bop_engine_compact_spares.png](doc/images/bop_engine_compact_spares.png).
Release 1.6 keeps the macro places and data flow of 1.5. Its spare groups are
drawn in
[doc/images/bop_engine_compact_1ghz_spares.png](doc/images/bop_engine_compact_1ghz_spares.png),
the global router's use of each gcell on its first placement in
[doc/images/bop_engine_compact_1ghz_congestion_first.png](doc/images/bop_engine_compact_1ghz_congestion_first.png)
and on its released placement in
[doc/images/bop_engine_compact_1ghz_congestion.png](doc/images/bop_engine_compact_1ghz_congestion.png),
and the static drop of both rails in
[doc/images/ir_compact_1ghz_vdd_sw.png](doc/images/ir_compact_1ghz_vdd_sw.png) and
[doc/images/ir_compact_1ghz_vdd_ao.png](doc/images/ir_compact_1ghz_vdd_ao.png).

## Status

Release 1.1 is release 1.0 with one functional ECO: `ERROR` bit 4,
`bad_index`, set when the engine takes a price-table beat whose index is out
of range. The change was made on the routed 1.0 layout. It added 66 cells,
removed 37, moved none and routed 248 nets again, and the pins, outline,
placement and clock tree of 1.0 are unchanged.

Release 1.2 is release 1.1 built again for a 1.0 ns core clock. Its RTL is
that of 1.1, and its synthesized netlist is proved equal to the RTL of 1.1.
The first synthesis of the grade showed that synthesis had aimed both grades
at a period about 180 ps longer than their clock, because its layout estimate
timed the kept clamp-enable net at about one period; a synthesis-only
exclusion of that net was the fix, and no RTL change was needed
([runs/grade_1ghz.rst](runs/grade_1ghz.rst)). Its layout keeps the die, pins,
pin order, strip and bumps of 1.1, with its own cells, clock tree and routing.
The plan's section 1 GHz grade gives the targets and the budget of each path
class, and the integration notes say what the chip team sees differently.

Release 1.3 is release 1.2 with spare cells, the tapeout base of the grade. A
stage of its own after the grade's placement adds 34 groups of 15 tied spares
(29 switched inside `u_core`, 5 in the strip outside it, 510 cells with 68
flops) until every placed cell lies within 25 um of a group of its own domain,
and the grade's clock-tree, routing and ECO scripts then run unchanged. Its
synthesized netlist, constraints, die, pins and pin order are those of 1.2,
and releases 1.0 to 1.2 rebuild as they were. The plan's section Spare cells
gives the group, the coverage rule, the costs and the rules of a metal-only
fix, and [runs/spares_1ghz.rst](runs/spares_1ghz.rst) gives the runs. The base
keeps +77.2 ps of setup against +122.7 ps on 1.2, which the record traces to
the course of repair after the clock tree and not to the sites of the groups.

Release 1.4 is the first metal-only fix on that base: `ERROR` bit 5,
`table_cut`, set when a table beat closes a segment that holds records, and the
revision 0x02 in `ID`. The change is the patch `eco/table_cut.patch` on a
copy of the grade's sources, and the fix is a script on the routed database of
1.3 (`flow/spare_fix.py` and the layout scripts that it feeds). It compares the
patched RTL's own synthesis with the base's netlist, maps each changed cone onto
free spares of its own domain, nearest first, clocks each used flop from a leaf
of its register's own branch, stitches it into a chain of its domain and clock,
and routes only the 75 changed nets on M2 to M5 with every other net held. It
uses 27 of the 510 spares (3 flops, 24 gates), adds, removes, moves and resizes
no cell, and keeps the clock tree's cells, the pins and the outline. The pin of
`reg_wdata[5]`, which the clear of bit 5 needs and no earlier release read,
lies on M7, so one via stack there changes V5 to M7; the masks of M8, M9 and
V7 up are those of 1.3. The plan's section Metal-only fix of release 1.4 gives
the cones, the spares, the leaves, the chains and the new paths' timing, and
[runs/table_cut_1ghz.rst](runs/table_cut_1ghz.rst) the runs.

Release 1.5 is the function of 1.4 (`bad_index`, `table_cut`, `ID` revision
0x02) at 800 MHz on a compact outline, a new tapeout base for a chip that wants
the engine smaller. Make applies `eco/bad_index.patch` and then
`eco/table_cut.patch` to a copy of the frozen RTL with no fuzz, synthesizes it
with the 800 MHz constraints and lays it out anew on a die of 163.08 x
116.10 um, with the macros, data flow and strip of 1.0, the pins of 1.1 on the
same sides and in the same order, 3 x 3 bumps, and 26 spare groups by the rule
of 1.3. **Release 1.5 does not keep the requirements' 52% starting
utilization.** The 52% fixes the outline of the part as specified; the twelve
macros alone take 8,544 um², so no die of this size with the same function and
macros can start at 52%. Release 1.5 starts at 61.2% by design (61.7% with the
tap cells) and is held to that and its own outline by its floorplan check.
Every other target of the requirements holds for it. The plan's section
Compact outline of release 1.5 gives the outline, the stacks, the channel
widths, the pins, the bumps and the spares, the review table gives C1 to C6 and
V1 to V9, and [runs/compact.rst](runs/compact.rst) the runs.

Release 1.6 is the 1 GHz grade of the compact part. Make applies
`eco/bad_index.patch`, the grade's patch and `eco/table_cut.patch` to a copy
of the frozen RTL with no fuzz, synthesizes it with the grade's constraints,
and lays it out with the compact scripts on the die, pins, pin order, strip and
bumps of 1.5, which its floorplan and abstract checks hold equal to 1.5's.
Every difference from 1.5 in a shared or compact script is read from
`flow/compact_1ghz.tcl`, and without that file the scripts give the earlier
releases' output. The grade adds one `VDD_SW` strap in every 5.4 um pitch on
M7 and M6 over the east part of the die and the band above the strip, which
holds the static drop at the grade's power to 1.74% against 2.21% with the
grid of 1.5; puts one buffer in front of the always-on clock branch, which
sign-off read 29 ps early; counts the wire of the macro clock feeds, whose
omission clocked the macros of 1.5 late and cost it about 700 hold buffers at
their inputs; and repairs setup to 60 ps before the spares and hold buffers
are fixed. It signs off at +122.8 ps at SS and +5.2 ps at FF with 796 hold
buffers and 25 spare groups. The plan's section Compact 1 GHz grade of
release 1.6 gives the sizing and the budgets, the review table gives H1 to H6
and K1 to K4, and [runs/compact_1ghz.rst](runs/compact_1ghz.rst) the runs.

All seven releases are signed off. Release 1.6 is commit `f28299d` (run 49):
from a clean checkout beside the lock folder with an empty build folder,
`make signoff` rebuilt 1.0 to 1.5 byte for byte and the compact grade's layout
as in run 48, and gave `SIGNOFF PASS` on all seven sign-off configurations
with their equivalence, floorplan, goal, layer and port-register checks and 9
of 9 final-netlist checks on each layout. The views of all seven, their checks
and the sign-off command's release runs on all seven passed. The views ran
beside it with four threads in place of eight, which rebuilt every stage in
the same build folder while the sign-off runs read it; every rebuild wrote the
same final DEFs, but in that respect the run was not clean
([runs/release.rst](runs/release.rst)). The figures of the 1.6 column are those
of run 48, which run 49 reproduced. The commits after `f28299d` change only
documents, run records and pictures.

Release 1.5 is commit `49320c5` (run 43):
from a clean checkout beside the lock folder with an empty build folder,
`make signoff` rebuilt 1.0 to 1.4 byte for byte and the compact layout as in
run 42, and gave `SIGNOFF PASS` on 1.0 to 1.2 with their checks. It stopped in
the sign-off run of 1.3 when the machine's disk filled; its remaining steps
(the sign-off command, the equivalence, floorplan, goal and layer checks and
the final-netlist checks of 1.3, 1.4 and 1.5) then ran by their own targets in
the same checkout, and passed ([runs/release.rst](runs/release.rst)). The views
of all six, their checks, and the sign-off command's release runs on all six
passed. The figures of the 1.5 column are those of run 43, which equal run
42's. The commits after `49320c5` change only documents, run records, the
pictures and the target that draws them.

Release 1.4 is commit `9fe4ed9` (run 39):
a `make signoff` from a clean checkout beside the lock folder with an empty
build folder rebuilt 1.0 to 1.3 byte for byte and the fix as in run 38, gave
`SIGNOFF PASS` with the lock compared on all five sign-off configurations,
passed the fix's goal, layer and equivalence checks and the final-netlist
checks of all five layouts, and was followed by the views of all five, their
checks, and the sign-off command's release runs on all five. The figures of
the 1.4 column are those of run 39, which equal run 38's. The commits after
`9fe4ed9` change only documents and run records.

Release 1.3 is commit `57b3646` (run 36):
a `make signoff` from a clean checkout beside the lock folder with an empty
build folder rebuilt 1.0, 1.1 and 1.2 byte for byte and the base as in run 35,
gave `SIGNOFF PASS` with the lock compared on all four sign-off
configurations, and was followed by the views of all four, their checks, and
the sign-off command's release runs on all four. The figures of the 1.3 column
are those of run 36, which equal run 35's.

Release 1.0 is commit `9511035` (run 22)
and release 1.1 is commit `8d46254` (run 26), see
[runs/release.rst](runs/release.rst). Release 1.2 is commit `65e49f2`
(run 32): a `make signoff` from a clean checkout with an empty build folder,
which rebuilt 1.0 and 1.1 byte for byte and then the grade, gave
`SIGNOFF PASS` on all three sign-off configurations, proved the grade equal to
the RTL of 1.1 and passed the project's own final-netlist checks on all three
layouts, followed by the hand-off views of all three, their checks, and the
sign-off command's release runs on all three. Nothing is on the pending list.
The commits after `65e49f2` change only documents and run records.

The RTL of 1.0 is frozen from commit `fe983d5`. The 1.1 change is the patch
`eco/bad_index.patch`, and the grade's patch `grade/bop_engine_1ghz.patch`
changes only the design description (the clock period and the constraints);
`make` applies both to copies of the sources. Run numbers refer to
[runs/README.rst](runs/README.rst).

| target | limit | release 1.0 (run 22, `9511035`) | release 1.1 (run 26, `8d46254`) | release 1.2 (run 32, `65e49f2`) | release 1.3 (run 36, `57b3646`) | release 1.4 (run 39, `9fe4ed9`) | release 1.5 (run 43, `49320c5`) | release 1.6 (run 49, `f28299d`) | source |
|---|---|---|---|---|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns (1.0 ns for 1.2 to 1.4 and 1.6), 38 ps uncertainty, 5% OCV | +83.8 ps, TNS 0 | +66.7 ps, TNS 0 | +122.7 ps, TNS 0 | +77.2 ps, TNS 0 | +77.0 ps, TNS 0 | +126.6 ps, TNS 0 | +122.8 ps, TNS 0 | sign-off slack check |
| hold at SS, TT and FF | 10 ps uncertainty | +8.6 ps (FF) | +7.8 ps (FF) | +8.8 ps (FF) | +5.8 ps (FF) | +5.8 ps (FF) | +7.7 ps (FF) | +5.2 ps (FF) | sign-off slack check |
| register clock and shift mode | 5 ns and 10 ns | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | sign-off slack check |
| port budgets | 500 ps in, 560 ps out (400 and 448 ps for 1.2 to 1.4 and 1.6), 2.5 ns register port | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | sign-off slack check |
| throughput | 540 cycles per segment | 516 (`segment_cycles`) | 516 | 516 | 516 | 516 | 516 | 516 | bench `+test=workload` |
| table load stall | derived in the plan | 818 cycles | 818 cycles | 818 cycles | 818 cycles | 818 cycles | 818 cycles | 818 cycles | bench `+test=workload` |
| port registers from the mean clock arrival | 5% of the period (62.5 ps, 50 ps for 1.2 to 1.4 and 1.6) | 34.7 ps | 34.5 ps | 22.5 ps | 26.3 ps | 25.7 ps | 44.6 ps | 33.0 ps (shift mode); by class over SS, TT and FF in `func`: clamp enable 17.3, ready and valid 24.9, candidates 4.1, sequences 2.8, scan chain ends 27.2 ps | sign-off clocks check, `make compact-1ghz-port-registers` |
| clock-pin slew at TT | 60 ps | 25.3 ps | 25.3 ps | 26.1 ps | 26.4 ps | 28.6 ps | 27.1 ps | 26.5 ps | sign-off clocks check |
| cells | at most 40,000 | 19,515 synthesized, 22,501 placed | 19,438 synthesized, 22,530 placed | 19,999 synthesized, 23,315 placed | 19,999 synthesized, 23,870 placed (510 spares) | 19,908 synthesized from the patched RTL for the proofs; the base's 23,870 placed cells, 27 spares used | 19,563 synthesized, 23,492 placed (390 spares) | 19,908 synthesized, 23,052 placed (375 spares) | sign-off size and placement checks |
| outline | 1.4:1, wider east-west; 1.2 to 1.4 on the die and pins of 1.1, 1.5 with the pin order of 1.1 | core 173.18 x 124.74 um (1.388), die 175.34 x 126.90 um | the same | the same; ports, pins, pin order and outline equal to 1.1 | the same; ports, pins, pin order and outline equal to 1.2 | the same; every cell, port, pin, pin order and the outline equal to 1.3 | core 160.92 x 113.94 um (1.412), die 163.08 x 116.10 um; the pins of 1.1 on the same sides in the same order | the die, core, strip, pins, pin order and bumps of 1.5 | floorplan check, sign-off frozen check |
| die area | at most 22,500 um² (19,000 um² for 1.5 and 1.6) | 22,250 um² | 22,250 um² | 22,250 um² | 22,250 um² | 22,250 um² | 18,934 um² (goal 19,000) | 18,934 um² (goal 19,000) | sign-off goals check |
| starting utilization | 52% (1.5 and 1.6 depart from it by design) | 52.5% at the floorplan, 55.1% routed | 55.1% routed | 52.1% at the floorplan, 55.5% routed | the grade's placement, 55.7% routed | the base's, 55.7% routed | **61.2% by design, not 52%** (61.7% with the taps) at the floorplan, 65.5% routed | **61.2% by design, not 52%** (61.9% with the taps) at the floorplan, 65.2% routed | floorplan check, sign-off placement |
| always-on strip | at most 12% of the core | 10.2% of the core rows | the same | the same | the same | the same | 11.1% of the core rows | 11.1% of the core rows | floorplan check |
| signal layers | M1 to M7 | M2 to M7, no router marker | M2 to M7, no router marker | M2 to M7, no router marker | M2 to M7, no router marker | M2 to M7, no router marker; the fix routes on M2 to M5, and on V5 to M7 only at the pin of `reg_wdata[5]` | M2 to M7, no router marker | M2 to M7, no router marker | sign-off routing check |
| SLVT share | at most 25% of instances | 1.94% (436 of 22,513) | 1.93% (436 of 22,542) | 4.42% (1,030 of 23,327) | 1.58% (378 of 23,882) | 1.58% (378 of 23,882) | 1.77% (417 of 23,503) | 2.56% (591 of 23,064) | `make check-vt` |
| static drop at the workload's power | 2.4% per rail | 1.20% `VDD_SW`, 0.28% `VDD_AO` | 1.20% `VDD_SW`, 0.28% `VDD_AO` | 1.49% `VDD_SW`, 0.35% `VDD_AO` | 1.49% `VDD_SW`, 0.25% `VDD_AO` | 1.49% `VDD_SW`, 0.25% `VDD_AO` | 1.79% `VDD_SW`, 0.28% `VDD_AO` | 1.74% `VDD_SW`, 0.15% `VDD_AO` | sign-off drop check |
| idle standard-cell power | at most 15% of full load | 5.1% (0.383 of 7.457 mW) | 5.2% (0.385 of 7.465 mW) | 5.1% (0.484 of 9.519 mW) | 4.9% (0.465 of 9.462 mW) | 5.0% (0.469 of 9.467 mW) | 5.2% (0.406 of 7.812 mW) | 4.8% (0.454 of 9.411 mW) | `make check-power` |
| DRC | no error beyond a stock block's | 0 judged markers, about 83 of 234 windows | 0 judged markers, 191 of 234 windows in 24 draws | 0 judged markers, 134 of 234 windows in 7 draws | 0 judged markers, 136 of 234 windows in 7 draws | 0 judged markers, 97 of 234 windows in 3 draws, 41 of the 73 windows that the fix changes | 0 judged markers, 82 of 204 windows in 2 draws and run 42's own | 0 judged markers, 80 of 204 windows in 2 draws and run 48's own | sign-off DRC check, [runs/drc_coverage.rst](runs/drc_coverage.rst) |
| LVS | every pin on its net | passes | passes | passes | passes | passes | passes | passes | sign-off LVS check |
| coverage | 90% of lines and branches | 98.6% and 97.5% | 98.6% and 97.5% | 98.6% and 97.5% | 98.6% and 97.5% | 98.6% and 97.5% | 98.6% and 97.5% | 98.6% and 97.5% | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | 90.0% and 90.0% | 90.0% and 95.0% | 90.0% and 95.0% | 90.0% and 95.0% | 90.0% and 95.0% | 90.0% and 95.0% | 90.0% and 95.0% | sign-off mutants check |
| equivalence | final netlist equal to the RTL | passes | passes | passes, and the grade's netlist equal to the RTL of 1.1 | passes, placed and final netlists equal to the grade's RTL | passes; the final netlist equal to the patched RTL's synthesis, and that synthesis to the RTL | passes, placed and final netlists equal to the patched RTL | passes, placed and final netlists equal to the patched RTL | sign-off equiv and rtl checks, `make grade-equiv-release`, `make spares-equiv-final`, `make tc-equiv`, `make compact-equiv-final`, `make compact-1ghz-equiv-final` |
| scan, reset, rail off, restore, clamps, BIST | the requirements' acceptance | all pass | all pass, `ERROR.bad_index` kept with the rail off | all pass, at a 1.0 ns clock | all pass, at a 1.0 ns clock | all pass, at a 1.0 ns clock, `ERROR.table_cut` kept with the rail off | all pass, `ERROR.bad_index` and `ERROR.table_cut` kept with the rail off, BIST on each of the 12 macros by name | all pass, at a 1.0 ns clock, `ERROR.bad_index` and `ERROR.table_cut` kept with the rail off, BIST on each of the 12 macros by name | `make check-final`, `make eco-check-final`, `make grade-check-final`, `make spares-check-final`, `make tc-check-final`, `make compact-check-final`, `make compact-1ghz-check-final` |
| ECO limits | no start cell moved; 1.4 in metal alone | n/a | 66 cells added (goal 80), 0 moved (goal 0), 248 nets rerouted (goal 400) | n/a | n/a | 0 cells added, removed, moved or resized; 75 nets rerouted (goal 75, the fix's listing) | n/a | n/a | sign-off frozen and goals checks, `make tc-goal tc-layers` |
| hand-off views | Liberty and abstract match the layout | 1,818 port lines of both modes within 5 ps (largest 3.2 ps); abstract pins, outline and obstructions match | 1,818 port lines within 5 ps (largest 3.2 ps); abstract matches; UPF for the flat netlist, power and ground netlist, Liberty supply pins and abstract supply pins match the layout, for both releases in run 26 | 1,818 port lines within 5 ps (largest 3.2 ps); UPF, power and ground netlist, Liberty and abstract supply pins match the layout; abstract outline and 303 signal pins equal to those of 1.1 | 1,818 port lines within 5 ps (largest 3.4 ps); UPF, power and ground netlist, Liberty and abstract supply pins match the layout; abstract outline and 303 signal pins equal to those of 1.1 | 1,818 port lines within 5 ps (largest 3.4 ps); UPF, power and ground netlist, Liberty and abstract supply pins match the layout; abstract outline and 303 signal pins equal to those of 1.1 | 1,818 port lines within 5 ps (largest 2.6 ps); UPF, power and ground netlist, Liberty and abstract supply pins match the layout; its own outline (163.08 x 116.10 um), with the 303 signal pins in the order of 1.1 on each side | VIEWS_FIG | `make check-views`, `make eco-check-views`, `make grade-check-views`, `make spares-check-views`, `make tc-check-views`, `make compact-check-views`, `make compact-1ghz-check-views` |
| spare cells | every placed cell within 25 um of a group of its own domain | none | none | none | 34 groups (29 switched, 5 strip), 510 cells with 68 flops, all free; worst reach 24.70 um switched, 23.60 um strip; 0.070 uW at TT of leakage | 27 used (3 flops, 24 gates), 483 free; no strip AND2 left | 26 groups (21 switched, 5 strip), 390 cells with 52 flops, all free; worst reach 24.84 um switched, 22.36 um strip | 25 groups (20 switched, 5 strip), 375 cells with 50 flops, all free; worst reach 24.95 um switched, 22.36 um strip | stage log, `make spares-check`, `make compact-check`, `make compact-1ghz-check`, `spares.txt`, the fix's `plan.txt` |

The compact 1 GHz grade against the grade, its spare base and the compact
part. Port registers are the worst of each class over SS, TT and FF in the
functional mode (clamp enable, ready and valid, candidates, sequences, scan
chain ends), from `scripts/port_register_report.py` on each layout's sign-off
wires, and hold buffers are counted in each final netlist by
`scripts/hold_trace.py`.

| item | 1.2 (run 32) | 1.3 (run 36) | 1.5 (run 43) | 1.6 (run 48) |
|---|---|---|---|---|
| core clock | 1.0 ns | 1.0 ns | 1.25 ns | 1.0 ns |
| setup at SS, hold at FF | +122.7 ps, +8.8 ps | +77.2 ps, +5.8 ps | +126.6 ps, +7.7 ps | +122.8 ps, +5.2 ps |
| port registers by class | 20.6, 15.4, 14.6, 9.4, 21.3 ps | 21.8, 16.6, 23.6, 9.9, 22.5 ps | 16.0, 44.7, 6.1, 4.5, 17.0 ps | 17.3, 24.9, 4.1, 2.8, 27.2 ps |
| clock-pin slew at TT | 26.1 ps | 26.4 ps | 27.1 ps | 26.5 ps |
| hold buffers | 1,223 | 1,282 | 1,471 | 796 |
| routed wire | 228,839 um | 227,092 um | 233,749 um | 227,695 um |
| workload power at TT | 56.46 mW | 56.40 mW | 45.74 mW | 56.35 mW |
| idle standard-cell share | 5.1% | 4.9% | 5.2% | 4.8% |
| drop `VDD_SW`, `VDD_AO` | 1.49%, 0.35% | 1.49%, 0.25% | 1.79%, 0.28% | 1.74%, 0.15% |
| SLVT share | 4.42% | 1.58% | 1.77% | 2.56% |
| cells placed | 23,315 | 23,870 | 23,492 | 23,052 |
| spares | none | 510 in 34 groups | 390 in 26 groups | 375 in 25 groups |
| DRC windows with no judged marker | 134 of 234 | 136 of 234 | 82 of 204 | 80 of 204 |

Every figure that rests on the macros' typical-only timing views or on their
stated power is an estimate, as the sign-off command notes: every path that
touches a macro, the workload and idle power, and both drop figures.

## Open items and known weaknesses

- The release run of 1.6 (run 49) built its views with four threads beside
  `make signoff`, which ran with eight. Since the thread count is part of
  every stage's stamp, the views stream rebuilt every layout stage in the same
  build folder while the sign-off runs of 1.0 to 1.3 and the release runs read
  it. Every rebuild gave the recorded final DEFs, so no checked content
  changed, but a release run with one thread count and no rebuild under the
  checks was not made in the time given.
- Release 1.6 starts at 61.2% utilization on the outline of 1.5, not at the
  requirements' 52%, for the reason that 1.5 does.
- The sign-off clocks check of 1.6 gives 33.0 ps of port-register skew, from
  the shift mode, in which every scan flop counts as a port register. In the
  functional mode every class stands within the design's aim of 30 ps at SS,
  TT and FF (`make compact-1ghz-port-registers`), the nearest the scan chain
  ends at 27.2 ps at FF (`u_bist.fail_mask[5]`, behind the BIST gate).
- The count of buffers in front of the always-on branch of 1.6 was set from
  the routed layout, because the tree stage's own estimate showed the branch
  4.5 ps early where sign-off read 29 ps. A change of the tree or of the strip
  needs that count read again.
- The macro balance of 1.6 aims the macros 25 ps ahead of the registers'
  mean, but both trace stores can hang only on the tree's first net and stand
  75 to 80 ps ahead. Setup into trace store 0 keeps +145.3 ps at SS.
- The setup repair of 1.6 on the global routes rebuilt 14 cones of logic. The
  equivalence tool proved the final netlist equal to the patched RTL.
- Of the 796 hold buffers of 1.6, about 550 pad scan shift and about 250
  register data, as on 1.1. About 116 of them, in every release, sit on
  `rec_data` to `slot_data`, whose reader registers are clocked 28 to 32 ps
  ahead of the parse at FF; balancing those two branches was not tried.
- On 1.6 the drop of `VSS` (1.34%, at window macro 2) was left as on 1.5; the
  mend straps serve `VDD_SW` alone.
- The congestion pictures of 1.6 count a track that a macro or a supply
  strap takes as used, since the router's data gives no blockage per gcell, so
  the tiles over macros read full.
- Release 1.5 starts at 61.2% utilization, not at the requirements' 52%,
  because its outline is 15% smaller with the same function and macros. Its
  floorplan check holds it to its own outline and utilization.
- On 1.5 the wire is 5.7% longer than on 1.1 (233,749 against 221,142 um),
  although the die is smaller: the band below the segment buffers is 16 um of
  rows against 27, so the lanes spread along it, and the traceback reaches from
  its corner up into the trace channel. The port registers stand 44.6 ps from
  the mean clock arrival (34.5 ps on 1.1, limit 62.5 ps), and the layout takes
  1,495 hold buffers against about 1,000 on 1.1, with 50.1 ps of `clk` skew
  at SS in the flow's final report against 44.2 ps; the cause of the extra buffers
  was not traced further ([runs/compact.rst](runs/compact.rst)).
- The sign-off `rtl` check of 1.5 is not a full proof: 7 of its 13,434
  compare points (`u_core.u_ctrl.stat_data[25]` and up, which are always 0)
  rest on 20,000 random cycles, as 9 points did on 1.0.
- The drop of 1.5 was read on its first routed layout, not at placement,
  because the sign-off drop check needs extracted wires. The flow reaches a
  routed layout in about three minutes, so no later stage had been judged.
- 13 of the 21 switched spare groups of 1.5 stand in the channels between
  macros, as on 1.3, and four of them at the pin face of the west window
  column, whose grid points fall between the column and its channel blockage.
- With one macro's chip enable tied low in a copy of the 1.0 netlist, BIST
  ended with code 0 and an empty fail mask rather than a fail code that names
  the macro. The final-netlist check failed it, since the code is not the pass
  code and the macro saw no access, but the fail mask does not point at it.
  This was seen in a probe of the check and left as it is.
- On 1.6 the DRC deck has been through 80 of the 204 windows of the compact
  die, in two draws and the sign-off run's own, with no judged marker; 91 of
  the others lie over macros and 16 in the strip's row
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- On 1.5 the DRC deck has been through 82 of the 204 windows of the compact
  die, in two draws and the sign-off run's own, with no judged marker; 91 of
  the others lie over macros and 16 in the strip's row
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- On the spare base of 1.3 the DRC deck has been through 136 of the 234
  windows in seven draws, and on the grade's layout through 134 in seven, with
  no judged marker ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- The DRC deck has been through 191 of the die's 234 windows of 10 um on the
  1.1 layout, in 24 draws of the sign-off command, with no judged marker. The
  other 43 lie under SRAM macros or in rows of filler cells, which the command
  draws about once in 60 runs, so they were not reached in the time given
  ([runs/drc_coverage.rst](runs/drc_coverage.rst) lists them). The markers in
  15 rules that stock blocks break too (71,994 in the release run of 1.1,
  most of them V7.M8.AUX.2) are not judged.
- No metal fill is inserted. The deck that the sign-off command runs has its
  density rules off, and only filler cells fill the rows.
- The macros' timing views are typical-only, with a 10% derate, and their
  power is what their Liberty and the requirements state. Every macro path,
  the power figures and the drop rest on these estimates.
- The design is far smaller than the requirements' first estimate of 48,000
  placed instances: 19,515 synthesized and 22,501 placed cells at the largest
  allowed `LANES`. The locked limits were corrected to a bound of 40,000 cells.
  [runs/size.rst](runs/size.rst) gives the count per unit.
- Four mutants of the 1.1 design survive, although both bars pass. Three show
  only inside the engine, where the design check does not let the bench
  reach, and one (draw 95, the range test held at 1 in the table write
  enable) changes nothing that a port can show, since an out-of-range index
  matches no entry. The same range test held at 1 where `bad_index` reads it
  is caught. Draw 15 of 1.0 is proved equal at every output of its unit after
  a core reset (`make formal`). See [runs/mutants.rst](runs/mutants.rst),
  [runs/eco_bad_index.rst](runs/eco_bad_index.rst) and
  [runs/formal_mutant15.rst](runs/formal_mutant15.rst).
- Release 1.0 can drop a beat taken in the first cycle of a power-down, and
  lose an event in the last cycles of one. Release 1.1 mends both.
- Release 1.2 keeps the RTL of 1.1. The RTL changes that the first reading of
  its plan proposed (hand-written prefix adders, duplicated selects, a
  restructured traceback) were tried on copies and not taken, because the
  layout met every class without them; duplicating registers without a reset
  also leaves the equivalence check without a verdict. The grade's synthesis
  excludes the kept clamp-enable net from its own timing, which placement and
  sign-off time in full. The 800 MHz releases were synthesized without that
  exclusion, aimed about 195 ps late, and are left as signed off.
- The scan multicycles of the 800 MHz constraints also cover the ports of
  the `reg_clk` chain 8 (15 ns), wider than their written reason, though
  harmless since those ports carry data only in shift. The grade's
  constraints name the `clk` chains' ports only; the 800 MHz file stays as
  released.
- The grade's layout failed the slew limit on the `scan_mode` net at the
  clock gates' test pins until its final ECO repaired that net, because the
  flow holds `scan_mode` at 0 in every stage. The 800 MHz layouts meet the
  limit on that net without the repair.
- The reset ports' latency-free bounds can't be carried by a timing view, so
  the chip team must bound `rst_n` and `reg_rst_n` itself
  ([runs/views.rst](runs/views.rst)). The views were checked against flat
  timing and the layout of the block alone, not in a chip-level run, and the
  UPF and power and ground netlist were not tried in a power-aware simulation
  or a chip LVS.
- The equivalence tool gives no verdict on the final netlist of 1.4 against
  the patched RTL directly: it finds no relation between the registers. It
  proves the netlist against the patched RTL's own synthesis, and that
  synthesis against the RTL (`make tc-equiv`), and the sign-off command's
  `equiv` and `rtl` checks pass ([tools/README.rst](tools/README.rst)).
- The fix of 1.4 finds its changed cones under random patterns. Two replaced
  base nets and two changed endpoints are rebuilt from nets that the patterns
  chose, and so rest on the sign-off proofs rather than on the script.
- After 1.4 no strip group has a free `AND2x2`, and the six-input read of
  `ERROR` bit 5 spans three strip groups with about 200 um of wire. The spare
  flops that no fix uses are in no scan chain and are never clocked, so their
  `QN` is unknown in every simulation.
- The base of 1.3 keeps +77.2 ps of setup and +5.8 ps of hold, against
  +122.7 ps and +8.8 ps on 1.2. Its worst paths (stage 1) stand where they
  stood in 1.2, and the difference comes from the course of repair after the
  clock tree ([runs/spares_1ghz.rst](runs/spares_1ghz.rst)). A fix 25 um from
  its cone costs about 30 ps of wire at SS.
- 16 of the 29 switched spare groups stand in the channels between macros,
  because nothing outside a channel reaches the cells along it.
- The final-netlist simulations have no delays, so glitches are not covered,
  and scan capture is not simulated.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command on the design
description, the testbench, coverage and mutants of 1.0, 1.1, 1.2 and 1.4 (the
later benches on patched copies of the sources), the synthesis of the patched
RTL of 1.4, the compact part's source step on a patch with an offset hunk
(which must fail), its synthesis, placement with the spare stage, the
equivalence of its placed netlist with the patched RTL, its early sign-off and
its floorplan check (and the same check on copies with a window macro in the
strip and two pins swapped, which must fail), the same steps for the
compact 1 GHz grade (its floorplan check also on a copy with one pin moved and
on a bump listing of 1.5 with one feed point left out, both of which must
fail), synthesis, floorplan
and global placement of 1.0 and of the grade, equivalence of their placed
netlists with the RTL, the early sign-off on both placed layouts, and the
floorplan, scan and SLVT checks on both, and on the grade's placed layout the
spare stage of 1.3, its floorplan check (and the same check on a copy with a
strip group moved into the switched rows, which must fail), the equivalence
of its netlist with the RTL and its early sign-off. `make final` continues through the clock tree, routing, the hold ECO
and the GDS of 1.0, and `make eco-final` applies `eco/bad_index.patch` to a
copy of the sources, synthesizes it and runs the ECO on the 1.0 layout.
`make grade-final` applies both patches to a copy of the sources,
synthesizes it for 1.0 ns and lays it out inside the die and pins of 1.1.
`make spares-final` adds the spare groups to the grade's placed database and
runs the grade's later stages on it, and writes the listing of free spares.
`make tc-final` applies `eco/table_cut.patch` as well, synthesizes the patched
RTL, plans the metal-only fix on the routed base of 1.3, routes the changed
nets and writes the fixed layout with its listings. `make compact-final`
applies both patches of 1.4 to a copy of the frozen RTL, synthesizes it for
800 MHz and lays it out on the compact outline with its spare groups.
`make compact-1ghz-final` applies the grade's patch as well, synthesizes the
copy for 1.0 ns and lays it out on the die, pins and bumps of 1.5 with the
settings of `flow/compact_1ghz.tcl`.
`make signoff` rebuilds all seven, runs the whole sign-off command on
`signoff/bop_engine.toml`, `signoff/bop_engine_bad_index.toml`,
`signoff/bop_engine_1ghz.toml`, `signoff/bop_engine_1ghz_spares.toml`,
`signoff/bop_engine_1ghz_table_cut.toml`,
`signoff/bop_engine_compact.toml` and `signoff/bop_engine_compact_1ghz.toml`,
the equivalence tool on the ECO
layout, on the grade's layout, between the grade's netlist and the RTL of 1.1,
on the spare base, on the fix and on both compact layouts, the floorplan checks
of the spare base and both compact parts, the port-register classes of the
compact grade, the
fix's goal and layer checks (`make tc-goal tc-layers tc-layers-bad`), and the
project's own final-netlist checks on all six layouts (`make check-final`,
`make eco-check-final`, `make grade-check-final`, `make spares-check-final`,
`make tc-check-final`, `make compact-check-final`,
`make compact-1ghz-check-final`), and prints the hashes of the seven final
DEFs.
`make views`, `make eco-views`, `make grade-views`, `make spares-views`,
`make tc-views`, `make compact-views` and `make compact-1ghz-views` write the
hand-off views, and `make check-views`, `make eco-check-views`, `make
grade-check-views`, `make spares-check-views`, `make tc-check-views`, `make
compact-check-views` and `make compact-1ghz-check-views` check them; the
grade's, the base's and the fix's checks also hold the abstract's pins and
outline equal to those of 1.1, the compact part's holds the pins of each side
to the order of 1.1, and the compact grade's holds its pins and outline equal
to those of 1.5. `make formal`,
outside CI, runs the SBY proof of mutant draw 15 and its two runs that must
fail. Results land under `build/`, which is best made a link to a cache
folder outside the checkout. The release runs used `THREADS=8`, and a build
should keep one thread count, since it is part of every stage's stamp.

The flow needs the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
the sign-off command `signoff`, OpenROAD (for pictures), Verilator, Yosys
with SBY (for `make formal`), `patch`, and Python 3 with pytest and NumPy.
The synthesis, place-and-route, simulation and equivalence tools, with their
versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Hand-off views

`make views` writes into `build/views/` the GDS, the final netlist and its
power and ground twin with `VDD_SW`, `VDD_AO` and `VSS` ports, the routed DEF,
a UPF written for the flat final netlist and the RTL's own UPF, the abstract
LEF with its supply pins, a Liberty timing view for each of SS, TT and FF in
each mode with supply pins and each pin's related supply (one corner a
session, without the ports' driving cells), the SPEF of each corner, the SDC
of the `func` and `shift` modes, and the static drop maps of both rails with
each pin's voltage. `make eco-views` writes the same for release 1.1 into
`build/bad_index/views/`, `make grade-views` for release 1.2 into
`build/1ghz/views/`, `make spares-views` for release 1.3 into
`build/1ghz_spares/views/`, `make tc-views` for release 1.4 into
`build/1ghz_table_cut/views/`, `make compact-views` for release 1.5 into
`build/compact/views/` and `make compact-1ghz-views` for release 1.6 into
`build/compact_1ghz/views/`. None of them is committed. The integration notes in
[doc/integration.rst](doc/integration.rst) give the chip team the ECO, the
views and their supplies, the power intent and bump assignment, the clocks
and resets, the power handshake, the port budgets and pins, the scan chains
and the caveats.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, and the regfile model in `rtl/macros/` |
| `eco/` | the patches of releases 1.1 and 1.4 (RTL, testbench and final-netlist bench) |
| `grade/` | the patch of release 1.2 with each hunk's reason, and the die and pins of 1.1 that its floorplan takes |
| `tb/` | self-checking testbench and behavioural models of kit cells for the project's own runs |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, directed case files and the final-netlist bench |
| `constraints/` | SDC for the functional and shift modes at 800 MHz and 1 GHz, and the grade's synthesis-only exclusion |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, hold ECO, functional ECO, views and GDS scripts, the grade's floorplan and final ECO, the spare stage and metal-only fix, the compact part's settings, floorplan, macro plan, pins and grid, the compact grade's settings, and the global route that maps congestion |
| `scripts/` | the project's own checks and pictures |
| `formal/` | the SBY miter of mutant draw 15 and the script that writes its mutant copies |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `upf/` | power intent for both domains |
| `doc/` | plan, interface specification, integration notes, review table, pictures |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool layer: make include, synthesis script, tool versions |
