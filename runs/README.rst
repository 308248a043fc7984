Runs
====

Each row is one run of the flow on the synthesized netlist, at the slow corner with 5% OCV
and ideal clocks unless a record says otherwise. Slacks are in ps, areas in um2. Overflow is
the global placer's density overflow and the global router's remaining overflow after its
extra passes. No run has reached detailed routing, so no DRC count exists yet. From run 3 on
the netlist is built with ``LANES`` = 5. Runs 5 and 6 give the slack after repair, and
their records give it before repair as well.

===  =========================  ========  ==========  =====  =========  ===  ===================
run  stage reached              WNS       TNS         hold   overflow   DRC  area (core, design)
===  =========================  ========  ==========  =====  =========  ===  ===================
1    floorplan, macro planning  n/a       n/a         n/a    n/a        n/a  20,392 core
2    global placement           -210.4    -766.9      +18.7  0.099 / 0  n/a  20,392 core, 11,077
3    floorplan, macro planning  n/a       n/a         n/a    n/a        n/a  21,295 core
4    global placement           -1,375.7  -102,529.9  +26.4  0.100 / 0  n/a  21,295 core, 11,578
5    placement repair           +137.0    0           +25.0  0.099 / 0  n/a  21,295 core, 11,615
6    placement repair           +123.8    0           +25.0  0.099 / 0  n/a  21,295 core, 11,588
===  =========================  ========  ==========  =====  =========  ===  ===================

Records:

* ``floorplan_first.rst``: runs 1 and 2, the first floorplan and placement of the synthesized
  netlist at ``LANES`` = 4.
* ``floorplan_lanes5.rst``: runs 3 and 4, the macro plan for five window macros and the
  bumps of the new die.
* ``placement_repair.rst``: runs 5 and 6, repair after placement, the domains of new cells
  and the channel blockages.
