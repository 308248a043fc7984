Release history of bop_engine
=============================

``bop_engine`` has eight signed-off releases, all built from the RTL that is frozen from
commit ``fe983d5``. The 1.1 change is the patch ``eco/bad_index.patch``, the 1.4 change is
``eco/table_cut.patch``, and the grade's patch ``grade/bop_engine_1ghz.patch`` changes only the
design description (the clock period and the constraints). ``make`` applies them to copies of
the sources. Run numbers refer to the run table (`Runs <../runs/README.rst>`__), and each
release run is recorded in `Releases <../runs/release.rst>`__.

We list the releases oldest first. Each section says what the release is, how its release
run went, and the figure of every target on its layout.

Every figure that rests on the macros' typical-only timing views or on their stated power is
an estimate, as the sign-off command notes: every path that touches a macro, the workload and
idle power, and both drop figures.

Targets and their checks
------------------------

The limits below are the specification's, with the grade's and the compact outline's where
they differ. The last column names the check that gives the figure.

============================================  ====================================  ============================================
target                                        limit                                 check
============================================  ====================================  ============================================
core clock, setup at SS                       1.25 ns (1.0 ns for 1.2 to 1.4 and    sign-off slack check
                                              1.6), 38 ps uncertainty, 5% OCV
hold at SS, TT and FF                         10 ps uncertainty                     sign-off slack check
register clock and shift mode                 5 ns and 10 ns                        sign-off slack check
port budgets                                  500 ps in, 560 ps out (400 and 448    sign-off slack check
                                              ps for 1.2 to 1.4 and 1.6), 2.5 ns
                                              register port
throughput                                    540 cycles per segment                bench ``+test=workload``
table load stall                              derived in the plan                   bench ``+test=workload``
port registers from the mean clock arrival    5% of the period (62.5 ps, 50 ps for  sign-off clocks check, ``make
                                              1.2 to 1.4 and 1.6)                   compact-1ghz-port-registers``
clock-pin slew at TT                          60 ps                                 sign-off clocks check
cells                                         at most 40,000                        sign-off size and placement checks
outline                                       1.4:1, wider east-west; 1.2 to 1.4    floorplan check, sign-off frozen check
                                              on the die and pins of 1.1, 1.5 with
                                              the pin order of 1.1
die area                                      at most 22,500 um² (19,000 um² for    sign-off goals check
                                              1.5 and 1.6)
starting utilization                          52% (1.5 and 1.6 depart from it by    floorplan check, sign-off placement
                                              design)
always-on strip                               at most 12% of the core               floorplan check
signal layers                                 M1 to M7                              sign-off routing check
SLVT share                                    at most 25% of instances              ``make check-vt``
static drop at the workload's power           2.4% per rail                         sign-off drop check
idle standard-cell power                      at most 15% of full load              ``make check-power``
DRC                                           no error beyond a stock block's       sign-off DRC check, `DRC coverage
                                                                                    <../runs/drc_coverage.rst>`__
LVS                                           every pin on its net                  sign-off LVS check
coverage                                      90% of lines and branches             sign-off coverage check
mutants caught                                85% of 30, 70% of 20 in control       sign-off mutants check
equivalence                                   final netlist equal to the RTL        sign-off equiv and rtl checks, ``make
                                                                                    grade-equiv-release``, ``make
                                                                                    spares-equiv-final``, ``make tc-equiv``,
                                                                                    ``make compact-equiv-final``, ``make
                                                                                    compact-1ghz-equiv-final``
scan, reset, rail off, restore, clamps, BIST  the requirements' acceptance          ``make check-final``, ``make
                                                                                    eco-check-final``, ``make
                                                                                    grade-check-final``, ``make
                                                                                    spares-check-final``, ``make
                                                                                    tc-check-final``, ``make
                                                                                    compact-check-final``, ``make
                                                                                    compact-1ghz-check-final``
ECO limits                                    no start cell moved; 1.4 in metal     sign-off frozen and goals checks, ``make
                                              alone                                 tc-goal tc-layers``
hand-off views                                Liberty and abstract match the        ``make check-views``, ``make
                                              layout                                eco-check-views``, ``make
                                                                                    grade-check-views``, ``make
                                                                                    spares-check-views``, ``make
                                                                                    tc-check-views``, ``make
                                                                                    compact-check-views``, ``make
                                                                                    compact-1ghz-check-views``
spare cells                                   every placed cell within 25 um of a   stage log, ``make spares-check``, ``make
                                              group of its own domain               compact-check``, ``make
                                                                                    compact-1ghz-check``, ``spares.txt``, the
                                                                                    fix's ``plan.txt``
============================================  ====================================  ============================================

Release 1.0
-----------

Release 1.0 runs the core clock at 800 MHz, with a 200 MHz register clock, 12 SRAM macros at
``LANES`` = 5 and the core on the switched rail behind always-on clamps, on a die of
175.34 x 126.90 um. It is commit ``9511035`` (run 22).

.. image:: images/bop_engine_units.png
   :alt: Placed cells of release 1.0, coloured by unit

Records enter on the west edge and are written into the segment buffers (blue, north-west).
The pricing lanes (orange) and their price tables (yellow) fill the band below them. The
cost-window macros (green) stand in two columns around the recurrence (red), with the literal
price macro (yellow) on top of the east column. The trace stores (purple) hold the east edge,
and the traceback (pink) sits above the east end of the always-on strip (dark grey, south
edge, outlined), next to the sequence pins. Control and BIST are light blue, and clock, hold
and port buffers grey. The layout as drawn is `bop_engine_layout.png
<images/bop_engine_layout.png>`__, and the static drop maps of both rails are `ir_vdd_sw.png
<images/ir_vdd_sw.png>`__ and `ir_vdd_ao.png <images/ir_vdd_ao.png>`__.

============================================  ========================================================================
figure                                        release 1.0 (run 22, ``9511035``)
============================================  ========================================================================
core clock, setup at SS                       +83.8 ps, TNS 0
hold at SS, TT and FF                         +8.6 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516 (``segment_cycles``)
table load stall                              818 cycles
port registers from the mean clock arrival    34.7 ps
clock-pin slew at TT                          25.3 ps
cells                                         19,515 synthesized, 22,501 placed
outline                                       core 173.18 x 124.74 um (1.388), die 175.34 x 126.90 um
die area                                      22,250 um²
starting utilization                          52.5% at the floorplan, 55.1% routed
always-on strip                               10.2% of the core rows
signal layers                                 M2 to M7, no router marker
SLVT share                                    1.94% (436 of 22,513)
static drop at the workload's power           1.20% ``VDD_SW``, 0.28% ``VDD_AO``
idle standard-cell power                      5.1% (0.383 of 7.457 mW)
DRC                                           0 judged markers, about 83 of 234 windows
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 90.0%
equivalence                                   passes
scan, reset, rail off, restore, clamps, BIST  all pass
hand-off views                                1,818 port lines of both modes within 5 ps (largest 3.2 ps); abstract
                                              pins, outline and obstructions match
============================================  ========================================================================

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: ``ERROR`` bit 4, ``bad_index``, set when
the engine takes a price-table beat whose index is out of range. The change was made on the
routed 1.0 layout. It added 66 cells, removed 37, moved none and routed 248 nets again, and
the pins, outline, placement and clock tree of 1.0 are unchanged. The cells that the ECO added
are drawn over the unit picture of 1.0 in `bop_engine_eco.png <images/bop_engine_eco.png>`__.

Release 1.1 is commit ``8d46254`` (run 26). Its release run rebuilt 1.0 as well.

============================================  ========================================================================
figure                                        release 1.1 (run 26, ``8d46254``)
============================================  ========================================================================
core clock, setup at SS                       +66.7 ps, TNS 0
hold at SS, TT and FF                         +7.8 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    34.5 ps
clock-pin slew at TT                          25.3 ps
cells                                         19,438 synthesized, 22,530 placed
outline                                       as 1.0
die area                                      22,250 um²
starting utilization                          55.1% routed
always-on strip                               as 1.0
signal layers                                 M2 to M7, no router marker
SLVT share                                    1.93% (436 of 22,542)
static drop at the workload's power           1.20% ``VDD_SW``, 0.28% ``VDD_AO``
idle standard-cell power                      5.2% (0.385 of 7.465 mW)
DRC                                           0 judged markers, 191 of 234 windows in 24 draws
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes
scan, reset, rail off, restore, clamps, BIST  all pass, ``ERROR.bad_index`` kept with the rail off
ECO limits                                    66 cells added (goal 80), 0 moved (goal 0), 248 nets rerouted (goal 400)
hand-off views                                1,818 port lines within 5 ps (largest 3.2 ps); abstract matches; UPF for
                                              the flat netlist, power and ground netlist, Liberty supply pins and
                                              abstract supply pins match the layout, for both releases in run 26
============================================  ========================================================================

Release 1.2
-----------

Release 1.2 is the 1 GHz grade of release 1.1, with the same function on the same die and
pins, so that it drops into the chip floorplan in place of the 800 MHz part. It is release 1.1
built again for a 1.0 ns core clock. Its RTL is that of 1.1, and its synthesized netlist is
proved equal to the RTL of 1.1. The first synthesis of the grade showed that synthesis had
aimed both grades at a period about 180 ps longer than their clock, because its layout estimate
timed the kept clamp-enable net at about one period. A synthesis-only exclusion of that net was
the fix, and no RTL change was needed (`The 1 GHz grade <../runs/grade_1ghz.rst>`__). Its
layout keeps the die, pins, pin order, strip and bumps of 1.1, with its own cells, clock tree
and routing. The plan's section 1 GHz grade gives the targets and the budget of each path
class, and the integration notes say what the chip team sees differently.

The grade keeps the macro places and the strip, and its placed cells are drawn the same way
as those of 1.0 in `bop_engine_1ghz_units.png <images/bop_engine_1ghz_units.png>`__.

Release 1.2 is commit ``65e49f2`` (run 32). A ``make signoff`` from a clean checkout with an
empty build folder, which rebuilt 1.0 and 1.1 byte for byte and then the grade, gave
``SIGNOFF PASS`` on all three sign-off configurations, proved the grade equal to the RTL of 1.1
and passed the project's own final-netlist checks on all three layouts. It was followed by the
hand-off views of all three, their checks, and the sign-off command's release runs on all
three. Nothing was on the pending list. The commits after ``65e49f2`` changed only documents
and run records.

============================================  ========================================================================
figure                                        release 1.2 (run 32, ``65e49f2``)
============================================  ========================================================================
core clock, setup at SS                       +122.7 ps, TNS 0
hold at SS, TT and FF                         +8.8 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    22.5 ps
clock-pin slew at TT                          26.1 ps
cells                                         19,999 synthesized, 23,315 placed
outline                                       as 1.0; ports, pins, pin order and outline equal to 1.1
die area                                      22,250 um²
starting utilization                          52.1% at the floorplan, 55.5% routed
always-on strip                               as 1.0
signal layers                                 M2 to M7, no router marker
SLVT share                                    4.42% (1,030 of 23,327)
static drop at the workload's power           1.49% ``VDD_SW``, 0.35% ``VDD_AO``
idle standard-cell power                      5.1% (0.484 of 9.519 mW)
DRC                                           0 judged markers, 134 of 234 windows in 7 draws
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes, and the grade's netlist equal to the RTL of 1.1
scan, reset, rail off, restore, clamps, BIST  all pass, at a 1.0 ns clock
hand-off views                                1,818 port lines within 5 ps (largest 3.2 ps); UPF, power and ground
                                              netlist, Liberty and abstract supply pins match the layout; abstract
                                              outline and 303 signal pins equal to those of 1.1
============================================  ========================================================================

Release 1.3
-----------

Release 1.3 is release 1.2 with 34 groups of spare cells in its layout, the tapeout base of
the grade on which later logic fixes can be made in metal alone. A stage of its own after the
grade's placement adds 34 groups of 15 tied spares (29 switched inside ``u_core``, 5 in the
strip outside it, 510 cells with 68 flops) until every placed cell lies within 25 um of a group
of its own domain, and the grade's clock-tree, routing and ECO scripts then run unchanged. Its
synthesized netlist, constraints, die, pins and pin order are those of 1.2, and releases 1.0
to 1.2 rebuild as they were. The plan's section Spare cells gives the group, the coverage
rule, the costs and the rules of a metal-only fix, and `The spare-cell base of the 1 GHz grade
<../runs/spares_1ghz.rst>`__ gives the runs. The base keeps +77.2 ps of setup against
+122.7 ps on 1.2, which that record traces to the course of repair after the clock tree and not
to the sites of the groups.

The spare groups are drawn over the faded units of the grade in `bop_engine_1ghz_spares.png
<images/bop_engine_1ghz_spares.png>`__ (red in the switched region, green in the strip).

Release 1.3 is commit ``57b3646`` (run 36). A ``make signoff`` from a clean checkout beside the
lock folder with an empty build folder rebuilt 1.0, 1.1 and 1.2 byte for byte and the base as
in run 35, gave ``SIGNOFF PASS`` with the lock compared on all four sign-off configurations,
and was followed by the views of all four, their checks, and the sign-off command's release
runs on all four. The figures below are those of run 36, which equal run 35's.

============================================  ========================================================================
figure                                        release 1.3 (run 36, ``57b3646``)
============================================  ========================================================================
core clock, setup at SS                       +77.2 ps, TNS 0
hold at SS, TT and FF                         +5.8 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    26.3 ps
clock-pin slew at TT                          26.4 ps
cells                                         19,999 synthesized, 23,870 placed (510 spares)
outline                                       as 1.0; ports, pins, pin order and outline equal to 1.2
die area                                      22,250 um²
starting utilization                          the grade's placement, 55.7% routed
always-on strip                               as 1.0
signal layers                                 M2 to M7, no router marker
SLVT share                                    1.58% (378 of 23,882)
static drop at the workload's power           1.49% ``VDD_SW``, 0.25% ``VDD_AO``
idle standard-cell power                      4.9% (0.465 of 9.462 mW)
DRC                                           0 judged markers, 136 of 234 windows in 7 draws
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes, placed and final netlists equal to the grade's RTL
scan, reset, rail off, restore, clamps, BIST  all pass, at a 1.0 ns clock
hand-off views                                1,818 port lines within 5 ps (largest 3.4 ps); UPF, power and ground
                                              netlist, Liberty and abstract supply pins match the layout; abstract
                                              outline and 303 signal pins equal to those of 1.1
spare cells                                   34 groups (29 switched, 5 strip), 510 cells with 68 flops, all free;
                                              worst reach 24.70 um switched, 23.60 um strip; 0.070 uW at TT of leakage
============================================  ========================================================================

Release 1.4
-----------

Release 1.4 is the first metal-only fix on the base of 1.3: ``ERROR`` bit 5, ``table_cut``,
set when a table beat closes a segment that holds records, and the revision 0x02 in ``ID``. It
was made on the routed base of 1.3 with 27 of its spares, every cell in its place and only
wiring changed. The change is the patch ``eco/table_cut.patch`` on a copy of the grade's
sources, and the fix is a script on the routed database of 1.3 (``flow/spare_fix.py`` and the
layout scripts that it feeds). It compares the patched RTL's own synthesis with the base's
netlist, maps each changed cone onto free spares of its own domain, nearest first, clocks each
used flop from a leaf of its register's own branch, stitches it into a chain of its domain and
clock, and routes only the 75 changed nets on M2 to M5 with every other net held. It uses 27 of
the 510 spares (3 flops, 24 gates), adds, removes, moves and resizes no cell, and keeps the
clock tree's cells, the pins and the outline. The pin of ``reg_wdata[5]``, which the clear of
bit 5 needs and no earlier release read, lies on M7, so one via stack there changes V5 to M7.
The masks of M8, M9 and V7 up are those of 1.3. The plan's section Metal-only fix of release
1.4 gives the cones, the spares, the leaves, the chains and the new paths' timing, and `The
table_cut fix on the spare base <../runs/table_cut_1ghz.rst>`__ gives the runs.

The spares that the fix uses (blue squares) and its 75 changed nets (blue lines, each from its
first pin to the others) are drawn over the spare picture of 1.3 in
`bop_engine_1ghz_table_cut.png <images/bop_engine_1ghz_table_cut.png>`__.

Release 1.4 is commit ``9fe4ed9`` (run 39). A ``make signoff`` from a clean checkout beside the
lock folder with an empty build folder rebuilt 1.0 to 1.3 byte for byte and the fix as in run
38, gave ``SIGNOFF PASS`` with the lock compared on all five sign-off configurations, passed the
fix's goal, layer and equivalence checks and the final-netlist checks of all five layouts, and
was followed by the views of all five, their checks, and the sign-off command's release runs on
all five. The figures below are those of run 39, which equal run 38's. The commits after
``9fe4ed9`` changed only documents and run records.

============================================  ========================================================================
figure                                        release 1.4 (run 39, ``9fe4ed9``)
============================================  ========================================================================
core clock, setup at SS                       +77.0 ps, TNS 0
hold at SS, TT and FF                         +5.8 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    25.7 ps
clock-pin slew at TT                          28.6 ps
cells                                         19,908 synthesized from the patched RTL for the proofs; the base's
                                              23,870 placed cells, 27 spares used
outline                                       as 1.0; every cell, port, pin, pin order and the outline equal to 1.3
die area                                      22,250 um²
starting utilization                          the base's, 55.7% routed
always-on strip                               as 1.0
signal layers                                 M2 to M7, no router marker; the fix routes on M2 to M5, and on V5 to M7
                                              only at the pin of ``reg_wdata[5]``
SLVT share                                    1.58% (378 of 23,882)
static drop at the workload's power           1.49% ``VDD_SW``, 0.25% ``VDD_AO``
idle standard-cell power                      5.0% (0.469 of 9.467 mW)
DRC                                           0 judged markers, 97 of 234 windows in 3 draws, 41 of the 73 windows
                                              that the fix changes
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes; the final netlist equal to the patched RTL's synthesis, and that
                                              synthesis to the RTL
scan, reset, rail off, restore, clamps, BIST  all pass, at a 1.0 ns clock, ``ERROR.table_cut`` kept with the rail off
ECO limits                                    0 cells added, removed, moved or resized; 75 nets rerouted (goal 75, the
                                              fix's listing)
hand-off views                                1,818 port lines within 5 ps (largest 3.4 ps); UPF, power and ground
                                              netlist, Liberty and abstract supply pins match the layout; abstract
                                              outline and 303 signal pins equal to those of 1.1
spare cells                                   27 used (3 flops, 24 gates), 483 free; no strip AND2 left
============================================  ========================================================================

Release 1.5
-----------

Release 1.5 is the function of 1.4 (``bad_index``, ``table_cut``, ``ID`` revision 0x02) at
800 MHz laid out again on a compact outline of 163.08 x 116.10 um (18,934 um², 15% under the
22,250 um² of 1.0 to 1.4), with spare groups of its own, as a tapeout base of its own for a
chip that wants the engine smaller. Make applies ``eco/bad_index.patch`` and then
``eco/table_cut.patch`` to a copy of the frozen RTL with no fuzz, synthesizes it with the
800 MHz constraints and lays it out anew on a die of 163.08 x 116.10 um, with the macros, data
flow and strip of 1.0, the pins of 1.1 on the same sides and in the same order, 3 x 3 bumps,
and 26 spare groups by the rule of 1.3.

**Release 1.5 does not keep the requirements' 52% starting utilization.** The 52% fixes the
outline of the part as specified. The twelve macros alone take 8,544 um², so no die of this
size with the same function and macros can start at 52%. Release 1.5 starts at 61.2% by design
(61.7% with the tap cells) and is held to that and its own outline by its floorplan check.
Every other target of the requirements holds for it. The plan's section Compact outline of
release 1.5 gives the outline, the stacks, the channel widths, the pins, the bumps and the
spares, the review table gives C1 to C6 and V1 to V9, and `The compact outline of release 1.5
<../runs/compact.rst>`__ gives the runs.

.. image:: images/bop_engine_compact_units.png
   :alt: Placed cells of release 1.5, coloured by unit

Release 1.5 keeps the data flow of 1.0 on its smaller die: the channels are narrower, the band
below the segment buffers is lower, and the traceback reaches from the corner below the trace
stores up into their channel. Its spare groups are drawn in `bop_engine_compact_spares.png
<images/bop_engine_compact_spares.png>`__.

Release 1.5 is commit ``49320c5`` (run 43). From a clean checkout beside the lock folder with
an empty build folder, ``make signoff`` rebuilt 1.0 to 1.4 byte for byte and the compact layout
as in run 42, and gave ``SIGNOFF PASS`` on 1.0 to 1.2 with their checks. It stopped in the
sign-off run of 1.3 when the machine's disk filled. Its remaining steps (the sign-off command,
the equivalence, floorplan, goal and layer checks and the final-netlist checks of 1.3, 1.4 and
1.5) then ran by their own targets in the same checkout, and passed. The views of all six,
their checks, and the sign-off command's release runs on all six passed. The figures below are
those of run 43, which equal run 42's. The commits after ``49320c5`` changed only documents,
run records, the pictures and the target that draws them.

============================================  ========================================================================
figure                                        release 1.5 (run 43, ``49320c5``)
============================================  ========================================================================
core clock, setup at SS                       +126.6 ps, TNS 0
hold at SS, TT and FF                         +7.7 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    44.6 ps
clock-pin slew at TT                          27.1 ps
cells                                         19,563 synthesized, 23,492 placed (390 spares)
outline                                       core 160.92 x 113.94 um (1.412), die 163.08 x 116.10 um; the pins of 1.1
                                              on the same sides in the same order
die area                                      18,934 um² (goal 19,000)
starting utilization                          **61.2% by design, not 52%** (61.7% with the taps) at the floorplan,
                                              65.5% routed
always-on strip                               11.1% of the core rows
signal layers                                 M2 to M7, no router marker
SLVT share                                    1.77% (417 of 23,503)
static drop at the workload's power           1.79% ``VDD_SW``, 0.28% ``VDD_AO``
idle standard-cell power                      5.2% (0.406 of 7.812 mW)
DRC                                           0 judged markers, 82 of 204 windows in 2 draws and run 42's own
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes, placed and final netlists equal to the patched RTL
scan, reset, rail off, restore, clamps, BIST  all pass, ``ERROR.bad_index`` and ``ERROR.table_cut`` kept with the rail
                                              off, BIST on each of the 12 macros by name
hand-off views                                1,818 port lines within 5 ps (largest 2.6 ps); UPF, power and ground
                                              netlist, Liberty and abstract supply pins match the layout; its own
                                              outline (163.08 x 116.10 um), with the 303 signal pins in the order of
                                              1.1 on each side
spare cells                                   26 groups (21 switched, 5 strip), 390 cells with 52 flops, all free;
                                              worst reach 24.84 um switched, 22.36 um strip
============================================  ========================================================================

Release 1.6
-----------

Release 1.6 is the 1 GHz grade of the compact part: the function of 1.5 for a 1.0 ns core
clock, on the die, pins, pin order, strip and bumps of 1.5, so that it drops into a chip
floorplan made for 1.5, with spare groups of its own. Make applies ``eco/bad_index.patch``,
the grade's patch and ``eco/table_cut.patch`` to a copy of the frozen RTL with no fuzz,
synthesizes it with the grade's constraints, and lays it out with the compact scripts on the
die, pins, pin order, strip and bumps of 1.5, which its floorplan and abstract checks hold
equal to 1.5's. Every difference from 1.5 in a shared or compact script is read from
``flow/compact_1ghz.tcl``, and without that file the scripts give the earlier releases' output.

The grade adds one ``VDD_SW`` strap in every 5.4 um pitch on M7 and M6 over the east part of
the die and the band above the strip, which holds the static drop at the grade's power to 1.74%
against 2.21% with the grid of 1.5. It puts one buffer in front of the always-on clock branch,
which sign-off read 29 ps early. It counts the wire of the macro clock feeds, whose omission
clocked the macros of 1.5 late and cost it about 700 hold buffers at their inputs, and it
repairs setup to 60 ps before the spares and hold buffers are fixed. It signs off at +122.8 ps
at SS and +5.2 ps at FF with 796 hold buffers and 25 spare groups. The plan's section Compact
1 GHz grade of release 1.6 gives the sizing and the budgets, the review table gives H1 to H6
and K1 to K4, and `The compact 1 GHz grade of release 1.6 <../runs/compact_1ghz.rst>`__ gives
the runs.

.. image:: images/bop_engine_compact_1ghz_units.png
   :alt: Placed cells of release 1.6, coloured by unit

Release 1.6 keeps the macro places and data flow of 1.5. Its spare groups are drawn in
`bop_engine_compact_1ghz_spares.png <images/bop_engine_compact_1ghz_spares.png>`__, the global
router's use of each gcell on its first placement in
`bop_engine_compact_1ghz_congestion_first.png
<images/bop_engine_compact_1ghz_congestion_first.png>`__ and on its released placement in
`bop_engine_compact_1ghz_congestion.png <images/bop_engine_compact_1ghz_congestion.png>`__,
and the static drop of both rails in `ir_compact_1ghz_vdd_sw.png
<images/ir_compact_1ghz_vdd_sw.png>`__ and `ir_compact_1ghz_vdd_ao.png
<images/ir_compact_1ghz_vdd_ao.png>`__.

Release 1.6 is commit ``f28299d`` (run 49). From a clean checkout beside the lock folder with
an empty build folder, ``make signoff`` rebuilt 1.0 to 1.5 byte for byte and the compact
grade's layout as in run 48, and gave ``SIGNOFF PASS`` on all seven sign-off configurations
with their equivalence, floorplan, goal, layer and port-register checks and 9 of 9
final-netlist checks on each layout. The views of all seven, their checks and the sign-off
command's release runs on all seven passed. The views ran beside it with four threads in place
of eight, which rebuilt every stage in the same build folder while the sign-off runs read it.
Every rebuild wrote the same final DEFs, but in that respect the run was not clean, and the
README lists it with the open items. The figures below are those of run 48, which run 49
reproduced, and the hand-off views are those of run 49. The commits after ``f28299d`` changed
only documents, run records and pictures.

============================================  ========================================================================
figure                                        release 1.6 (run 48, ``f28299d``)
============================================  ========================================================================
core clock, setup at SS                       +122.8 ps, TNS 0
hold at SS, TT and FF                         +5.2 ps (FF)
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    33.0 ps (shift mode); by class over SS, TT and FF in ``func``: clamp
                                              enable 17.3, ready and valid 24.9, candidates 4.1, sequences 2.8, scan
                                              chain ends 27.2 ps
clock-pin slew at TT                          26.5 ps
cells                                         19,908 synthesized, 23,052 placed (375 spares)
outline                                       the die, core, strip, pins, pin order and bumps of 1.5
die area                                      18,934 um² (goal 19,000)
starting utilization                          **61.2% by design, not 52%** (61.9% with the taps) at the floorplan,
                                              65.2% routed
always-on strip                               11.1% of the core rows
signal layers                                 M2 to M7, no router marker
SLVT share                                    2.56% (591 of 23,064)
static drop at the workload's power           1.74% ``VDD_SW``, 0.15% ``VDD_AO``
idle standard-cell power                      4.8% (0.454 of 9.411 mW)
DRC                                           0 judged markers, 80 of 204 windows in 2 draws and run 48's own
LVS                                           passes
coverage                                      98.6% and 97.5%
mutants caught                                90.0% and 95.0%
equivalence                                   passes, placed and final netlists equal to the patched RTL
scan, reset, rail off, restore, clamps, BIST  all pass, at a 1.0 ns clock, ``ERROR.bad_index`` and ``ERROR.table_cut``
                                              kept with the rail off, BIST on each of the 12 macros by name
hand-off views                                run 49: 1,818 port lines within 5 ps (largest 3.5 ps); UPF, power and
                                              ground netlist, Liberty and abstract supply pins match the layout;
                                              abstract outline and 303 signal pins equal to those of 1.5
spare cells                                   25 groups (20 switched, 5 strip), 375 cells with 50 flops, all free;
                                              worst reach 24.95 um switched, 22.36 um strip
============================================  ========================================================================

The table below sets the compact 1 GHz grade against the grade, its spare base and the compact
part. Port registers are the worst of each class over SS, TT and FF in the functional mode
(clamp enable, ready and valid, candidates, sequences, scan chain ends), from
``scripts/port_register_report.py`` on each layout's sign-off wires, and hold buffers are
counted in each final netlist by ``scripts/hold_trace.py``.

=================================  ==================  ==================  ==================  ==================
item                               1.2 (run 32)        1.3 (run 36)        1.5 (run 43)        1.6 (run 48)
=================================  ==================  ==================  ==================  ==================
core clock                         1.0 ns              1.0 ns              1.25 ns             1.0 ns
setup at SS, hold at FF            +122.7 ps, +8.8 ps  +77.2 ps, +5.8 ps   +126.6 ps, +7.7 ps  +122.8 ps, +5.2 ps
port registers by class            20.6, 15.4, 14.6,   21.8, 16.6, 23.6,   16.0, 44.7, 6.1,    17.3, 24.9, 4.1,
                                   9.4, 21.3 ps        9.9, 22.5 ps        4.5, 17.0 ps        2.8, 27.2 ps
clock-pin slew at TT               26.1 ps             26.4 ps             27.1 ps             26.5 ps
hold buffers                       1,223               1,282               1,471               796
routed wire                        228,839 um          227,092 um          233,749 um          227,695 um
workload power at TT               56.46 mW            56.40 mW            45.74 mW            56.35 mW
idle standard-cell share           5.1%                4.9%                5.2%                4.8%
drop ``VDD_SW``, ``VDD_AO``        1.49%, 0.35%        1.49%, 0.25%        1.79%, 0.28%        1.74%, 0.15%
SLVT share                         4.42%               1.58%               1.77%               2.56%
cells placed                       23,315              23,870              23,492              23,052
spares                             none                510 in 34 groups    390 in 26 groups    375 in 25 groups
DRC windows with no judged marker  134 of 234          136 of 234          82 of 204           80 of 204
=================================  ==================  ==================  ==================  ==================

Release 1.7
-----------

Release 1.7 is release 1.6 with its workload power recovered: the same function, clock, port
budgets, die, core rows, strip, pins and their order, bumps and grid (the mend straps of 1.6
included), drawing less power at the same workload, with spare groups of its own. Make applies
the three patches of 1.6 and then ``eco/low_power.patch`` to a copy of the frozen RTL with no
fuzz. The patch gives each window macro a read gate and a write gate, the code price tables a
gate of their own enabled by a table write and reset, and each traceback FIFO slot a gate
enabled by its load and reset, every gate held open by ``scan_mode``. It also casts one index of
the traceback to its one-bit width, which the sign-off RTL check read wider than synthesis did.
Every difference from 1.6 in a shared script is read from ``flow/low_power.tcl``: the scan
chains are ordered by clock-gate branch, the reader branch is delayed until it stands 10 ps
after the parse registers at FF, and a sizing step runs after routing. The plan's section Power
recovery of release 1.7 gives the breakdown of 1.6 and the levers with their sizes, the review
table gives W1 to W6 and X1 to X4, and `Power recovery of release 1.7
<../runs/low_power.rst>`__ gives the runs.

.. image:: images/bop_engine_low_power_units.png
   :alt: Placed cells of release 1.7, coloured by unit

Its spare groups are drawn in `bop_engine_low_power_spares.png
<images/bop_engine_low_power_spares.png>`__, the global router's use of each gcell on its
placement in `bop_engine_low_power_congestion.png <images/bop_engine_low_power_congestion.png>`__,
and the static drop of both rails in `ir_low_power_vdd_sw.png <images/ir_low_power_vdd_sw.png>`__
and `ir_low_power_vdd_ao.png <images/ir_low_power_vdd_ao.png>`__.

Release 1.7 is commit ``414737a`` (run 56). From a clean checkout beside the lock folder with an
empty build folder and eight threads for every step, ``make signoff`` rebuilt 1.0 to 1.6 byte
for byte and the 1.7 layout as in run 55, and gave ``SIGNOFF PASS`` on all eight sign-off
configurations with their own checks and 9 of 9 final-netlist checks on each layout. The
command's release runs on all eight passed, and so did the views of 1.5 to 1.7 and the view
checks of 1.6 and 1.7. The views of 1.0 to 1.4 were not built again in that run. The commits
after ``414737a`` change only documents, run records and pictures.

============================================  ========================================================================
figure                                        release 1.7 (run 55, ``414737a``)
============================================  ========================================================================
core clock, setup at SS                       +74.4 ps, TNS 0
hold at SS, TT and FF                         +6.5 ps (FF); candidate input class +6.2 ps at FF
register clock and shift mode                 met in both modes at SS, TT and FF
port budgets                                  met in both modes
throughput                                    516
table load stall                              818 cycles
port registers from the mean clock arrival    45.8 ps (shift mode); by class over SS, TT and FF in ``func``: clamp
                                              enable 12.2, ready and valid 11.4, candidates 13.9, sequences 10.2,
                                              scan chain ends 27.7 ps
clock-pin slew at TT                          26.3 ps
workload power at TT                          51.13 mW (1.6: 56.35 mW), standard cells 8.56 mW (1.6: 9.41 mW)
cells                                         20,200 synthesized, 22,847 placed (390 spares)
outline                                       the die, core, strip, pins, pin order, bumps and grid of 1.6
die area                                      18,934 um² (goal 19,000)
starting utilization                          **62.0% by design, not 52%** at the floorplan, 65.0% routed
always-on strip                               11.1% of the core rows
signal layers                                 M2 to M7, no router marker
SLVT share                                    2.07% (473 of 22,859)
static drop at the workload's power           1.52% ``VDD_SW``, 0.19% ``VDD_AO``
idle standard-cell power                      6.5% (0.552 of 8.561 mW)
DRC                                           0 judged markers, 81 of 204 windows in 2 draws and run 55's own
LVS                                           passes
coverage                                      98.6% and 97.2% by the locked bench alone
mutants caught                                93.3% and 90.0%
equivalence                                   passes, placed and final netlists equal to the patched RTL; the
                                              synthesized netlists of 1.6 and 1.7 differ at the ten window clock
                                              pins alone
scan, reset, rail off, restore, clamps, BIST  all pass, at a 1.0 ns clock, BIST on each of the 12 macros by name
gate bench                                    11 runs pass on the sources of 1.6 and 1.7 with equal port digests
spare cells                                   26 groups (21 switched, 5 strip), 390 cells with 52 flops, all free
============================================  ========================================================================

Closed items
------------

These items stood as open in earlier releases and are closed, either mended by a later
release or settled by a run.

* Release 1.0 can drop a beat taken in the first cycle of a power-down, and lose an event in
  the last cycles of one. Release 1.1 mends both.
* Release 1.2 keeps the RTL of 1.1. The RTL changes that the first reading of its plan
  proposed (hand-written prefix adders, duplicated selects, a restructured traceback) were
  tried on copies and not taken, because the layout met every class without them. Duplicating
  registers without a reset also leaves the equivalence check without a verdict. The grade's
  synthesis excludes the kept clamp-enable net from its own timing, which placement and
  sign-off time in full.
* The grade's layout failed the slew limit on the ``scan_mode`` net at the clock gates' test
  pins until its final ECO repaired that net, because the flow holds ``scan_mode`` at 0 in
  every stage. The 800 MHz layouts meet the limit on that net without the repair.
* On 1.5 the wire is 5.7% longer than on 1.1 (233,749 against 221,142 um), although the die is
  smaller. The band below the segment buffers is 16 um of rows against 27, so the lanes spread
  along it, and the traceback reaches from its corner up into the trace channel. The port
  registers stand 44.6 ps from the mean clock arrival (34.5 ps on 1.1, limit 62.5 ps), and the
  layout takes 1,495 hold buffers against about 1,000 on 1.1, with 50.1 ps of ``clk`` skew at SS
  in the flow's final report against 44.2 ps (`The compact outline of release 1.5
  <../runs/compact.rst>`__). The cause of the extra buffers was not traced on 1.5. Run 48 traced
  it to the macro balance of the tree stage, which did not count the wire of the macro clock
  feeds (plan, section Hold buffers), and 1.6 counts that wire.
* The drop of 1.5 was read on its first routed layout, not at placement, because the sign-off
  drop check needs extracted wires. The flow reaches a routed layout in about three minutes,
  so no later stage had been judged.
* The setup repair of 1.6 on the global routes rebuilt 14 cones of logic. The equivalence tool
  proved the final netlist equal to the patched RTL.
* The design is far smaller than the requirements' first estimate of 48,000 placed instances:
  19,515 synthesized and 22,501 placed cells at the largest allowed ``LANES``. The locked limits
  were corrected to a bound of 40,000 cells, and `Size and the choice of LANES
  <../runs/size.rst>`__ gives the count per unit.

Building the releases
---------------------

The test command, which CI runs through ``.ci/run``, is ``make ci``. It runs the reference
model's tests, the sign-off command on the design description, the testbench, coverage and
mutants of 1.0, 1.1, 1.2 and 1.4 (the later benches on patched copies of the sources), the
synthesis of the patched RTL of 1.4, the compact part's source step on a patch with an offset
hunk (which must fail), its synthesis, placement with the spare stage, the equivalence of its
placed netlist with the patched RTL, its early sign-off and its floorplan check (and the same
check on copies with a window macro in the strip and two pins swapped, which must fail), and
the same steps for the compact 1 GHz grade (its floorplan check also on a copy with one pin
moved and on a bump listing of 1.5 with one feed point left out, both of which must fail). It
also runs synthesis, floorplan and global placement of 1.0 and of the grade, equivalence of
their placed netlists with the RTL, the early sign-off on both placed layouts, and the
floorplan, scan and SLVT checks on both. On the grade's placed layout it runs the spare stage
of 1.3, its floorplan check (and the same check on a copy with a strip group moved into the
switched rows, which must fail), the equivalence of its netlist with the RTL and its early
sign-off.

=================================  ==========================================================
target                             builds
=================================  ==========================================================
``make final``                     release 1.0 through the clock tree, routing, the hold ECO
                                   and the GDS
``make eco-final``                 release 1.1: applies ``eco/bad_index.patch`` to a copy of
                                   the sources, synthesizes it and runs the ECO on the 1.0
                                   layout
``make grade-final``               release 1.2: applies both patches to a copy of the
                                   sources, synthesizes it for 1.0 ns and lays it out inside
                                   the die and pins of 1.1
``make spares-final``              release 1.3: adds the spare groups to the grade's placed
                                   database, runs the grade's later stages on it and writes
                                   the listing of free spares
``make tc-final``                  release 1.4: applies ``eco/table_cut.patch`` as well,
                                   synthesizes the patched RTL, plans the metal-only fix on the
                                   routed base of 1.3, routes the changed nets and writes the
                                   fixed layout with its listings
``make compact-final``             release 1.5: applies both patches of 1.4 to a copy of the
                                   frozen RTL, synthesizes it for 800 MHz and lays it out on
                                   the compact outline with its spare groups
``make compact-1ghz-final``        release 1.6: applies the grade's patch as well,
                                   synthesizes the copy for 1.0 ns and lays it out on the die,
                                   pins and bumps of 1.5 with the settings of
                                   ``flow/compact_1ghz.tcl``
=================================  ==========================================================

``make signoff`` rebuilds all seven and runs the whole sign-off command on
``signoff/bop_engine.toml``, ``signoff/bop_engine_bad_index.toml``,
``signoff/bop_engine_1ghz.toml``, ``signoff/bop_engine_1ghz_spares.toml``,
``signoff/bop_engine_1ghz_table_cut.toml``, ``signoff/bop_engine_compact.toml`` and
``signoff/bop_engine_compact_1ghz.toml``. It runs the equivalence tool on the ECO layout, on
the grade's layout, between the grade's netlist and the RTL of 1.1, on the spare base, on the
fix and on both compact layouts. It runs the floorplan checks of the spare base and both
compact parts, the port-register classes of the compact grade, the fix's goal and layer checks
(``make tc-goal tc-layers tc-layers-bad``), and the project's own final-netlist checks on every
layout (``make check-final``, ``make eco-check-final``, ``make grade-check-final``, ``make
spares-check-final``, ``make tc-check-final``, ``make compact-check-final``, ``make
compact-1ghz-check-final``), and prints the hashes of the seven final DEFs.

``make views``, ``make eco-views``, ``make grade-views``, ``make spares-views``, ``make
tc-views``, ``make compact-views`` and ``make compact-1ghz-views`` write the hand-off views, and
``make check-views``, ``make eco-check-views``, ``make grade-check-views``, ``make
spares-check-views``, ``make tc-check-views``, ``make compact-check-views`` and ``make
compact-1ghz-check-views`` check them. The grade's, the base's and the fix's checks also hold
the abstract's pins and outline equal to those of 1.1, the compact part's holds the pins of
each side to the order of 1.1, and the compact grade's holds its pins and outline equal to
those of 1.5. ``make formal``, outside CI, runs the SBY proof of mutant draw 15 and its two runs
that must fail.

Hand-off views
--------------

``make views`` writes into ``build/views/`` the GDS, the final netlist and its power and ground
twin with ``VDD_SW``, ``VDD_AO`` and ``VSS`` ports, the routed DEF, a UPF written for the flat
final netlist and the RTL's own UPF, the abstract LEF with its supply pins, a Liberty timing
view for each of SS, TT and FF in each mode with supply pins and each pin's related supply (one
corner a session, without the ports' driving cells), the SPEF of each corner, the SDC of the
``func`` and ``shift`` modes, and the static drop maps of both rails with each pin's voltage.
The other releases write the same into folders of their own:

=======  ==============================  ===================================
release  target                          folder
=======  ==============================  ===================================
1.0      ``make views``                  ``build/views/``
1.1      ``make eco-views``              ``build/bad_index/views/``
1.2      ``make grade-views``            ``build/1ghz/views/``
1.3      ``make spares-views``           ``build/1ghz_spares/views/``
1.4      ``make tc-views``               ``build/1ghz_table_cut/views/``
1.5      ``make compact-views``          ``build/compact/views/``
1.6      ``make compact-1ghz-views``     ``build/compact_1ghz/views/``
=======  ==============================  ===================================

None of them is committed. The `integration notes <integration.rst>`__ give the chip team the
ECO, the views and their supplies, the power intent and bump assignment, the clocks and
resets, the power handshake, the port budgets and pins, the scan chains and the caveats.
