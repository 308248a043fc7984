Runs
====

Each row is one run of the flow on the synthesized netlist, at the slow corner with 5% OCV
and ideal clocks unless a record says otherwise. Slacks are in ps, areas in um2. Overflow is
the global placer's density overflow and the global router's remaining overflow after its
extra passes. DRC is the detailed router's count of markers. From run 3 on the netlist is
built with ``LANES`` = 5. Runs 5 to 8 give the slack after repair, and their records give it
before repair as well. From run 9 on the clocks are propagated through the built tree, hold
is taken at FF, and routed runs give the slack on extracted wires. Run 17 gives the sign-off
command's own figures, from its extraction, over every mode and corner, and its areas, and so
do runs 18 to 26. Runs 23 to 25 are the bad_index ECO of release 1.1 on the layout of run 22,
which places and routes only the changed cells and nets, so they have no placement overflow.
Run 27 times the 1.1 layout at 1.0 ns, and run 28 is a synthesis only, whose slack is the
estimate's and whose area is the cell area. From run 29 on the rows are the 1 GHz grade,
with the sign-off command's figures. Runs 33 to 35 are the spare-cell base of release 1.3,
which keeps the grade's placement and its overflow. Run 33 gives the flow's own figures on
the extracted layout, because its sign-off stopped on a naming fault. Runs 37 and 38 are the
metal-only fix of release 1.4 on the routed base, which places no cell, so they have no
placement overflow; run 37 gives the last of its layouts, and its DRC column is the router's
count on the changed nets. Runs 40 to 42 are the compact outline of release 1.5, laid out anew
at 800 MHz on its own die, and give the sign-off command's figures; the logs of run 40's
placement and routing were overwritten by run 41, so its overflow is not recorded (n/r).
Runs 44 to 48 are the compact 1 GHz grade of release 1.6, with the sign-off command's figures,
and run 49 is its release run.
Run 45 times the routed 1.5 layout at 1.0 ns and reads its drop with the grade's power, and
run 46 reads only the power and drop of two trial grids. The design areas of runs 44 and 47 are
not recorded (n/r), because the next run in the same build folder overwrote their logs.
Runs 50 to 55 are the power recovery of release 1.7, and run 56 is its release run. Run 50 reads the sign-off power of run 48,
and runs 51 and 52 give only the flow's own timing and the power check, in their record. Row 54
gives the trial that was taken, whose layout run 55 signed off again; the overflow of runs 51 to
53 was overwritten by later runs in the same folder (n/r).

===  ===========================  ========  ==========  =====  =========  ===  ===================
run  stage reached                WNS       TNS         hold   overflow   DRC  area (core, design)
===  ===========================  ========  ==========  =====  =========  ===  ===================
1    floorplan, macro planning    n/a       n/a         n/a    n/a        n/a  20,392 core
2    global placement             -210.4    -766.9      +18.7  0.099 / 0  n/a  20,392 core, 11,077
3    floorplan, macro planning    n/a       n/a         n/a    n/a        n/a  21,295 core
4    global placement             -1,375.7  -102,529.9  +26.4  0.100 / 0  n/a  21,295 core, 11,578
5    placement repair             +137.0    0           +25.0  0.099 / 0  n/a  21,295 core, 11,615
6    placement repair             +123.8    0           +25.0  0.099 / 0  n/a  21,295 core, 11,588
7    placement, chains            -1,435.8  -11,485.1   +1.2   0.100 / 0  n/a  21,509 core, 11,752
8    placement, chains            +123.5    0           +3.3   0.100 / 0  n/a  21,509 core, 11,752
9    clock tree                   +36.8     0           +10.0  n/a        n/a  21,509 core, 11,920
10   clock tree                   +45.3     0           +10.0  n/a        n/a  21,509 core, 11,898
11   global route                 +109.1    0           +10.2  0.100 / 0  n/a  21,509 core, 11,898
12   detailed route               n/a       n/a         n/a    0.100 / 0  4    21,509 core, 11,905
13   fill                         +123.3    0           +4.9   0.100 / 0  0    21,509 core, 11,905
14   fill                         +123.4    0           +4.2   0.100 / 0  0    21,509 core, 11,905
15   fill, GDS                    +100.7    0           +9.5   0.100 / 0  0    21,509 core, 11,900
16   fill, GDS                    +113.6    0           +9.3   0.100 / 0  0    21,509 core, 11,904
17   full sign-off                +127.6    0           +5.2   0.100 / 0  0    21,602 core, 11,801
18   make signoff, clean          +127.6    0           +5.2   0.100 / 0  0    21,602 core, 11,801
19   fill, GDS, stronger grid     +83.8     0           -9.1   0.100 / 0  0    21,602 core
20   hold ECO, full sign-off      +83.8     0           +8.6   0.100 / 0  0    21,602 core, 11,799
21   release sequence, trial      +83.8     0           +8.6   0.100 / 0  0    21,602 core, 11,799
22   release 1.0                  +83.8     0           +8.6   0.100 / 0  0    21,602 core, 11,799
23   bad_index ECO, trial         +67.6     0           +8.4   n/a        0    21,602 core
24   bad_index ECO, checks        +67.6     0           +8.4   n/a        0    21,602 core
25   bad_index ECO, sign-off      +66.7     0           +7.8   n/a        0    21,602 core, 11,803
26   release 1.1 (1.0 and ECO)    +66.7     0           +7.8   n/a        0    21,602 core, 11,803
27   1.1 layout at 1.0 ns         -183.3    -46,530     +7.8   n/a        0    21,602 core, 11,803
28   grade synthesis              -179      n/a         n/a    n/a        n/a  11,071 design
29   grade, routed, sign-off      +122.7    0           +8.8   0.098 / 0  0    21,602 core, 11,879
30   grade, scan_mode ECO         +122.7    0           +8.8   0.098 / 0  0    21,602 core, 11,879
31   grade, recorded sign-off     +122.7    0           +8.8   0.098 / 0  0    21,602 core, 11,879
32   release 1.2 (all three)      +122.7    0           +8.8   0.098 / 0  0    21,602 core, 11,879
33   spares, first layout         +60.1     0           +7.8   0.098 / 0  0    21,602 core, 11,932
34   spares, full sign-off        +67.2     0           +5.7   0.098 / 0  0    21,602 core, 11,932
35   spares, recorded sign-off    +77.2     0           +5.8   0.098 / 0  0    21,602 core, 11,936
36   release 1.3 (all four)       +77.2     0           +5.8   0.098 / 0  0    21,602 core, 11,936
37   metal fix, first layouts     +77.0     0           +5.8   n/a        0    21,602 core, 11,936
38   metal fix, recorded          +77.0     0           +5.8   n/a        0    21,602 core, 11,936
39   release 1.4 (all five)       +77.0     0           +5.8   n/a        0    21,602 core, 11,936
40   compact, first layout        +118.4    0           +6.2   n/r        0    18,335 core, 11,929
41   compact, channels at 75%     +126.6    0           +7.9   0.100 / 0  0    18,335 core, 11,922
42   compact, recorded sign-off   +126.6    0           +7.7   0.100 / 0  0    18,335 core, 11,922
43   release 1.5 (all six)        +126.6    0           +7.7   0.100 / 0  0    18,335 core, 11,922
44   compact 1 GHz, first         +60.8     0           +4.0   0.098 / 0  0    18,335 core, n/r
45   1.5 layout at 1.0 ns         -123.4    -9,676.8    n/a    n/a        n/a  18,335 core, 11,922
46   mend trials, drop only       n/a       n/a         n/a    0.098 / 0  0    18,335 core, 11,976
47   mend, always-on buffer       +48.7     0           +4.8   0.098 / 0  0    18,335 core, n/r
48   compact 1 GHz, recorded      +122.8    0           +5.2   0.098 / 0  0    18,335 core, 11,957
49   release 1.6 (all seven)      +122.8    0           +5.2   0.098 / 0  0    18,335 core, 11,957
50   1.6 power breakdown          n/a       n/a         n/a    n/a        n/a  n/a
51   1.7 first, power only        n/a       n/a         n/a    n/r        0    18,335 core, n/r
52   reader branch, sizing trial  n/a       n/a         n/a    n/r        0    18,335 core, n/r
53   1.7 one slot gate, recorded  +84.0     0           +8.3   n/r        0    18,335 core, n/r
54   slot gate trials             +74.4     0           +6.5   0.100 / 0  0    18,335 core, 11,917
55   1.7, recorded                +74.4     0           +6.5   0.100 / 0  0    18,335 core, 11,917
56   release 1.7 (all eight)      +74.4     0           +6.5   0.100 / 0  0    18,335 core, 11,917
===  ===========================  ========  ==========  =====  =========  ===  ===================

Records:

* ``floorplan_first.rst``: runs 1 and 2, the first floorplan and placement of the synthesized
  netlist at ``LANES`` = 4.
* ``floorplan_lanes5.rst``: runs 3 and 4, the macro plan for five window macros and the
  bumps of the new die.
* ``placement_repair.rst``: runs 5 and 6, repair after placement, the domains of new cells
  and the channel blockages.
* ``scan_chains.rst``: runs 7 and 8, how the chains are stitched and the file that the scan
  shift simulation reads.
* ``clock_tree_and_routing.rst``: runs 9 to 16, the clock tree with its macro and always-on
  branches, routing, fill, the GDS and the sign-off items on the routed layout.
* ``size.rst``: the cell count at ``LANES`` = 3, 4 and 5, per unit at 5, and the choice.
* ``mutants.rst``: the bench on the RTL and the synthesized netlist, and the mutant survivors.
* ``formal_mutant15.rst``: the SBY proof that mutant draw 15 is equal at every output of
  ``bop_core_ctl`` after a core reset, and its two runs that must fail.
* ``signoff_full.rst``: run 17, a clean rebuild of run 16 from commit ``fe37d40`` and the whole
  sign-off command on it, which passes, and run 18, ``make signoff`` from a clean checkout of
  commit ``fe983d5`` with the project's own checks.
* ``power_grid.rst``: runs 19 and 20, the stronger supply grid, the hold miss that followed
  and the hold ECO stage, and the whole sign-off command on run 20.
* ``views.rst``: the hand-off views checked against flat timing and the routed DEF.
* ``release.rst``: runs 21 and 22, the release sequence, and release 1.0 at commit
  ``9511035``, run 26, release 1.1 at commit ``8d46254``, which rebuilt 1.0 as well, and
  run 32, release 1.2 at commit ``65e49f2``, which rebuilt 1.0 and 1.1 as well, run 36,
  release 1.3 at commit ``57b3646``, which rebuilt 1.0 to 1.2 as well, and run 39, release
  1.4 at commit ``9fe4ed9``, which rebuilt 1.0 to 1.3 as well, run 43, release 1.5 at
  commit ``49320c5``, which rebuilt 1.0 to 1.4 as well, and run 49, release 1.6 at commit
  ``f28299d``, which rebuilt 1.0 to 1.5 as well.
* ``final_checks.rst``: the project's own checks of the final netlist and layout (scan shift,
  reset, rail off, restore, clamps and supplies, BIST, idle power, IR maps), on run 16.
* ``eco_bad_index.rst``: runs 23 to 25, the bad_index ECO of release 1.1: how the plan finds
  the changed cones, the rail-off failure of a shell gate left in the switched region, the
  rebuild of 1.0, and the mutants of the patched design.
* ``grade_1ghz.rst``: runs 27 to 31, the 1 GHz grade: the 1.1 layout at 1.0 ns, the
  synthesis that aimed past the clock, the grade's layout with the 1.1 RTL, the repair of
  the ``scan_mode`` net, and the RTL changes that were tried and not taken.
* ``low_power.rst``: runs 50 to 55, the power recovery of release 1.7: the breakdown of 1.6,
  the first layout, the reader branch and the sizing trials, the first recorded layout, the
  FIFO slot gates and the recorded sign-off.
* ``compact_1ghz.rst``: runs 44 to 48, the compact 1 GHz grade of release 1.6: the first
  layout on the compact plan, the sizing runs on the 1.5 layout, the mend straps, the
  always-on branch, the cause of the hold buffers, the repair margin and the recorded sign-off.
* ``compact.rst``: runs 40 to 42, the compact outline of release 1.5: the spare stage's
  span fault, the first layout and its drop, the floorplan review, the channel density and
  the track snap, the scan_mode slew repair and the recorded sign-off.
* ``table_cut_1ghz.rst``: runs 37 and 38, the metal-only fix of release 1.4: the plan's
  comparison and patches, the faults that the proofs found in the first fixes, the masks
  that the pin of ``reg_wdata[5]`` changes, the review's changes, and the recorded sign-off.
* ``spares_1ghz.rst``: runs 33 to 35, the spare-cell base of release 1.3: the spare stage,
  the naming fault of the tie nets, the review's changes to the stage, the recorded sign-off
  and why the base keeps less setup margin than 1.2.
* ``drc_coverage.rst``: further draws of the DRC deck's windows on the layouts of 1.1 and 1.2,
  how each run's windows are found, and the windows that no draw reached.
