First floorplan and placement
=============================

The first synthesized netlist has 15,922 cells and 11 macros, 10,435 um2 in all, which is
about a third of the planned 48,000 instances. At 52% the core comes out at 168.6 by 121.0 um
(448 rows), not the 200 by 143 um of the plan. The segment buffers keep their 84 um height,
so the pricing band below them shrinks from about 45 um to 25.1 um, and the east half loses
31 um of width.

Run 1: trace stores as an east column
-------------------------------------

The macro planner first stacked the two trace stores on the east edge, flush north, with the
traceback below them. In the smaller core that column reaches down to 37 um and stands beside
the window columns::

    pricing band 25.1 um between the segment buffers and the strip
    macros.py: only 5.9 um between the window and the trace stores

A 5.9 um gap holds no row that gets a tap, and it would be the only way in to the trace
stores' pins. The floorplan stopped there.

Run 2: trace stores as a face-to-face pair
------------------------------------------

We turned the trace stores into a face-to-face pair in the north-east corner, sharing a
16 um channel that opens south onto the traceback corner. The pair is 42 um high, so it
clears the window columns by 5.1 um where the two overlap in x, and the same plan also fits
the planned core. The pair's channel gets the same half-density blockage as the other
channels.

Macro places (lower-left corner, um from the die's corner):

=================  ======  =======  ======
macro              orient  x        y
=================  ======  =======  ======
segment buffer 0   MY        1.080  38.040
segment buffer 1   R0       33.750  38.040
segment buffer 2   MY       50.470  38.040
segment buffer 3   R0       83.160  38.040
literal prices     R0      101.898  18.900
window lanes 0, 1  MY      110.258  18.900, 46.900
window lanes 2, 3  R0      138.618  18.900, 46.900
trace store 0      MY      120.204  80.040
trace store 1      R0      152.948  80.040
=================  ======  =======  ======

The always-on strip takes 44 rows (11.88 um, 9.8% of the rows, 10.0% of the core with the
region's extra row) and holds 695 netlist cells and 226 taps. The scan swap replaced 3,583
flops (3,470 switched on ``clk``, 100 on ``reg_clk``, 13 always-on on ``clk``) and left 24
synchronizer flops plain. The grid joined 19,367 supply pins by script (18,446 on VDD_SW,
921 on VDD_AO) and passed the connection check on all three nets.

Global placement, legalization and a global route for congestion took 17 s on 6 threads
(floorplan, scan swap and grid 6 s together):

========================  ==========
figure                    run 2
========================  ==========
setup WNS, SS             -210.4 ps
setup TNS, SS             -766.9 ps
hold WNS, SS              +18.7 ps
placer density overflow   0.099
router overflow           0 (337 after the first pass)
utilization               54.3%
SLVT share                3.4%
========================  ==========

Worst paths
-----------

Both failing groups come from logic depth, not from the floorplan, and need RTL changes:

* ``u_parse.slot_data`` to ``u_lane[k].s2_offset_code`` (-210 ps in lane 2, -10 and -5 ps in
  lanes 1 and 3). The offset code is found by 17 levels of two-input logic in one cycle,
  about 1.2 ns of cells, and the first net drives four loads at a 232 ps slew. The lane's
  cells are also drawn up into the east segment-buffer channel, so the path runs through
  about 85 um of wire.
* ``u_bist.bist_epat`` to ``u_bist.fail_mask`` (-24 ps). The expected pattern fans out to
  every macro's compare through five buffers (600 ps) and the compare results are reduced in
  the same cycle. A flop on each macro's fail bit would remove it.

The tightest routing area is over the back of segment buffer 3, near the literal macro
(119% of what detailed routing can fill, 5.6% of the die over 100%).

Checks
------

The floorplan check passes on run 2 (0 failures). It was seen to fail on a copy of the
placed DEF with the literal macro mirrored and ``cand_ready`` moved to 60 um::

    FAIL  u_core.u_parse.u_lit_ram.g_256x32.u_ram faces west
    FAIL  u_core.u_parse.u_lit_ram.g_256x32.u_ram pin edge free of other macros
    FAIL  pin cand_ready on the west edge between 0.0 and 13.2 um (at 0.03, 60.00)
    3 failures

The SLVT check passes at 3.4% and failed on a copy with every cell renamed to SLVT (99.95%)
and on a missing file.

Not checked yet: timing with a clock tree, hold at the fast corner, detailed routing, DRC
and the static drop. The bump positions in the grid script fit this die only, and the grid
script stops if a bump falls off its net.
