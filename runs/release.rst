Releases
========

Release 1.7
-----------

Release 1.7 of ``bop_engine`` is commit ``414737a``: the power recovery of the compact 1 GHz
grade (``runs/low_power.rst``). The release run (run 56) started from a clean clone of that
commit beside the lock folder, with an empty build folder, and ran every step with
``THREADS=8``::

    make signoff THREADS=8
    signoff run signoff/NAME.toml --release --out build/release/NAME    (all eight levels)
    make compact-views compact-1ghz-views compact-1ghz-check-views THREADS=8
    make low-power-views THREADS=8
    make low-power-check-views THREADS=8

``make signoff`` built the eight layouts in its first 11 minutes and then ran the sign-off command
and the checks of two releases at a time. It ended with exit 0 after 2 hours 14 minutes. Once it
had ended, the ``--release`` runs ran in two streams of four levels, one at a time in each
stream, and each stream then built views, so that no more than two runs of the sign-off command
ran at once (a view build holds one, for its drop maps). Nothing else used the machine's build
folders during the run, and every step used the same thread count, so no stage was built twice.

All seven earlier releases rebuilt byte for byte, and 1.7's layout equals that of run 55:

=============================================  ====================  ==========================
final DEF                                      sha256, first digits  as in
=============================================  ====================  ==========================
``build/final``                                ``9cfbf1da8fa4``      runs 22 to 49
``build/bad_index/final``                      ``0bb0e5e6d144``      runs 25 to 49
``build/1ghz/pnr/build/final``                 ``50999c01c15c``      runs 30 to 49
``build/1ghz_spares/pnr/build/final``          ``5b667e927502``      runs 35 to 49
``build/1ghz_table_cut/final``                 ``9cbb3ccccb33``      runs 38 to 49
``build/compact/layout/build/final``           ``8ddfb28204ba``      runs 42, 43 and 49
``build/compact_1ghz/layout/build/final``      ``8bc97a9c127c``      runs 48 and 49
``build/low_power/layout/build/final``         ``05e81f2893c7``      runs 54 and 55
=============================================  ====================  ==========================

``make signoff`` gave ``SIGNOFF PASS`` on all eight configurations, nine equivalence proofs with
a verdict of equivalence (1.1, the grade's final netlist and its proof against the RTL of 1.1,
the spare base, the fix's two proofs, and the final netlists of 1.5, 1.6 and 1.7), the
grade's pins written again and found equal, the floorplan checks of the spare base and the three
compact releases with no failure, the fix's listing at 75 changed nets against a goal of 75 with
its layer checks, the port-register classes of 1.6 and 1.7 (those of runs 48 and 55, to the
tenth of a ps), the comparison of the synthesized netlists of 1.6 and 1.7 (ten window clock
pins and 24 clock gates, all expected), the gate bench on the sources of 1.6 and 1.7 (11 runs,
equal digests), and 9 of 9 final-netlist checks on each of the eight layouts::

    SIGNOFF PASS bop_engine_compact_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact_1ghz_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS 10 differing points and 24 unpaired clock gates, all expected
    PASS 11 runs, every digest equal and every run passed

The eight ``--release`` runs each gave ``SIGNOFF PASS`` with the lock compared, and every record
check found its 20 figures within 2% (1.7's row from run 55)::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_table_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact_1ghz_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views of 1.5, 1.6 and 1.7 and the view checks of 1.6 and 1.7 passed. The abstract of 1.6
has the outline and the 303 signal pins of 1.5, and that of 1.7 those of 1.6::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.5 ps (cand_table shift SS), tolerance 5 ps, 0 failures
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -1.3 ps (seq_data[54] shift SS), tolerance 5 ps, 0 failures
    PASS  outline 163.08 x 116.1 um and 303 signal pins equal to build/compact_1ghz/views/bop_engine.lef

The release run took 3 hours 25 minutes, and the final DEFs read again at its end were those of
the table above.

Not run in this release run: the views and view checks of 1.0 to 1.4, whose layouts rebuilt byte
for byte and whose views and checks passed in run 49, to keep the run inside one session. The
views of 1.5, 1.6 and 1.7 were built, because the checks of 1.6 and 1.7 compare with them.

Release 1.6
-----------

Release 1.6 of ``bop_engine`` is commit ``f28299d``: the 1 GHz grade of the compact part
(``runs/compact_1ghz.rst``). The release run (run 49) started from a clean clone of that commit,
beside the lock folder, with an empty build folder, and ran::

    make signoff THREADS=8
    signoff run signoff/NAME.toml --release --out build/release/NAME    (all seven levels)
    make views check-views eco-views eco-check-views grade-views grade-check-views THREADS=4
    make spares-views spares-check-views tc-views tc-check-views compact-views compact-check-views \
        compact-1ghz-views compact-1ghz-check-views THREADS=4

The ``--release`` runs, one after the other, and the views, in a second stream, ran beside
``make signoff`` once it had built the seven layouts, each into its own folder. A CI run of the
same commit and two DRC draws of the 1.6 layout ran beside them for the first hour, so the
machine ran at a load of up to about 29 on 15 cores and the times of this run are long.

The views ran with ``THREADS=4``, not the 8 of ``make signoff``. The thread count is part of every
stage's stamp, so the views stream built every stage of all seven layouts again, in the same
build folder, while ``make signoff`` and the ``--release`` runs were reading them, and the later
steps of ``make signoff`` then built the stages of 1.3 to 1.6 once more with eight threads.
Every one of those builds wrote the same final DEFs as the first (the table below, read again
after the views ended and by ``make signoff`` at its end), so the layouts that the checks read
did not change in content. But the sign-off runs of 1.0 to 1.3 and the ``--release`` runs read
files that were being written again at the time, which a clean release run would not allow.
That is a fault of how this run was driven, not of the design, and it is listed with the open
items. The release runs of 1.4 and 1.5 built their views with eight threads, as the README asks.

``make signoff`` built the seven layouts in its first 15 minutes. Releases 1.0 to 1.5 rebuilt
byte for byte, and the compact grade's layout equals that of run 48:

=============================================  ====================  ==========================
final DEF                                      sha256, first digits  as in
=============================================  ====================  ==========================
``build/final``                                ``9cfbf1da8fa4``      runs 22, 26, 32, 36, 39, 43
``build/bad_index/final``                      ``0bb0e5e6d144``      runs 25, 26, 32, 36, 39, 43
``build/1ghz/pnr/build/final``                 ``50999c01c15c``      runs 30 to 32, 36, 39, 43
``build/1ghz_spares/pnr/build/final``          ``5b667e927502``      runs 35, 36, 39 and 43
``build/1ghz_table_cut/final``                 ``9cbb3ccccb33``      runs 38, 39 and 43
``build/compact/layout/build/final``           ``8ddfb28204ba``      runs 42 and 43
``build/compact_1ghz/layout/build/final``      ``8bc97a9c127c``      run 48
=============================================  ====================  ==========================

``make signoff`` then ran the sign-off command and the checks of all seven in order, and ended
with exit 0 after 3 hours 28 minutes: ``SIGNOFF PASS`` on each configuration, eight equivalence
proofs ended with a verdict of equivalence (1.1, the grade's final netlist and its proof
against the RTL of 1.1, the spare base, the fix's two proofs, and the final netlists of both
compact parts), the grade's pins written again and found equal, the floorplan checks of the
spare base and both compact parts with no failure, the fix's listing at 75 changed nets against
a goal of 75 with its layer checks, the port-register classes of the compact grade (the table of
run 48, to the tenth of a ps), and 9 of 9 final-netlist checks on each of the seven layouts.
Its last lines give the seven final DEFs of the table above::

    SIGNOFF PASS bop_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9cfbf1da8fa4...  build/final/bop_engine.def
    8bc97a9c127c...  build/compact_1ghz/layout/build/final/bop_engine.def

The seven ``--release`` runs each gave ``SIGNOFF PASS`` with the lock compared, and every
record check found its 20 figures within 2% (the compact grade's row from run 48)::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_table_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The view checks passed on all seven layouts (1,818 port lines each, largest difference 3.5 ps).
The abstracts of 1.2, 1.3 and 1.4 have the outline and the 303 signal pins of 1.1, that of 1.5
its own outline with the pins of each side in the order of 1.1, and that of 1.6 the outline and
the 303 signal pins of 1.5::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.5 ps (cand_table shift SS), tolerance 5 ps, 0 failures
    PASS supply views: 0 failures, 13 s
    PASS  outline 163.08 x 116.1 um and 303 signal pins equal to build/compact/views/bop_engine.lef

Release 1.5
-----------

Release 1.5 of ``bop_engine`` is commit ``49320c5``: the function of release 1.4 at 800 MHz on
the compact outline (``runs/compact.rst``). The release run (run 43) started from a clean clone
of that commit, beside the lock folder, with an empty build folder, and ran::

    make signoff THREADS=8
    signoff run signoff/NAME.toml --release --out build/release/NAME    (all six levels)
    make views check-views eco-views eco-check-views grade-views grade-check-views THREADS=8
    make spares-views spares-check-views tc-views tc-check-views compact-views compact-check-views THREADS=8

The ``--release`` runs, in two streams of three, and the views ran beside ``make signoff`` once
it had built the six layouts, each into its own folder. With two DRC draws of the compact
layout and a CI run beside them, the machine ran at a load of up to about 50 on 15 cores, so
the times of this run are long.

``make signoff`` built the six layouts in its first 20 minutes. Releases 1.0 to 1.4 rebuilt byte
for byte, and the compact layout equals that of run 42:

=========================================  ====================  ==========================
final DEF                                  sha256, first digits  as in
=========================================  ====================  ==========================
``build/final``                            ``9cfbf1da8fa4``      runs 22, 26, 32, 36 and 39
``build/bad_index/final``                  ``0bb0e5e6d144``      runs 25, 26, 32, 36 and 39
``build/1ghz/pnr/build/final``             ``50999c01c15c``      runs 30 to 32, 36 and 39
``build/1ghz_spares/pnr/build/final``      ``5b667e927502``      runs 35, 36 and 39
``build/1ghz_table_cut/final``             ``9cbb3ccccb33``      runs 38 and 39
``build/compact/layout/build/final``       ``8ddfb28204ba``      run 42
=========================================  ====================  ==========================

``make signoff`` then ran the sign-off command and the checks of 1.0, 1.1 and 1.2 in full: ``SIGNOFF
PASS`` on each, the equivalence runs of 1.1 and 1.2 (``EQUIVALENT``), the grade's pins written
again and found equal, and 9 of 9 final-netlist checks on each layout. In the sign-off run of
1.3 the disk filled, with the build folders of earlier releases and CI runs on it, and that
run stopped with errors in ``routing``, ``lvs`` and ``drc``, after which ``make signoff`` ended
without its summary. Space was freed by removing old build folders of this machine, and the
steps of ``make signoff`` that had not run were run in the same checkout and build folder by
their own targets, in three streams::

    signoff run signoff/bop_engine_1ghz_spares.toml;    make spares-check spares-equiv-final; make spares-check-final
    signoff run signoff/bop_engine_1ghz_table_cut.toml; make tc-goal tc-layers tc-layers-bad tc-equiv; make tc-check-final
    signoff run signoff/bop_engine_compact.toml;        make compact-check compact-equiv-final; make compact-check-final

All three sign-off runs gave ``SIGNOFF PASS``, the run of 1.4 at its second start: the first
was killed when the three runs together used up the machine's 48 GB of memory, and it ran
again alone::

    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_table_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence tool ended ``Verdict: EQUIVALENT (exit 0)`` on the base's final netlist, on the
patched RTL's synthesis against that RTL and the fix's final netlist against that synthesis,
and on the compact part's final netlist against the patched RTL. With those of 1.1 and 1.2 that
makes seven proofs. The floorplan checks of the base and of the compact part passed with no
failure, the fix's listing gave 75 changed nets against a goal of 75, the layer check held
every other net to the base and failed, as it must, on the copy with one M6 wire moved, and
the final-netlist checks passed 9 of 9 on each of the three layouts, as on 1.0 to 1.2. The
BIST check read every word of each of the 12 macros by instance name on all six layouts.

The six ``--release`` runs each gave ``SIGNOFF PASS`` with the lock compared, and every record
check found its 20 figures within 2% (the compact part's row from run 42)::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_table_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view checks passed on all six layouts (1,818 port lines each, largest difference 3.4 ps).
The abstracts of 1.2, 1.3 and 1.4 have the outline and the 303 signal pins of 1.1, and the
abstract of 1.5 its own outline with the pins of each side in the order of 1.1::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -2.6 ps (cand_last shift FF), tolerance 5 ps, 0 failures
    PASS supply views: 0 failures, 13 s
    PASS  outline 163.08 x 116.1 um; signal pins in the order of build/bad_index/views/bop_engine.lef on each side (east 67, south 104, west 132)

Release 1.4
-----------

Release 1.4 of ``bop_engine`` is commit ``9fe4ed9``: the table_cut fix, made in metal alone on
the spare base of release 1.3 (``runs/table_cut_1ghz.rst``). The release run (run 39) started
from a clean clone of that commit, beside the lock folder, with an empty build folder, and
ran::

    make signoff THREADS=8
    signoff run signoff/NAME.toml --release --out build/release/NAME    (all five levels)
    make views check-views eco-views eco-check-views grade-views grade-check-views THREADS=8
    make spares-views spares-check-views tc-views tc-check-views THREADS=8

The ``--release`` runs, in two streams, and the views ran beside ``make signoff`` once it had
built the five layouts. Each wrote to its own folder. With ``make signoff``, its sign-off runs
and the two streams side by side, the machine ran at a load of up to 41 on 15 cores for half
an hour, so the times of this run are long.

``make signoff`` rebuilt releases 1.0 to 1.3 byte for byte, and the fix equals the layout of
run 38:

=========================================  ====================  ==========================
final DEF                                  sha256, first digits  as in
=========================================  ====================  ==========================
``build/final``                            ``9cfbf1da8fa4``      runs 22, 26, 32 and 36
``build/bad_index/final``                  ``0bb0e5e6d144``      runs 25, 26, 32 and 36
``build/1ghz/pnr/build/final``             ``50999c01c15c``      runs 30 to 32 and 36
``build/1ghz_spares/pnr/build/final``      ``5b667e927502``      runs 35 and 36
``build/1ghz_table_cut/final``             ``9cbb3ccccb33``      run 38
=========================================  ====================  ==========================

The five ``--release`` runs each gave ``SIGNOFF PASS`` with the lock compared, and every
record check found its 20 figures within 2% (the fix's row from run 38)::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_table_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults

The five sign-off runs of ``make signoff`` gave the same five lines. The equivalence tool ended
``Verdict: EQUIVALENT (exit 0)`` on the ECO netlist, on the grade's final netlist, on the
grade's synthesized netlist against the RTL of 1.1, on the base's final netlist, on the
patched RTL's synthesis against that RTL, and on the fix's final netlist against that
synthesis. The floorplan check of the base passed, the grade's pins were written again and
found equal, the fix's listing gave 75 changed nets against a goal of 75, the layer check held
every other net to the base on M1 to M7 and failed, as it must, on the copy with one M6 wire
moved, and the final-netlist checks passed 9 of 9 on each of the five layouts. ``make
signoff`` took 177 minutes, most of it beside the release runs and the views, and ended with
exit 0.

The view checks passed on all five layouts, and the abstracts of 1.2, 1.3 and 1.4 have the
outline and the 303 signal pins of 1.1. These lines are the fix's::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.4 ps (cand_table func TT), tolerance 5 ps, 0 failures
    PASS supply views: 0 failures, 22 s
    PASS  outline 175.338 x 126.9 um and 303 signal pins equal to build/bad_index/views/bop_engine.lef

The release streams and the views took 84 minutes. The GDS that the release run streamed for
the fix differs from that of run 38 only in its header (``strmcmp`` found no difference), and
the release run's own DRC draw adds 21 windows to the two draws of ``drc_coverage.rst``, for
97 of 234.

=========================================  ===========================================
figure                                     release 1.4, run 39
=========================================  ===========================================
setup WNS (func, SS), TNS                  +77.0 ps, 0
hold WNS (FF)                              +5.8 ps (func and shift)
shift mode, setup at SS                    +358.0 ps
clock skew, port registers, clock slew     25.7 ps from the mean, 28.6 ps (TT)
workload power                             56.40 mW (macros 46.94 mW)
static drop                                ``VDD_SW`` 1.49%, ``VDD_AO`` 0.25%
DRC                                        0 judged, 73,173 in rules that stock blocks
                                           break, 47 of 234 windows
LVS, router markers, antenna               pass, 0, not applicable to the kit
cells                                      the base's 23,870 placed, 27 spares used
fix                                        0 cells added, removed, moved or resized,
                                           75 nets routed again (goal 75)
coverage, mutants                          98.6% and 97.5%, 27 of 30 and 19 of 20
throughput                                 516 cycles a segment, table load 818
=========================================  ===========================================

Not checked in this run: the DRC deck beyond its own draws, the views in a chip-level run, and
the UPF in a power-aware simulator. Every figure that rests on the macros' typical-only timing
views or on their stated power is an estimate.

Release 1.3
-----------

Release 1.3 of ``bop_engine`` is commit ``57b3646``: the spare-cell base of the 1 GHz grade
(``runs/spares_1ghz.rst``). The release run (run 36) started from a clean clone of that commit,
beside the lock folder, with an empty build folder, and ran::

    make signoff THREADS=8
    signoff run signoff/NAME.toml --release --out build/release/NAME    (all four levels, in turn)
    make views check-views eco-views eco-check-views THREADS=8
    make grade-views grade-check-views spares-views spares-check-views THREADS=8

The ``--release`` runs and the views ran beside ``make signoff`` once it had built the four
layouts, which took 8.5 minutes. Each wrote to its own folder, and each make wrote its own
stamp files, so that the makes in one build folder did not collide.

``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 byte for byte, and the base equals the
layout of run 35:

======================================  ====================  ==========================
final DEF                               sha256, first digits  as in
======================================  ====================  ==========================
``build/final``                         ``9cfbf1da8fa4``      runs 22, 26 and 32
``build/bad_index/final``               ``0bb0e5e6d144``      runs 25, 26 and 32
``build/1ghz/pnr/build/final``          ``50999c01c15c``      runs 30 to 32
``build/1ghz_spares/pnr/build/final``   ``5b667e927502``      run 35
======================================  ====================  ==========================

The four sign-off runs of ``make signoff`` and the four ``--release`` runs each gave
``SIGNOFF PASS``, with the lock compared, and every record check found its 20 figures within
2% (the base's row from run 35)::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bop_engine_1ghz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The equivalence tool ended ``Verdict: EQUIVALENT (exit 0)`` on the ECO netlist, on the
grade's final netlist, on the grade's synthesized netlist against the RTL of 1.1 and on the
base's final netlist. The floorplan check of the base passed with the reach of run 35
(24.70 um switched, 23.60 um strip), the grade's pins were written again from the rebuilt 1.1
layout and found equal, and the final-netlist checks passed 9 of 9 on each of the four
layouts. ``make signoff`` took 173 minutes, most of it beside the release runs and the views,
and ended with exit 0.

The view checks passed on all four layouts, and the abstracts of 1.2 and 1.3 have the outline
and the 303 signal pins of 1.1::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.4 ps (cand_table func TT) ...
    PASS supply views: 0 failures, 24 s
    PASS  outline 175.338 x 126.9 um and 303 signal pins equal to build/bad_index/views/bop_engine.lef

These lines are the base's. The GDS that the release run streamed for the base differs from
that of run 35 only in its header (``strmcmp`` found no difference), and the release run's own
DRC draw adds 5 windows to the six draws of ``drc_coverage.rst``, for 136 of 234.

=========================================  ===========================================
figure                                     release 1.3, run 36
=========================================  ===========================================
setup WNS (func, SS), TNS                  +77.2 ps, 0
hold WNS (FF)                              +5.8 ps (func and shift)
shift mode, setup at SS                    +557.2 ps
clock skew, port registers, clock slew     34.4 ps, 26.3 ps from the mean, 26.4 ps (TT)
workload power                             56.40 mW (macros 46.94 mW)
static drop                                ``VDD_SW`` 1.49%, ``VDD_AO`` 0.25%
DRC                                        0 judged, 73,171 in rules that stock blocks
                                           break, 47 of 234 windows
LVS, router markers, antenna               pass, 0, not applicable to the kit
cells                                      19,999 synthesized, 23,870 placed (510 spares)
die, core, utilization                     22,250 um², 21,602 um², 55.7% routed
coverage, mutants                          98.6% and 97.5%, 27 of 30 and 19 of 20
throughput                                 516 cycles a segment, table load 818
=========================================  ===========================================

Not checked in this run: the DRC deck beyond its own draws, a metal-only fix on the base, the
views in a chip-level run, and the UPF in a power-aware simulator. Every figure that rests on
the macros' typical-only timing views or on their stated power is an estimate.

Release 1.2
-----------

Release 1.2 of ``bop_engine`` is commit ``65e49f2``: the 1 GHz grade of release 1.1
(``runs/grade_1ghz.rst``). The release run (run 32) started from a clean clone of that commit
with an empty build folder and ran::

    make signoff THREADS=8
    make views THREADS=8
    make check-views THREADS=8
    make eco-views THREADS=8
    make eco-check-views THREADS=8
    make grade-views THREADS=8
    make grade-check-views THREADS=8
    signoff run signoff/bop_engine.toml --release -j 4 --out build/signoff/release_bop_engine
    signoff run signoff/bop_engine_bad_index.toml --release -j 4 --out build/signoff/release_bop_engine_bad_index
    signoff run signoff/bop_engine_1ghz.toml --release -j 4 --out build/signoff/release_bop_engine_1ghz

The three ``--release`` runs and the views ran beside ``make signoff`` once it had built the
three layouts, so that the run fitted the time given, and each wrote to its own folder.

``make signoff`` rebuilt release 1.0 and release 1.1 byte for byte, and the grade's layout
equals that of runs 30 and 31:

==================================  ====================  ==========================
final DEF                           sha256, first digits  as in
==================================  ====================  ==========================
``build/final``                     ``9cfbf1da8fa4``      runs 22 and 26
``build/bad_index/final``           ``0bb0e5e6d144``      runs 25 and 26
``build/1ghz/pnr/build/final``      ``50999c01c15c``      runs 30 and 31
==================================  ====================  ==========================

The sign-off command, the equivalence tool and the final-netlist checks passed on all three,
and the pins, die and pin order that the grade's floorplan takes (``grade/start_pins.tcl``)
were written again from the rebuilt 1.1 layout and found equal::

    SIGNOFF PASS bop_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    9 passed, 0 failed
    SIGNOFF PASS bop_engine_bad_index: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    9 passed, 0 failed
    SIGNOFF PASS bop_engine_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    9 passed, 0 failed

The ECO netlist against the patched RTL, the grade's final netlist against its RTL, and the
grade's synthesized netlist against the RTL of 1.1 each ended ``Verdict: EQUIVALENT (exit 0)``.
The lock check has nothing to compare in a clone with no lock folder beside it, so it is not
applicable here; in the working checkout ``signoff lock`` passed on the same commit (0 of 19
locked files missing or changed), and so did the ``lock`` check of run 31.

The view checks passed on all three layouts::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps (cand_last shift TT) ...
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps (cand_last func TT) ...
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps (cand_table func SS) ...
    PASS supply views: 0 failures, 24 s
    PASS  outline 175.338 x 126.9 um and 303 signal pins equal to build/bad_index/views/bop_engine.lef

The last two lines are the grade's. The three ``--release`` runs each gave ``SIGNOFF PASS``,
and each record check found all 20 figures of ``runs/signoff.csv`` within 2% (the grade's row
from run 31)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bop_engine_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=========================================  ===========================================
figure                                     release 1.2, run 32
=========================================  ===========================================
setup WNS (func, SS), TNS                  +122.7 ps, 0
hold WNS (FF)                              +8.8 ps (shift), +9.1 ps (func)
shift mode, setup at SS                    +558.1 ps
clock skew, port registers, clock slew     31.6 ps, 22.5 ps from the mean, 26.1 ps (TT)
workload power                             56.46 mW (macros 46.94 mW)
idle standard-cell power                   0.484 of 9.519 mW, 5.1%
static drop                                ``VDD_SW`` 1.49%, ``VDD_AO`` 0.35%
DRC                                        0 judged, 73,647 in rules that stock blocks
                                           break, 47 of 234 windows
LVS, router markers, antenna               pass, 0, not applicable to the kit
cells                                      19,999 synthesized, 23,315 placed
die, core, utilization                     22,250 um², 21,602 um², 55.5% routed
coverage, mutants                          98.6% and 97.5%, 27 of 30 and 19 of 20
throughput                                 516 cycles a segment, table load 818
SLVT                                       1,030 of 23,327 cells, 4.42%
=========================================  ===========================================

=============================  ==========  ================================================
step                           time        notes
=============================  ==========  ================================================
``make signoff``               139 min     the three layouts in about 25 minutes; the rest
                                           shared the machine with the steps below
``make views`` and checks      18, 2 min   1.0
``make eco-views`` and checks  26, 3 min   1.1
``make grade-views`` and       12, 2 min   1.2
checks
``--release``, each            53 min      the three side by side, 4 cores each
=============================  ==========  ================================================

Not checked in this run: the DRC deck beyond its own draw of 47 windows (further draws are in
``drc_coverage.rst``), the views in a chip-level run, and the UPF in a power-aware simulator.
Every figure that rests on the macros' typical-only timing views or on their stated power is
an estimate.

Release 1.1
-----------

Release 1.1 of ``bop_engine`` is commit ``8d46254``: release 1.0 with the bad_index ECO
(runs/eco_bad_index.rst). The release run (run 26) started from a clean checkout of that
commit with an empty build folder and ran, in order::

    make signoff THREADS=8
    make views THREADS=8
    make check-views THREADS=8
    make eco-views THREADS=8
    make eco-check-views THREADS=8
    signoff run signoff/bop_engine.toml --release --out build/release_10
    signoff run signoff/bop_engine_bad_index.toml --release --out build/release_11

``make signoff``          rebuilt release 1.0 from its sources and scripts, and its final DEF equals
that of run 22 byte for byte (sha256 ``9cfbf1da...``). It then applied the patch, synthesized
the copy and ran the ECO on that layout, whose DEF equals that of run 25 (``0bb0e5e6...``).
The sign-off command, the equivalence tool and the final-netlist checks passed on both::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    9 passed, 0 failed
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9 passed, 0 failed

The ECO netlist's equivalence run ended ``Verdict: EQUIVALENT (exit 0)``. The view checks
passed on both layouts::

    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps
        (cand_last shift TT), tolerance 5 ps, 0 failures, 48 s (29 s in timing sessions)
    PASS supply views: 0 failures, 29 s
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps
        (cand_last func TT), tolerance 5 ps, 0 failures, 45 s (26 s in timing sessions)
    PASS supply views: 0 failures, 30 s

Both runs with ``--release`` passed, and their record checks found every figure of
``runs/signoff.csv`` within 2%::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bop_engine_bad_index: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the 1.1 layout the ``frozen`` check passes with the five new flops and the 37 removed
gates as its exceptions, and the goals on the frozen figures hold (66 cells added of 80, 0
moved, 248 nets rerouted of 400).

=========================================  ======================  ======================
figure                                     1.0                     1.1
=========================================  ======================  ======================
setup WNS (func, SS), TNS                  +83.8 ps, 0             +66.7 ps, 0
hold WNS (FF)                              +8.6 ps                 +7.8 ps
shift mode, setup at SS                    +771.6 ps               +770.0 ps
port registers from the mean, clock slew   34.7 ps, 25.3 ps (TT)   34.5 ps, 25.3 ps (TT)
workload power                             45.39 mW                45.40 mW
idle standard-cell power                   5.1%                    5.2%
static drop                                1.20%, 0.28%            1.20%, 0.28%
DRC                                        0 judged, 71,969 stock  0 judged, 71,994 stock
cells                                      19,515 and 22,501       19,438 and 22,530
ECO (added, removed, moved, rerouted)      n/a                     66, 37, 0, 248
coverage                                   98.6% and 97.5%         98.6% and 97.5%
mutants                                    27 of 30, 18 of 20      27 of 30, 19 of 20
throughput, table load                     516, 818                516, 818
=========================================  ======================  ======================

========================  ==========  ======================================================
step                      time        notes
========================  ==========  ======================================================
``make signoff``          83 min      both flows, both sign-off runs and both sets of final
                                      checks, with DRC draws of the coverage work running on
                                      the same machine
``make views``            11 min      release 1.0, with the supply views
``make check-views``      80 s
``make eco-views``        12 min      release 1.1
``make eco-check-views``  82 s
``--release`` on 1.0      18 min
``--release`` on 1.1      11 min
========================  ==========  ======================================================

Release 1.0
-----------

Release 1.0 of ``bop_engine`` is commit ``9511035``. The release run (run 22)
started from a clean checkout of that commit with an empty build folder and ran, in
order::

    make signoff THREADS=8
    make views THREADS=8
    make check-views THREADS=8
    signoff run signoff/bop_engine.toml --release --out build/signoff/release

Run 21 was the same sequence on commit ``10a67ef``, before the shift-mode views and the
SLVT check were added. Its ``make signoff`` passed (``SIGNOFF PASS``, 28 checks passed, and
8 of 8 final-netlist checks), and its release run of the sign-off command passed too. Its
views step was stopped, because the views were then extended, and the lock check had
nothing to compare in that checkout's folder, so run 21 is not the release. Both runs built
a final DEF identical to that of run 20, byte for byte.

Results
~~~~~~~

The sign-off command passed at the level in both of its runs, and every own check passed::

    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    9 passed, 0 failed
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps
        (cand_last shift TT), tolerance 5 ps, 0 failures, 47 s (29 s in timing sessions)
    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second verdict is the run with ``--release``. Its record check found all 20 figures of
``runs/signoff.csv`` (written by run 20) within 2%, and they are equal.

=========================================  ===========================================
figure                                     run 22
=========================================  ===========================================
setup WNS (func, SS), TNS                  +83.8 ps, 0
hold WNS (FF)                              +8.6 ps
shift mode, setup at SS                    +771.6 ps
clock skew, port registers, clock slew     46.7 ps, 34.7 ps from the mean, 25.3 ps (TT)
workload power                             45.39 mW (macros 37.94 mW)
idle standard-cell power                   0.383 of 7.457 mW, 5.1%
static drop                                ``VDD_SW`` 1.20%, ``VDD_AO`` 0.28%
DRC                                        0 judged, 71,969 in rules that stock blocks
                                           break, 47 of 234 windows
LVS, router markers, antenna               pass, 0, not applicable to the kit
cells                                      19,515 synthesized, 22,501 placed
die, core, utilization                     22,250 um², 21,602 um², 55.1% routed
coverage, mutants                          98.6% and 97.5%, 27 of 30 and 18 of 20
throughput                                 516 cycles a segment, table load 818
SLVT                                       436 of 22,513 cells, 1.94%
=========================================  ===========================================

``make views`` wrote into ``build/views`` the GDS, final netlist, DEF and UPF, the abstract
LEF, six Liberty views (SS, TT and FF in ``func`` and ``shift``), the SPEF of each corner,
the SDC of both modes, and the drop maps and pin voltages of both rails. None of them is
committed.

Each stage
~~~~~~~~~~

======================  ==========  ========================================================
step                    time        notes
======================  ==========  ========================================================
``make signoff``        31 min      synthesis to GDS in under 2 minutes, the sign-off
                                    command in 10, the final-netlist checks in 20
``make views``          10 min      six timing sessions and the drop analysis of both rails 
``make check-views``    50 s        both modes at three corners, and the abstract
``--release``           11 min      the whole sign-off command again
======================  ==========  ========================================================

``make check`` (the floorplan, pin, scan and layer check, and the SLVT count of the placed
netlist, which CI runs) was run afterwards in the same build folder and passed with no
failure. The layout stages ran with ``THREADS=8``. The clock tree stage added 858 hold buffers, global
routing 75 more, and the hold ECO one, on the ``scan_in[0]`` path (``power_grid.rst``).
Global routing ended with no overflow, and detailed routing and the ECO's routing with no
marker. The committed pictures and drop maps in ``doc/images`` equal those that run 22 drew,
byte for byte.

DRC on other windows
~~~~~~~~~~~~~~~~~~~~

The DRC deck runs on 47 of the die's 234 windows of 10 um, drawn by the sign-off command.
After the release run we ran it twice more on the same layout with other draws
(``signoff run signoff/bop_engine.toml --only drc --seed 2``, and ``--seed 3``), 9 minutes
each. Both passed with no judged marker::

    PASS  drc          3 of 3 items passed, 554 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 73474 markers lie in 15 rules that stock blocks break too, and are not judged

Read from the extent of the shapes in each window's GDS, the three draws cover about 83
distinct windows, a little over a third of the die. The rest of the die has not been
through the deck.

Not checked
~~~~~~~~~~~

* The hand-off views were checked against the block's own flat timing and DEF, not in a
  chip-level run.
* The DRC deck ran on 47 of the die's 234 windows of 10 um in the release run, and on
  about 83 over three draws. Its markers in rules that stock blocks break too are not
  judged.
* Every figure that rests on the macros' typical-only timing views or on their stated
  power is an estimate: macro paths, power, idle power and the static drop.
