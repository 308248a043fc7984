DRC coverage of releases 1.1 and 1.2
====================================

Release 1.1 of ``bop_engine`` is the 1.0 layout with the ``bad_index`` ECO. Each run of the
sign-off command's ``drc`` check streams the die into its 234 windows of 10 um and runs the
flow's KLayout deck on 47 of them, drawn by ``--seed``. We ran further draws on the 1.1 layout
to bring as much of the die as we could through the deck. Every run was::

    signoff run signoff/bop_engine_bad_index.toml --only drc --seed N -j J --out build/drc/seed_N

All counted runs read the same inputs, the 1.1 layout as rebuilt by the ECO stage:

==========================================  ==========================
input                                       SHA-256, first 12 digits
==========================================  ==========================
``build/bad_index/final/bop_engine.gds``    ``7866fcefb235``
``build/bad_index/final/bop_engine.def``    ``0bb0e5e6d144``
``build/bad_index/design.json``             ``0977613fa12f``
==========================================  ==========================

The release run (run 26) built the same DEF and streamed a GDS of its own from it, and
``strmcmp`` found no difference between that GDS and the one above.

The first three runs (seeds 1, 2 and 3) read an earlier copy of the 1.1 layout (GDS
``b443b8ed0566``), which the ECO stage replaced two minutes after they finished. They passed, but they are not
counted. Seeds 1 and 2 were run again on the layout above, and seed 3 was not, because every
window it draws is covered by other seeds.

Windows
-------

The die is 175.338 x 126.900 um (the boundary on layer 235 and the DEF's ``DIEAREA``). The
command cuts it into 18 columns and 13 rows of equal size, 9.7410 x 9.7615 um, which gives
the 234 windows of its note. We name a window ``cCCrRR``, with the column counted from the
west edge and the row from the south edge, both from 0.

Each run folder holds one GDS for every drawn window (``drc/window*.gds``), numbered in draw
order, not by place. Each holds the die's top cell flattened, with every routed wire and via
that reaches within 0.6 um of the window, and every standard cell that does so, whole. In
the first runs the router's wires and vias reached exactly 0.600 um past the window's edges
on every side that has wiring, and never further, while the cell layers reached up to 2.9 um
past them. This is how we know the grid and the margin. ``scripts/drc_windows.py`` therefore
places each window GDS by its router vias (V1 to V8). It takes the one window of the grid
that, grown by 0.6 um, touches every via, and it fails if none or more than one does. It
also fails when a run has no finished ``drc`` result in ``report.json``, when the deck did not
finish on a window, when the count of window files or of grid windows differs from the
command's note, or when a run read other inputs than the first one. It failed on a run still
in progress, and on a superseded run given together with a current one::

    error: build/drc/seed_7: no report.json, so the run did not finish
    error: build/drc/seed_5: read other inputs than the earlier runs (build/bad_index/design.json,
        build/bad_index/final/bop_engine.def, build/bad_index/final/bop_engine.gds)

Choosing seeds
--------------

The window files are written within two to three minutes of the start, before the deck
has finished on any window. We used this to read each seed's windows early. A seed that
added fewer new windows than the best one already read was stopped there, and its folder
removed. Later runs were then started from the read seeds in the order of the new windows
they added. A seed that was run again drew exactly the windows that it had drawn when it was
stopped, and seeds 1 and 2 drew the same windows on both copies of the layout. The seeds
stopped for good were 4, 10, 15, 17 to 19, 22 to 26, 34, 38 and 39, and no window of theirs
is counted. Seeds 9, 14, 29, 33, 35 and 37 were stopped first and run in full later. In all we read the windows of 39 seeds (1 to 39).

Runs
----

Every counted run passed, with no judged marker::

    PASS  drc          3 of 3 items passed, 553 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 73020 markers lie in 15 rules that stock blocks break too, and are not judged

The stock markers are counted over the run's own 47 windows, so they differ from run to run.
``new`` counts the windows that no run above it in the table has. The time is the whole run,
from start to verdict, and the ``drc`` check's own time from ``report.json``.

====  ==  =======  ===  ==========  ========  ======  =============  =======
seed  -j  windows  new  time (min)  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ==========  ========  ======  =============  =======
1     7   47       47   11          670       0       74,919         47
2     7   47       26   11          645       0       73,512         73
5     4   47       21   15          900       0       73,219         94
6     4   47       18   16          944       0       72,168         112
7     6   47       9    12          691       0       73,566         121
8     6   47       10   11          669       0       74,149         131
9     5   47       7    11          679       0       71,801         138
11    6   47       7    11          650       0       74,537         145
12    6   47       5    16          978       0       72,801         150
13    6   47       4    11          666       0       73,435         154
16    8   47       4    9           553       0       73,020         158
20    6   47       5    17          1006      0       74,876         163
21    6   47       4    11          673       0       73,595         167
27    6   47       3    11          655       0       72,061         170
28    6   47       3    9           525       0       72,245         173
30    6   47       3    9           520       0       74,148         176
31    5   47       2    9           551       0       75,093         178
32    5   47       3    10          583       0       72,353         181
33    5   47       2    10          618       0       74,407         183
35    5   47       2    11          670       0       73,868         185
36    5   47       3    10          592       0       72,025         188
14    4   47       1    23          1378      0       73,933         189
29    4   47       1    22          1342      0       75,815         190
37    4   47       1    22          1348      0       73,245         191
====  ==  =======  ===  ==========  ========  ======  =============  =======

Coverage
--------

The 24 runs cover 191 of the 234 windows on the 1.1 layout, and leave 43. In seed order
the first runs added 47, 26 and 21 windows, and the last ones one to three each. Seeds 14,
29 and 37 were stopped at first and run in full last, three at a time at ``-j 4``, each for
the one window that only it had drawn.

The draw is not uniform. Over the 39 seeds read, the more routing a window holds, the more
often it was drawn. We counted the top cell's shapes (the router's wires and vias, and the supply
straps) inside each window of the GDS:

==============================  =======  ================  ===========
routed shapes in the window     windows  drawn, per seed   never drawn
==============================  =======  ================  ===========
under 300                       79       1.7%              42
300 to 999                      55       12.5%             1
1,000 to 2,999                  79       32.6%             0
3,000 and over                  21       61.9%             0
==============================  =======  ================  ===========

The windows that were never drawn lie under the SRAM macros, which are black boxes with no
layout so that only straps and a few wires cross them, or in areas of filler cells alone
(most of the always-on strip along the south edge, and one window on the north edge). 26 windows of the same kind were drawn once in 39 seeds,
so none of them is out of reach. At 1.7% a draw, though, covering all of the rest would take
some 400 seeds read in all and about 40 more runs, each adding one or two windows.

The windows not covered:

===========================================  ==============================================
where                                        windows
===========================================  ==============================================
always-on strip, filler cells only           c00r00 c00r01 c01r00 c01r01 c02r00 c04r00
                                             c06r00 c07r00 c07r01 c08r00 c09r00 c13r00
                                             c16r00
north edge, filler cells only                c15r12
under ``u_ingress.g_ram[0]``                 c00r06 c00r07 c00r08 c00r09 c00r12
under ``u_ingress.g_ram[1]`` and ``[2]``     c04r05 c04r06 c04r07 c04r08 c04r10 c04r12
                                             c05r05 c05r06 c05r10 c05r11 c05r12 c06r06
                                             c06r07 c06r10 c06r11
under ``u_ingress.g_ram[3]``, window macros  c09r07 c09r11 c09r12 c10r08
under ``u_trace.g_ram[0]`` and ``[1]``       c16r07 c16r12 c17r05 c17r07 c17r11
===========================================  ==============================================


Tally
-----

From the project's root, ``python3 scripts/drc_windows.py`` reads every ``build/drc/seed_*``
folder (or the folders given) and prints each run's windows, the new ones, its result and
stock markers, then the union, the count covered and the windows not covered.

Not checked
-----------

* 43 windows of 234 have not been through the deck on the 1.1 layout (listed above).
* The deck's markers in the 15 rules that stock blocks break too are not judged.

Release 1.2
-----------

The deck ran on the grade's layout in six further draws, each with its own ``--out``::

    signoff run signoff/bop_engine_1ghz.toml --only drc --seed N -j J --out build/1ghz/drc/seed_N

All read the grade's layout of runs 30 and 31 (final DEF ``50999c01c15c``, GDS
``47965bb6d1a3``). Every run passed with no judged marker. The runs shared the machine with
the release run, so their times are long.

====  ==  =======  ===  ========  ======  =============  =======
seed  -j  windows  new  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ========  ======  =============  =======
1     2   47       47   1858      0       76,298         47
2     2   47       27   1812      0       72,792         74
3     2   47       22   3099      0       73,651         96
4     2   47       13   3096      0       74,596         109
5     3   47       9    1105      0       73,462         118
6     3   47       12   1143      0       72,072         130
====  ==  =======  ===  ========  ======  =============  =======

The release run's own draw (run 32) read a GDS that differs from the one above only in its
header: ``strmcmp`` found no difference in shapes. ``scripts/drc_windows.py`` counts runs of
one input set only, so that draw is counted apart. It adds 4 windows, for 134 of the 234
windows of the grade's layout, with no judged marker. The other 100 were not reached in the
time given, and we did not sort them by what they hold as we did for 1.1. The list is the last
line of ``scripts/drc_windows.py`` on the six seed folders.

Release 1.3
-----------

The deck ran on the spare-cell base of run 35 in further draws, each with its own ``--out``::

    signoff run signoff/bop_engine_1ghz_spares.toml --only drc --seed N -j 3 --out build/1ghz_spares/drc/seed_N

All read the layout of run 35 (final DEF ``5b667e927502``, GDS ``0849eb8a6ffe``). Every run
passed with no judged marker. Runs 1, 2, 5 and 6 shared the machine with the recorded sign-off, the
final checks or CI, so their times are long.

====  ==  =======  ===  ========  ======  =============  =======
seed  -j  windows  new  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ========  ======  =============  =======
1     3   47       47   1443      0       75,025         47
2     3   47       29   1448      0       72,571         76
3     3   47       21   964       0       73,022         97
4     3   47       12   920       0       73,958         109
5     3   47       10   1280      0       73,169         119
6     3   47       12   1538      0       71,350         131
====  ==  =======  ===  ========  ======  =============  =======

The six draws cover 131 of the 234 windows of the base. The release run's own draw (run 36)
read a GDS that differs from the one above only in its header (``strmcmp`` found no
difference), so it is counted apart. It adds 5 windows, for 136 of 234 with no judged
marker. The grade's layout, which the base
keeps apart from the groups and the cells that they moved, has 134 windows covered by its
own draws (section Release 1.2). The windows of one layout are not counted for the other,
since the groups change the cells and wiring in every window that holds one. The list of the
windows not reached is the last line of ``scripts/drc_windows.py`` on the six seed folders.

Release 1.4
-----------

The deck ran on the fixed layout of run 38 in further draws, each with its own ``--out``::

    signoff run signoff/bop_engine_1ghz_table_cut.toml --only drc --seed N -j 3 --out build/1ghz_table_cut/drc/seed_N

Both read the layout of run 38 (final DEF ``9cbb3ccccb33``, GDS ``67d7dc7fb79e``) and passed
with no judged marker. Two further draws (seeds 3 and 4) were stopped before they finished,
when the release run needed the cores, and are not counted.

====  ==  =======  ===  ========  ======  =============  =======
seed  -j  windows  new  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ========  ======  =============  =======
1     3   47       47   1087      0       75,029         47
2     3   47       29   977       0       72,571         76
====  ==  =======  ===  ========  ======  =============  =======

The two draws cover 76 of the 234 windows. The release run's own draw (run 39) read a GDS
that ``strmcmp`` found equal to the one above, so it is counted apart. It adds 21 windows, for
97 of 234 with no judged marker.

The fix changes wiring in 73 windows only, those that its 75 changed nets cross (their routed
points, read from the DEF, on the same grid). The three draws reached 41 of them. The other 32
lie mostly in the strip's row of windows along the south edge, which the draw reaches least,
the window ``c17r00`` of the via stack to the pin of ``reg_wdata[5]`` among them. The
windows of 1.3 are not counted for 1.4, although only the changed nets differ between them.

Release 1.5
-----------

The compact die (163.08 x 116.10 um) is cut into 17 columns of 9.5929 um and 12 rows of
9.6750 um, 204 windows, of which each draw takes 41. Two draws ran on the layout of run 42
(final DEF ``8ddfb28204ba``, GDS ``edc46b50db55``)::

    signoff run signoff/bop_engine_compact.toml --only drc --seed N -j 3 --out build/compact/drc/seed_N

Both passed with no judged marker. They ran beside the release run, so their times are long.

====  ==  =======  ===  ========  ======  =============  =======
seed  -j  windows  new  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ========  ======  =============  =======
1     3   41       41   1429      0       67,577         41
2     3   41       24   1384      0       65,151         65
====  ==  =======  ===  ========  ======  =============  =======

The sign-off run of run 42 drew its own 41 windows on the same GDS, with no judged marker
(66,595 stock markers); ``scripts/drc_windows.py`` reads it apart, since that run read the
RTL as well, and it adds 17 windows, for 82 of the 204. The release run's draws read a GDS
built from the same DEF and are not counted again. The other 122 windows were not reached in
the time given: 91 of them have their centre over a macro, 16 lie in the strip's row of
windows along the south edge, and 15 elsewhere.

Release 1.6
-----------

The compact grade has the die of 1.5 and the same grid of 204 windows. Two draws ran on the
layout of run 48 (final DEF ``8bc97a9c127c``, GDS ``cb5aa906caf9``), beside the release run::

    signoff run signoff/bop_engine_compact_1ghz.toml --only drc --seed N -j 3 --out build/compact_1ghz/drc/seed_N

Both passed with no judged marker.

====  ==  =======  ===  ========  ======  =============  =======
seed  -j  windows  new  drc (s)   judged  stock markers  covered
====  ==  =======  ===  ========  ======  =============  =======
1     3   41       41   899       0       81,960         41
2     3   41       24   1146      0       81,658         65
====  ==  =======  ===  ========  ======  =============  =======

The recorded sign-off run of run 48 drew its own 41 windows on the same GDS, with no judged
marker (84,652 stock markers), and adds 15 windows, for 80 of the 204. The release run's draws
read a GDS built from the same DEF and are not counted again. Of the 124 windows not reached,
91 have their centre over a macro, 16 lie in the strip's row along the south edge, and 17
elsewhere.
