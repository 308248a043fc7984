Clock tree and routing
======================

The clock tree stage (``flow/cts.tcl``) and the routing stage (``flow/route.tcl``) take the
placed design to a routed and filled database, DEF and netlist under ``build/final``, and
``flow/gds.py`` streams the GDS. Both stages load the slow and the fast corner together, so
setup is repaired at SS and hold at FF in one session. Runs 9 to 16 are on the run 8
placement, and from run 12 on a floorplan whose macros sit on the M4 tracks.

Clock tree
----------

The tree is built as follows:

* The macro clock pins leave their gates before the tree is built and come back after it,
  each macro behind a BUFx16f of its own.
* The always-on ``clk`` flops (the ``clk`` part of ``u_power``, its synchronizers and
  chain 9, 21 clock pins) hang on a buffer of their own in the strip next to the ``clk``
  pin. The builder balances that branch with buffers that the domain rule keeps in the
  strip on ``VDD_AO``. The ``reg_clk`` tree has only always-on sinks and stays in the strip.
* Every clock and repair buffer is assigned to its region before each detailed placement,
  by the rule of flow/domains.tcl, and every cell, tap and fill is then joined to its
  region's supply and counted. A check walks back from each CLK and SE pin of an always-on
  cell to its port and stops the stage if a switched cell lies on the way. It failed on a
  copy of the tree with the always-on root buffer taken out of the strip (21 pins).
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), the SDC is read
  again with ``::clock_tree_built`` set, so that port delays count from the mean arrival,
  and hold is repaired at FF with a margin of 10 ps, because the macros ask 50 ps of hold
  from a typical-only view.

Run 9: macros clocked late
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder took each macro's gate for a sink and placed it at the registers' latency. The
gate then drove the macro pins alone, 25 fF each, and came out late and slow::

    2   51.21  776.05  366.27  750.84 ^ u_core.u_parse.u_window.u_macro[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                582.46   12.98  763.82 ^ u_core.u_parse.u_window.u_macro[0].g_64x64.u_ram/rclk (fakeregfile_64x64)
       -302.99   slack (VIOLATED)

Hold at the macro inputs missed by up to 363 ps, and hold repair put in 4,930 buffers.

Run 10: macro clocks balanced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro now has a BUFx16f behind its gate. The stage then moves each macro gate up its
branch, past buffers only, to the net from which the macro best meets the registers' mean
arrival, and feeds the gate from that net through a BUFx6f at the net's driver. A first try
without that buffer hung nine gates on one upper net. That net slowed, and the
``cand_valid`` watcher behind it came 73 ps after the mean, over the port-register limit.

==================================  ===========  ===========
figure                              run 9        run 10
==================================  ===========  ===========
macro clock arrival, SS             453-557 ps   362-420 ps
register mean arrival, SS           366 ps       367 ps
hold WNS before repair, FF          -363.0 ps    -80.3 ps
hold buffers                        4,930        1,055
setup WNS after repair, SS          +36.8 ps     +45.3 ps
==================================  ===========  ===========

Routing
-------

Run 11: pins off the tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing closed with no overflow and +109 ps at SS, and detailed routing stopped at
once::

    [ERROR DRT-0073] No access point for u_core.u_ingress.g_ram\[2\].u_ram.g_256x128.u_ram/rd_out[0] (fakeram_256x128).
    2045 pins have none ... 2045 pins of blocks lie on no track of their layer

The macro pins are on M4 at the pitch of its tracks from the macro's origin, and the macro
planner had placed the macros on the row grid only (41.820 um is not a multiple of 48 nm).
``flow/macros.py`` now moves each macro down to the nearest M4 track.

Run 12: stacked macros too close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the macros on the tracks the route closed but for four M4 spacing markers, all at the
seams of stacked macros (28 um window macros cannot both abut and sit on the track)::

    1 at ( 102.00 47.44 ) - ( 110.16 47.47 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 157.54 83.81 ) - ( 157.56 83.86 ): pins or wires hemmed in by obstructions or supply wires

The planner now takes each stack from the top and leaves 0.5 um between stacked macros. The
fill step also stopped, since the rows next to LVT and SLVT cells need filler of the same
threshold voltage; the fill list now names all three.

Runs 13 and 14: closed, and the hold padding at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13 routed with no marker. Hold repair on the global routes, with a margin of 5 ps,
padded every end under it and put in 844 buffers for 14 ends that missed. From run 14 on
only the ends under the margin are padded (21 buffers).

Runs 15 and 16: port buffers and the port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run on run 14 failed two items::

    FAIL  electrical   12 of 13 items passed, 158 s
            fail port_buffers: 177 ports meet logic with no buffer or pad between: cand_data[0], ...
    FAIL  slack        32 of 36 items passed, 160 s
            fail hold/func/FF: -0.009448 ns (at least 0), scan_in[0] to u_core.u_parse.length_price[59]$_SDFFE_PP0P_/SI

* Placement now buffers every input, and ``scan_mode`` by name, since port buffering skips a
  port under case analysis (run 15). The sign-off run on run 15 passed ``slack`` but still
  found 76 ports without a buffer: the outputs that a clamp drives and ``cand_valid``, whose
  first cell is its clamp. The port buffering skipped them because the clamps are kept
  cells, so from run 16 on the kept cells are released while the buffers go in (160 input
  and 112 output buffers). The output buffers follow their clamps into the strip.
* Port delays count from the register nearest the mean arrival, and the routing stage had
  read the SDC before any wire was estimated, so it picked another register than sign-off
  does, and hold from ``scan_in[0]`` and ``scan_in[1]`` to the first flops of their chains
  missed by 9.4 ps at FF. From run 15 on the routing stage reads the SDC after the
  placement estimate and pads hold to the clock tree stage's 10 ps.

======================================  ==========  ==========  ==========  ==========
figure                                  run 13      run 14      run 15      run 16
======================================  ==========  ==========  ==========  ==========
setup WNS, SS, global route             +117.8 ps   +117.8 ps   +29.4 ps    +110.8 ps
hold WNS, FF, global route              0.0 ps      0.0 ps      -12.1 ps    -11.3 ps
hold buffers, clock tree stage          1,273       1,273       854         863
hold buffers, global route              844         21          70          98
global route overflow                   0           0           0           0
router markers                          0           0           0           0
setup WNS, SS, routed and extracted     +123.3 ps   +123.4 ps   +100.7 ps   +113.6 ps
setup TNS, SS                           0           0           0           0
hold WNS, FF, routed and extracted      +4.9 ps     +4.2 ps     +9.5 ps     +9.3 ps
clock skew at registers, SS             40.9 ps     40.9 ps     35.2 ps     32.6 ps
mean clk arrival, SS                    382.7 ps    382.7 ps    378.4 ps    378.8 ps
port registers from the mean, SS        31.1 ps     31.2 ps     25.8 ps     23.3 ps
largest register clock slew, SS         37.8 ps     37.8 ps     37.5 ps     37.5 ps
largest macro clock slew, SS            50.6 ps     50.6 ps     50.6 ps     50.6 ps
design area (cells and macros)          11,905 um2  11,905 um2  11,900 um2  11,904 um2
======================================  ==========  ==========  ==========  ==========

The flow's figures come from the router's extraction with both corners loaded. The
``reg_clk`` tree has 1.3 ps of skew and 109 ps of latency at SS. Run 16 has 323,372
instances: 22,491 cells, 3,521 taps and end caps, 12 macros and 297,348 fill cells (70,105
of them in the strip on ``VDD_AO``). Placement, clock tree and routing took 51 s on 8
threads, the GDS and the picture 16 s.

Sign-off on run 16
------------------

``signoff run signoff/bop_engine.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna``
on run 16 (6 minutes) passes every item that it ran::

    PASS  electrical   13 of 13 items passed, 143 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  routing      5 of 5 items passed, 217 s
    PASS  clocks       16 of 16 items passed, 342 s
    figures: ... setup_slack_ns=0.12761 hold_slack_ns=0.005236

==================================  ===============
figure (sign-off extraction)        run 16
==================================  ===============
setup WNS, worst mode and corner    +127.6 ps
hold WNS, worst mode and corner     +5.2 ps
clk mean arrival, SS / TT / FF      385 / 278 / 216 ps
clock skew at registers             51.4 ps
port registers from the mean        41.8 ps (limit 62.5)
clock pin slew at TT                25.3 ps (limit 60)
router markers                      0
placed cells                        22,491
utilization                         55.1%
==================================  ===============

The antenna check does not apply, since the kit has no antenna rules.

Not checked
-----------

* DRC, LVS, power and static drop (not part of this run of the sign-off command).
* The scan shift simulation through the chains, and the equivalence of the routed
  netlist.
* The macro timing views are typical only, so every figure that rests on them is an
  estimate.
