Floorplan at LANES = 5
======================

With ``LANES`` = 5 the synthesized netlist has 17,765 cells and 12 macros, 11,072.9 um2
in all (8,543.9 um2 of it macros). At 52% and 1.4:1 the core is 172.206 by 123.660 um
(458 rows), and the die 174.366 by 125.820 um. The strip keeps 46 rows (12.42 um, 10.0% of
the rows and 10.3% of the core with the region's extra row) and holds 698 netlist cells and
236 taps. The scan swap replaced 3,923 flops and left 24 synchronizer flops plain.

Run 3: the first macro plan
---------------------------

The first plan puts the literal macro west of the window columns and the trace stores as a
face-to-face pair in the north-east corner. The third window row reaches 102.4 um, while the
trace stores start at 81.7 um and take 49.4 um of the 73.3 um east of the segment buffers,
so the two overlap::

    pricing band 27.2 um between the segment buffers and the strip
    macros.py: only -20.7 um between the window and the trace stores

No arrangement of that plan fits this core. The literal macro, the two window columns and
their channel need 47 um, and a trace store with a channel in front of it needs 32.7 um more,
against 73.3 um.

Run 4: window columns with the literal macro on top
---------------------------------------------------

The new plan keeps the segment buffers and the pricing band as they were:

* The west window column holds lanes 0 to 2 and stands back to back with the last segment
  buffer, facing east. The east column holds lanes 3 and 4 and faces west across a 20 um
  channel, which holds the bypass, the recurrence and the minimum over the lanes.
* The literal macro tops the east column and faces west into the same channel, so its read
  data reaches the recurrence without leaving the channel. Its address comes from the
  reader, which sits in the segment-buffer channels to the north-west.
* The trace stores are stacked on the east edge, flush north, and face west across an
  18 um trace channel behind the east column. The traceback takes the 26 um corner below
  them, above the east end of the strip and next to the sequence pins.

Macro places (lower-left corner, um from the die's corner):

=================  ======  =======  =======================
macro              orient  x        y
=================  ======  =======  =======================
segment buffer 0   MY        1.080  40.740
segment buffer 1   R0       33.750  40.740
segment buffer 2   MY       50.470  40.740
segment buffer 3   R0       83.160  40.740
window lanes 0-2   MY      101.898  19.440, 47.440, 75.440
window lanes 3, 4  R0      130.248  19.440, 47.440
literal prices     R0      130.248  75.440
trace stores 0, 1  R0      156.620  40.740, 82.740
=================  ======  =======  =======================

The same planner places ``LANES`` = 3 and 4 in this core, with the literal macro on the
second or third slot of the east column. The gap between the west column and segment
buffer 3 is 2.0 um and is blocked.

Channels and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel must take the hold buffers of the macro inputs that face it. We count the
non-clock macro inputs from the placed netlist (138 on each segment buffer, 142 on each
window macro, 42 on the literal macro, 74 on each trace store) and allow five BUFx2 cells
(0.073 um2 each) for every input. The cell area is that of run 6.

==================  ======  ========  ==========  ============  =============
channel             inputs  area um2  cells um2   hold um2      fill with hold
==================  ======  ========  ==========  ============  =============
segment, west pair     276     1,088         207           101  29%
segment, east pair     276     1,090         267           101  34%
window                 752     1,427         403           274  47%
trace                  148     1,147         280            54  29%
==================  ======  ========  ==========  ============  =============

Every channel stays under the half density that its blockage allows.

Bumps
~~~~~

The bump array is centred east-west on the die, 4 columns by 3 rows at 50 um, with its
lowest row along the middle of the strip (first bump at 12.183, 7.425 um). VSS takes
alternate bumps. The two supply bumps of the lowest row, at 62.183 and 162.183 um, stand
over the strip and take ``VDD_AO``. The other four supply bumps take ``VDD_SW``. The grid
script finds an M9 strap of its own net under every pad and passes the connection check on
all three nets.

Placement with the first placement script (global placement and legalization only):

========================  ==========
figure                    run 4
========================  ==========
setup WNS, SS             -1,375.7 ps
setup TNS, SS             -102,529.9 ps
hold WNS, SS              +26.4 ps
placer density overflow   0.0995
router overflow           0 (11,879 after the first pass)
legalizer displacement    19.6 um average, 135.3 um at most
========================  ==========

The same script gave -878.5 ps and -133,856.8 ps on an earlier invocation, so placement
without repair is not repeatable on this floorplan. Run 5 traces both to the legalizer.

Checks
------

The floorplan check now asks for 14 um of free space in front of every macro's pin edge
(the shortest row that still gets taps), in place of 2 um, and for the window count and the
macro total to agree (3 to 5 window macros, 7 other macros). It reads the half-density
blockages from the floorplan, because the placement script removes them (see the record
Placement repair and the channel blockages). It passes on run 6 with 0 failures. It fails
on a copy of the placed DEF with trace store 0 moved 10 um west and a copy of the floorplan
without its partial blockages::

    FAIL  u_core.u_trace.g_ram\[0\].u_ram.g_256x64.u_ram pin edge faces 14 um free of other macros (not u_core.u_parse.u_lit_ram.g_256x32.u_ram)
    FAIL  no cell within 1.0 um of a macro (1196, such as ['PHY_EDGE_ROW_143_7_Right_1940', ...])
    FAIL  0 half-density blockages over the channels in the floorplan
    3 failures

A missing input fails as well (``FAIL  cannot read the inputs``). The SLVT check is
unchanged. It passes at 2.5% on run 6 and fails on a copy with every RVT cell renamed to
SLVT (97.3%).

Not checked: the bump positions assume that the chip's array can be offset to suit the
block. The static drop, the clock tree and routing are not yet run on this floorplan.
