Integration notes for bop_engine
================================

``bop_engine`` is the backward optimal parser of one compression engine. The
chip has eight engines and places one instance of the block in each. It is a
flat hard block in ASAP7 with two clocks, two resets and two supplies. The core
(``u_core`` and its 12 SRAM macros) runs on ``VDD_SW``, which the board
switches off while the host idles compression. The register shell, the power
handshake and the clamps run on ``VDD_AO`` in a strip along the south edge,
which must stay powered whenever the chip is.

Release 1.0 is the layout of run 22, a ``make signoff`` from a clean checkout
of the release commit that the README names, followed by ``make views``,
``make check-views`` and the sign-off command's release run. Release 1.1 is the
layout of run 26, the same sequence for both releases on its own release
commit, and release 1.2 the layout of run 32, the same sequence for all three.
Release 1.3 is the layout of run 36, the same sequence for all four,
release 1.4 the layout of run 39, the same sequence for all five, and release
1.5 the layout of run 43, the same sequence for all six, and release 1.6 the
layout of run 49, the same sequence for all seven.
Runs are named by their number in the run table. Port
behaviour is defined in the interface specification and is not repeated here.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, ``ERROR.bad_index``. Its
layout is the 1.0 layout with 66 cells added and 37 removed, every other cell
in its place, and the nets of the changed cones routed again. The pins, their
shapes and order, the outline, the clock tree's cells and the supply grid are
those of 1.0, and the sign-off configuration of 1.1 holds them so. The chip
team can swap the 1.1 views for the 1.0 views without a change at the top.

At the register port:

* ``ERROR`` bit 4 (``bad_index``) is set when the engine takes a table beat
  whose index is out of range, and reads and clears like the other bits.
  Firmware that writes ``0xF`` to clear ``ERROR`` should now write ``0x1F``.
* A power-down waits until every event has reached ``ERROR`` and until
  ``cand_ready`` is low, so ``pwr_ack`` can fall later than in 1.0, by the
  time of one status transfer. In 1.0 a beat taken in the first cycle of the drain could
  be reset away with the core, and an event in the last cycles of the drain
  could be lost. The interface specification gives the rules.

Nothing else changes at the ports. The views of both releases are built by
``make views`` (``build/views`` for 1.0, ``build/bad_index/views`` for 1.1).

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 is a faster bin of release 1.1, for a ``clk`` of 1 GHz. It has the
function of 1.1, ``bad_index`` included, and its synthesized netlist is proved
equal to the RTL of 1.1. It keeps the die, every pin with its shape, layer
and place, the pin order, the strip, the bumps and the supply straps on M8
and M9, and its sign-off configuration holds the ports, pins, pin order and
outline to the 1.1 layout, so it drops into the chip floorplan in place of
the 800 MHz part. The cells, the clock tree and the routing are its own. Its
views are built by ``make grade-views`` into ``build/1ghz/views``, with the
same files and names as those of 1.0.

Nothing changes at the pins, the register port or in the cycles of any
transfer. What the chip team sees differently:

=======================================  ==============================  ===============================
item                                     release 1.1                     release 1.2
=======================================  ==============================  ===============================
``clk`` in ``func``                      800 MHz                         1 GHz
``reg_clk``, and both clocks in shift    200 MHz, 100 MHz                the same
stream input and output budgets          500 ps and 560 ps               400 ps and 448 ps
register port, handshake, scan budgets   2.5 ns                          the same
reset and crossing bounds (block)        1.25 ns                         1.0 ns
scan data and controls in ``func``       three ``clk`` cycles setup      four cycles setup, three hold
``clk`` mean arrival at SS, TT, FF       385, 275, 213 ps                346, 248, 191 ps
setup at SS, hold at FF                  +66.7 ps, +7.8 ps               +122.7 ps, +8.8 ps
workload power at TT                     45.40 mW                        56.46 mW
idle cell power, both streams idle       0.385 mW, 5.2% of full load     0.484 mW, 5.1% of full load
static drop, ``VDD_SW`` and ``VDD_AO``   1.20%, 0.28%                    1.49% (10.42 mV), 0.35%
=======================================  ==============================  ===============================

* Timing views: the Liberty files of 1.2 are written from its own layout and
  carry its own clock-tree path arcs and port timing. They must replace
  those of 1.1 together with the SDC, because the budgets of the stream ports
  follow the period.
* Power: the macros' clock energy and the stated macro power both scale with
  the clock, so the workload power rises by about a quarter. The drop maps in
  ``build/1ghz/views/drop`` are at the grade's workload power, with the stated
  macro power scaled to 1.875, 1.875, 1.0 and 0.75 mW.
* The grade was built from the same RTL as 1.1. Its power-up, reset lengths
  in cycles, power handshake and scan chains behave as those of 1.1, and the
  reset lengths in time are a fifth shorter at the faster clock.

Release 1.3, the spare-cell base
--------------------------------

Release 1.3 is release 1.2 with 34 groups of spare cells built into its
layout, so that a logic fix found after tapeout can be made in metal alone. It
is the tapeout base of the 1 GHz grade. Its synthesized netlist, constraints,
clock, die, pins with their shapes, layers and places, pin order, strip, bumps
and straps are those of 1.2, and its sign-off configuration
(``signoff/bop_engine_1ghz_spares.toml``) holds the ports, pins, pin order and
outline to the 1.2 layout. It drops into the chip floorplan in place of 1.2 or
of the 800 MHz part. Its views are built by ``make spares-views`` into
``build/1ghz_spares/views``, with the same files and names as those of 1.0.

Nothing changes at the pins, the register port or in the cycles of any
transfer. What the chip team sees:

=======================================  ==============================  ===============================
item                                     release 1.2                     release 1.3
=======================================  ==============================  ===============================
spare groups                             none                            29 switched, 5 in the strip
spare cells                              none                            510 (68 flops), all free
setup at SS, hold at FF                  +122.7 ps, +8.8 ps              +77.2 ps, +5.8 ps
port registers from the mean             22.5 ps                         26.3 ps
workload power at TT                     56.46 mW                        56.40 mW
idle cell power, both streams idle       0.484 mW, 5.1% of full load     0.465 mW, 4.9% of full load
static drop, ``VDD_SW`` and ``VDD_AO``   1.49%, 0.35%                    1.49% (10.41 mV), 0.25%
=======================================  ==============================  ===============================

* The spares are RVT cells tied within their group, with every output open.
  They add no clock sink and no toggling net. Switched spares are named in
  ``u_core`` (``u_core.spare_gNN_*``) and strip spares at the top
  (``spare_gNN_*``), so the flat-netlist UPF of the views puts each in the
  domain of its rows. The spare flops are in no scan chain, and their
  ``QN`` is unknown in any simulation.
* Every placed cell lies within 25 um (Manhattan) of a group of its own
  domain. ``build/1ghz_spares/pnr/build/final/spares.txt`` lists every spare
  by type, place and domain, and for each spare flop the nearest clock leaf
  of every clock gate, of the ungated ``clk`` and of ``reg_clk`` in its own
  domain.
* A metal-only fix on this base will be a script on the routed database that
  maps the changed cone onto free spares of the cone's own domain, clocks a
  used flop from a leaf of its registers' own gated branch, stitches it into
  a chain of its domain and clock, and routes only the changed nets with
  every other net held. It will be signed off under a configuration of its
  own whose ``[frozen]`` table keeps the base layers, the clock tree (with
  the added flops listed), the ports, pins, pin order and outline. The chip
  team then receives new views and a GDS whose base layers equal those of
  1.3. No such fix has been made yet.

Release 1.4, the table_cut fix
------------------------------

Release 1.4 is release 1.3 with one logic fix made in metal alone: ``ERROR``
bit 5, ``table_cut``, and the revision 0x02 in ``ID`` bits 7:0. Every cell of
1.3 keeps its place and master, and only wiring changes. The die, the pins
with their shapes, layers and places, the pin order, the strip, the bumps, the
supply grid and the clock tree's cells are those of 1.3, and the sign-off
configuration (``signoff/bop_engine_1ghz_table_cut.toml``) holds them so. Its
views are built by ``make tc-views`` into ``build/1ghz_table_cut/views``, with
the same files and names as those of 1.0.

At the register port:

* ``ERROR`` bit 5 (``table_cut``) is set when a table beat closes a segment
  that holds records, that is, a price-table load in mid-frame. It reads,
  clears and survives a power-down like the other bits. Firmware that writes
  ``0x1F`` to clear ``ERROR`` should now write ``0x3F``. A load right after a
  segment's 512th record, or after a record with ``cand_last``, cuts nothing
  and is not reported.
* ``ID`` reads 0x02 in bits 7:0 (0x01 up to 1.3), so software can tell the
  releases apart.
* ``reg_wdata[5]``, which no release before 1.4 read, now clears bit 5. Its
  pin keeps its place and layer.

Masks. The fix changes the wiring on M1 to M5 and the vias V1 to V4, and one
via stack from M5 up to the pin of ``reg_wdata[5]``, which lies on M7. The
masks that change are therefore M1 to M7 and V1 to V6. The base layers, M8,
M9 and V7 to V9 are those of 1.3 and can be reused. Apart from that pin, no
net of 1.3 moved on M6 or M7.

==========================================  ===============================  ===============================
item                                        release 1.3                      release 1.4
==========================================  ===============================  ===============================
spare cells used                            none                             27 of 510 (3 flops)
nets changed                                none                             75
setup at SS, hold at FF                     +77.2 ps, +5.8 ps                +77.0 ps, +5.8 ps
port registers from the mean                26.3 ps                          25.7 ps
slowest clock pin at TT                     26.4 ps                          28.6 ps
workload power at TT                        56.40 mW                         56.40 mW
==========================================  ===============================  ===============================

The scan chains keep their ports. Chain 0 gains the pending flop of
``table_cut`` and chain 8 the shell's two new flops:

=======  ======  ===========  =====================  =========================
chain    domain  clock        flops in 1.4           end to end in 1.4
=======  ======  ===========  =====================  =========================
0        PD_SW   ``clk``      477                    inverts
1 to 6   PD_SW   ``clk``      476                    does not invert
7        PD_SW   ``clk``      477                    inverts
8        PD_AO   ``reg_clk``  108                    does not invert
9        PD_AO   ``clk``      13                     inverts
=======  ======  ===========  =====================  =========================

Release 1.5, the compact outline
--------------------------------

Release 1.5 has the function of release 1.4 at 800 MHz on a smaller die. The
register map is that of 1.4: ``ERROR`` bit 4 (``bad_index``) and bit 5
(``table_cut``) behave as in 1.4, and ``ID`` reads 0x02 in bits 7:0 in both
releases, so software tells 1.5 from 1.4 by the part it is fitted to, not by
the register. The clocks, modes, port budgets, corners and the cycles of every
port are those of 1.1, and the sign-off configuration is
``signoff/bop_engine_compact.toml``. Its views are built by ``make
compact-views`` into ``build/compact/views``, with the same files and names as
those of 1.0. The layout is its own and carries 26 spare groups (390 cells,
52 flops) for later fixes in metal, listed with their places in the final
folder's ``spares.txt``.

==========================================  =================================  ===============================
item                                        release 1.4                        release 1.5
==========================================  =================================  ===============================
die (outline)                               175.338 x 126.900 um, 22,250 um²   163.080 x 116.100 um, 18,934 um²
core, lower-left at (1.08, 1.08)            173.178 x 124.740 um               160.920 x 113.940 um
always-on strip                             y = 1.08 to 13.77 um               the same, 160.92 um wide
core clock                                  1.0 ns                             1.25 ns
setup at SS, hold at FF                     +77.0 ps, +5.8 ps                  +126.6 ps, +7.7 ps
port registers from the mean                25.7 ps                            44.6 ps
slowest clock pin at TT                     28.6 ps                            27.1 ps
workload power at TT                        56.40 mW                           45.74 mW
idle standard-cell share                    5.0%                               5.2%
drop ``VDD_SW``, ``VDD_AO``                 1.49%, 0.25%                       1.79%, 0.28%
bumps ``VDD_SW``, ``VDD_AO``, ``VSS``       4, 2, 6                            3, 2, 4
spare groups                                34 (27 spares used)                26, all free
==========================================  =================================  ===============================

Pins. Every port keeps its side, layer and shape, and each side keeps the
order of 1.1 (and so of 1.2 to 1.4). The places along each side move with the
outline. Pin centres are in um from the die's south-west corner:

======  =====  ===============================================  ========================================
side    pins   release 1.1 to 1.4                               release 1.5
======  =====  ===============================================  ========================================
west    132    ``cand_ready`` at y = 12.972, the rest 14.508    ``cand_ready`` unchanged, the rest 14.508
               to 40.720 (M4 and M6)                            to 29.968 (M4 and M6)
south   104    x = 2.028 to 173.292 (M5 and M7), ``clk`` at     x = 2.028 to 161.052, ``clk`` at 81.516
               87.660
east    67     y = 9.360 to 12.972, within the strip            unchanged, at x = 163.080
======  =====  ===============================================  ========================================

Same-layer pins keep at least two tracks between them (0.096 um on M4 and M5,
0.128 um on M6 and M7). The chip's routes to the block keep their order along
each side but not their places, and the block's abstract has its own outline
and pin places. ``make compact-check-views`` holds the abstract's pins of
each side to the order of the 1.1 abstract.

Bumps. The same 50 um array of 16 um pads covers the smaller die as 3 x 3
bumps. The strip row holds two ``VDD_AO`` bumps and one ``VSS``, so ``VDD_SW``
has three bumps against four on 1.0 to 1.4:

===========  ============  ============  ============
row          x = 31.540    x = 81.540    x = 131.540
===========  ============  ============  ============
y = 107.425  ``VDD_SW``    ``VSS``       ``VDD_SW``
y = 57.425   ``VSS``       ``VDD_SW``    ``VSS``
y = 7.425    ``VDD_AO``    ``VSS``       ``VDD_AO``
===========  ============  ============  ============

Each instance must be placed with a ``VDD_AO`` bump centre at (31.540, 7.425) um
from its origin. The drop above was taken with the bumps there, each pad
feeding the M9 straps of its net under it at up to three points. The grid has
the layers, widths and pitches of 1.0.

What the chip team sees differently from 1.4:

* a smaller outline with other pin places, the same order, and a 3 x 3 bump
  map with three ``VDD_SW`` bumps;
* the core clock at 800 MHz, not 1 GHz, with the port budgets of 1.1;
* a layout of its own, so none of the masks of 1.4 can be reused;
* 26 free spare groups, where 1.4 has used 27 spares of 1.3's 34 groups;
* the scan chains of its own layout, ten as before:

=======  ======  ===========  =====================  =========================
chain    domain  clock        flops in 1.5           end to end in 1.5
=======  ======  ===========  =====================  =========================
0 to 2   PD_SW   ``clk``      476                    does not invert
3        PD_SW   ``clk``      477                    inverts
4 to 6   PD_SW   ``clk``      476                    does not invert
7        PD_SW   ``clk``      477                    inverts
8        PD_AO   ``reg_clk``  108                    does not invert
9        PD_AO   ``clk``      13                     inverts
=======  ======  ===========  =====================  =========================

Release 1.6, the compact 1 GHz grade
------------------------------------

Release 1.6 has the function of release 1.5 for a 1.0 ns core clock. The
register map is that of 1.4 and 1.5, and ``ID`` reads 0x02 in bits 7:0, so
software tells 1.6 from 1.5 by the part it is fitted to. The die, the pins
with their sides, layers, shapes, order and places, the strip and the bump map
are those of 1.5, so a chip floorplan made for 1.5 takes 1.6 unchanged. The
clocks, modes, port budgets and corners are those of 1.2, and the sign-off
configuration is ``signoff/bop_engine_compact_1ghz.toml``. Its views are
built by ``make compact-1ghz-views`` into ``build/compact_1ghz/views``, with
the same files and names as those of 1.0, and ``make
compact-1ghz-check-views`` holds the abstract's outline and pins equal to the
1.5 abstract. The layout is its own and carries 25 spare groups (375 cells, 50
flops), listed with their places in the final folder's ``spares.txt``.

==========================================  ===============================  ===============================
item                                        release 1.5                      release 1.6
==========================================  ===============================  ===============================
die, core, strip, pins, bumps               see release 1.5 above            equal to 1.5
core clock                                  1.25 ns                          1.0 ns
stream ports, input and output budgets      500 ps, 560 ps                   400 ps, 448 ps
setup at SS, hold at FF                     +126.6 ps, +7.7 ps               +122.8 ps, +5.2 ps
port registers from the mean, worst class   44.7 ps (ready and valid, SS)    27.2 ps (scan chain ends, FF)
slowest clock pin at TT                     27.1 ps                          26.5 ps
workload power at TT                        45.74 mW                         56.35 mW
idle standard-cell share                    5.2%                             4.8%
drop ``VDD_SW``, ``VDD_AO``                 1.79%, 0.28%                     1.74%, 0.15%
spare groups                                26, all free                     25, all free
==========================================  ===============================  ===============================

What the chip team sees differently from 1.5:

* the core clock at 1 GHz, with the grade's port budgets of 400 ps in and
  448 ps out on both streams, and the register port, handshake and scan
  unchanged;
* about 23% more power on ``VDD_SW`` at the workload, which the grid takes
  with one more ``VDD_SW`` strap in every 5.4 um pitch on M7 over the east
  part of the die and on M6 over the band above the strip, so the drop stays
  under that of 1.5 with the bumps where they were;
* port registers of every class within 30 ps of the mean clock arrival at
  every corner, the always-on branch that carries the clamp enable one
  buffer later than on 1.5;
* a layout of its own, so none of the masks of 1.5 can be reused, with the
  same ten scan chains and lengths as 1.5 (chains 0 to 7 of 476 or 477 flops,
  chain 8 of 108 on ``reg_clk`` and chain 9 of 13 on the always-on ``clk``
  branch), re-stitched by place.

Release 1.7, the power recovery of the compact 1 GHz grade
----------------------------------------------------------

Release 1.7 is release 1.6 with its workload power recovered. The function,
the register map, ``ID`` (0x02 in bits 7:0), the clocks, modes, port budgets
and corners are those of 1.6, and so are the die, the pins with their sides,
layers, shapes, order and places, the strip, the bump map and the grid with
the mend straps of 1.6. A chip floorplan made for 1.6 (or 1.5) takes 1.7
without a physical change, but the chip's clock tree must be balanced again
for it (below). The sign-off configuration is
``signoff/bop_engine_compact_1ghz_low_power.toml``. Its views are built by
``make low-power-views`` into ``build/low_power/views``, with the same files
and names as those of 1.0, and ``make low-power-check-views`` holds the
abstract's outline and pins equal to the 1.6 abstract. The layout is its own
and carries 26 spare groups (390 cells, 52 flops), listed with their places in
the final folder's ``spares.txt``.

==========================================  ===============================  ===============================
item                                        release 1.6 (run 48)             release 1.7 (run 55)
==========================================  ===============================  ===============================
die, core, strip, pins, bumps, grid         equal to 1.5                     equal to 1.6
core clock, port budgets                    1.0 ns, 400 ps in, 448 ps out    the same
mean ``clk`` arrival at SS, TT, FF          323.7, 231.2, 178.5 ps           392.2, 279.7, 215.3 ps
workload power at TT                        56.35 mW                         51.13 mW
standard-cell power at TT                   9.41 mW                          8.56 mW
idle standard-cell power                    0.454 mW (4.8%)                  0.552 mW (6.5%)
setup at SS, hold at FF                     +122.8 ps, +5.2 ps               +74.4 ps, +6.5 ps
port registers from the mean, worst class   27.2 ps (scan chain ends, FF)    27.7 ps (scan chain ends, SS)
spare groups                                25, all free                     26, all free
==========================================  ===============================  ===============================

What the chip team sees differently from 1.6:

* 5.2 mW less on ``VDD_SW`` at the workload, 9.3% of the engine's power,
  most of it from the window macros' read clocks, which now stop in cycles
  without a read, and 0.1 mW more when both streams idle, from the longer
  clock root;
* a clock insertion 68.5 ps longer at SS, 48.5 ps at TT and 36.8 ps at FF,
  because the gates of the FIFO slots add a gate level below the traceback's
  gate and the tree balances every other branch to it. The port delays count
  from the block's mean arrival, so a chip tree balanced for 1.6 would
  capture ``cand_data`` about 37 ps late at FF, far past the +6.5 ps of input
  hold, and the outputs would lose about 68 ps of setup at SS. The chip tree
  must balance each engine's ``clk`` pin again from the 1.7 timing views, which
  carry the longer tree;
* less setup margin inside the block (+74.4 ps at SS against +122.8 ps),
  since the slack was given back for power;
* a layout of its own, so none of the masks of 1.6 can be reused, with ten
  scan chains of the same lengths, re-ordered by clock-gate branch and then by
  place, so the chain listing differs from that of 1.6.

Outline and placement
---------------------

========================  ==================================================
item                      value (run 22)
========================  ==================================================
die (outline)             175.338 x 126.900 um, 22,250 um²
core                      173.178 x 124.740 um, lower-left at (1.08, 1.08)
always-on strip           full core width, y = 1.08 to 13.77 um
signal routing            M1 to M7 (the router used M2 to M7)
supply                    straps on M8 and M9, supply pins on M9
signal pins               M4 and M6 on the west and east edges, M5 and M7
                          on the south edge, none on the north edge
========================  ==================================================

The abstract obstructs M1 to M9 over the whole outline, so chip wires go round
the block and meet its pins at the die edge. No pin lies within 2 um of a
corner. The block's position is set by the bump array (see Bumps).

Every instance is placed in R0, the only orientation that was built, timed and
analysed for drop. Turning by 90 or 270 degrees is ruled out by the kit's
preferred layer directions. MY swaps the stream sides and the ``VDD_AO`` bump
columns, and MX and R180 put the strip on the north edge. None of them has
been checked.

Hand-off views
--------------

=========  ===============================================  ==================
view       file in ``build/views``                          corner and mode
=========  ===============================================  ==================
GDS        ``bop_engine.gds``                               all
netlist    ``bop_engine.v``                                 all
netlist    ``bop_engine_pg.v``, with supply ports and ties  all
DEF        ``bop_engine.def``                               all
UPF        ``bop_engine.upf``, for the final netlist        all
UPF        ``bop_engine_rtl.upf``, for the RTL              all
abstract   ``bop_engine.lef``                               all
Liberty    ``bop_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``  one per corner,
                                                            func
Liberty    ``bop_engine_shift_SS.lib``, ``_TT.lib``,        one per corner,
           ``_FF.lib``                                      shift
SPEF       ``bop_engine_SS.spef``, ``_TT.spef``,            one per corner
           ``_FF.spef``
SDC        ``bop_engine_func.sdc``                          func
SDC        ``bop_engine_shift.sdc``                         shift
drop maps  ``drop/ir_vdd_sw.png``, ``drop/ir_vdd_ao.png``,  func, workload
           each pin's voltage in ``drop/*.voltage.csv``     power at TT
=========  ===============================================  ==================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
``make signoff`` rebuilds the layout, runs the sign-off command and then the
final-netlist checks. ``make views`` then writes every view above into
``build/views`` from the routed database, the timing views one corner a
session, and the drop maps from the sign-off command's drop analysis of that
layout. ``make check-views`` compares the Liberty views with flat timing of
the routed block and the abstract with the routed DEF, and then holds the
UPF, the power and ground netlist, the Liberty supplies and the abstract's
supply pins against the DEF and the final netlist (run record Hand-off views
against the routed layout). None of the views is committed.

The views of an ECO layout are written and checked by the same targets, given
the layout's folder, a folder for the views and its own sign-off
configuration. For release 1.1 ``make eco-views`` and ``make eco-check-views``
do so, into ``build/bad_index/views`` and ``build/bad_index/view_checks``.

* The GDS holds the four macro masters as empty cells, because the kit ships
  no layout for its fake memories. The chip's GDS merge must supply them.
* The netlist is flat, with the hierarchy kept in escaped instance names
  (``u_core.u_parse...``), and it has no supply ports. ``bop_engine_pg.v``
  is the same netlist with the ports ``VDD_SW``, ``VDD_AO`` and ``VSS`` and
  every supply pin tied, for LVS and power-aware simulation (see Supplies of
  the views).
* The kit has one set of wire RC, so the three SPEF files from the flow's
  extraction hold the same parasitics, up to rounding.
* Each mode has its own Liberty views, because ``scan_mode`` opens the clock
  gates and takes the resets from the pins, which moves the clock arrivals
  and the reset paths. The views leave out exceptions
  given with ``-to`` (the ``scan_out`` multicycles and the crossing bounds),
  so they can be tighter than the block there. Their area (11,625 um²)
  counts cells and macros, not the outline.
* Both SDC files are written by the timer from the source constraints, so
  they hold plain commands and need none of the project's scripts. The source
  file sets the port budgets with a helper of the sign-off command.

Power intent
------------

=======  ============================================  ==============  =================
domain   contents                                      supply set      region
=======  ============================================  ==============  =================
PD_AO    ``u_regs``, ``u_power``, ``u_iso``, the       SS_AO (VDD_AO,  south strip
         ``reg_clk`` tree, the always-on ``clk``       VSS)
         branch, the port buffers
PD_SW    ``u_core`` and its 12 macros                  SS_SW (VDD_SW,  rest of the core
                                                       VSS)
=======  ============================================  ==============  =================

Both rails run at 0.7 V, so there are no level shifters. ``VDD_SW`` is
switched on the board, and the block holds no power switch. The UPF allows
``PD_SW`` to be off only while the isolation request of ``u_power`` is set.
``VSS`` is common to both domains and is joined in metal inside the block.

ASAP7 has no isolation cell, so every signal that leaves ``u_core`` passes a
kept AND2 (clamp 0) or OR2 (clamp 1) on ``VDD_AO`` in ``u_iso``. The UPF names
these cells in its isolation strategies, and nothing is inserted. The clamp
enable is the isolation request of ``u_power`` ANDed with NOT ``scan_mode``.
The final-netlist check found 111 clamps, all as the UPF states (run 22).

=================================================================  =====  ==========================
signals                                                            clamp  crossing
=================================================================  =====  ==========================
``cand_ready``, ``seq_valid``, ``seq_data``, ``seq_last``,         0      core to output port
``scan_out[7:0]``
``drained``, ``stat_req``, ``stat_data``                           0      core to always-on logic
``core_idle``                                                      1      core to always-on logic
``cand_valid``                                                     0      input port to core
=================================================================  =====  ==========================

``reg_ack``, ``reg_rdata``, ``pwr_ack``, ``pwr_idle`` and ``scan_out[9:8]``
come from always-on logic and stay live with the rail off. Every output is
driven from ``VDD_AO``. The inputs ``cand_data``, ``cand_table``,
``cand_last``, ``seq_ready`` and ``scan_in[7:0]`` are received by cells on
``VDD_SW`` and may stay driven while the rail is off. All other inputs are
received on ``VDD_AO``. ``reg_wdata[31:5]`` are not connected inside the
block and can be tied off at the top.

Supplies of the views
---------------------

The chip team gets the flat final netlist with a UPF written for it, not a
hierarchical netlist. The UPF then names the very instances that were placed,
routed and signed off, and every name in it can be checked against the layout.
``scripts/supply_views.py`` reads the RTL's UPF through Tcl and writes each of
its commands again with flat names:

* ``PD_AO`` keeps ``.``, so the ports and every instance that is not listed
  belong to it.
* ``PD_SW`` lists every instance outside the ``PD_AO`` group of the routed
  DEF, with fill, taps and the 12 macros. The file is about 5 MB for that
  reason.
* Each isolation strategy names its existing clamps. Its elements are the
  switched pins of each crossing, which are the driving pin for a core output
  and the receiving pin for ``cand_valid``. Its isolation signal is the net on
  the clamps' B pins. The router buffered the enable of ``seq_data``, so that
  strategy is split into ``iso_seq_data_0`` to ``_3``, one for each enable net.
* The state ``CORE_OFF`` reads the isolation request as the net on the input of
  ``u_iso.u_clamp_and`` that does not come from ``scan_mode`` (``_002_`` in
  release 1.0).
* ``set_port_attributes`` gives every output its driver supply and every
  connected input its receiver supply, as the layout has them.

Escaped names keep their backslash and closing space inside braces, for example
``{\u_core.u_ctrl.stat_data[7]$_DFFE_PP_ }`` for an instance and
``{\u_core.u_traceback.u_fifo._2143_ /Y}`` for a pin. The RTL's own UPF is
delivered beside it as ``bop_engine_rtl.upf``, for simulation of the RTL.

``bop_engine_pg.v`` is written by the router's ``write_verilog
-include_pwr_gnd`` from the routed database. It has the supply ports
``VDD_SW``, ``VDD_AO`` and ``VSS`` (``inout``) and ties the ``VDD`` and
``VSS`` pins of every instance, macros, fill and taps included, as the DEF
ties them. Its signal connections are those of ``bop_engine.v``.

The router writes the three ``pg_pin`` groups and a ``voltage_map`` at each
corner's voltage into every Liberty view, but no related supply. The script
adds ``related_power_pin`` and ``related_ground_pin`` to every pin of the six
views. An input takes the rail of the cells on its net, an output the rail of
its driver, and the ground is ``VSS``. An input with no cell behind it takes
``VDD_AO``, the supply of the top domain. No port reaches cells of both rails.

===================================================================  =================
ports                                                                related power pin
===================================================================  =================
``cand_data``, ``cand_table``, ``cand_last``, ``seq_ready``,         ``VDD_SW``
``scan_in[7:0]``
every other input, ``reg_wdata[31:5]`` included                      ``VDD_AO``
every output                                                         ``VDD_AO``
===================================================================  =================

The abstract's supply pins are written by ``write_abstract_lef`` from the M9
straps that the grid script makes into pins. They are ``DIRECTION INOUT``
with ``USE POWER`` or ``USE GROUND``, one rectangle for each M9 strap. The
``VSS`` bridges across the gap between the two grids are no pin shapes. Every
bump feed point of the sign-off configuration lies on a pin shape of its net.

=========================================  ===========  ===========  ===========
release 1.0 (run 22)                       ``VDD_AO``   ``VDD_SW``   ``VSS``
=========================================  ===========  ===========  ===========
instances in the domain of the rail        71,154       252,274
supply pins tied in ``bop_engine_pg.v``    71,154       252,274      323,428
ports related to the rail                  164          139          303
M9 pin shapes in the abstract              29           29           58
bump feed points on those shapes           15           33           53
=========================================  ===========  ===========  ===========

Bumps
-----

The block is placed so that the chip's 50 um array of 16 um bumps is centred
east-west on its die, with the lowest row along the middle of the strip. ``VSS`` takes alternate bumps,
``VDD_AO`` the two supply bumps over the strip, and ``VDD_SW`` the other four.
Bump centres are in um from the south-west corner of the die.

===========  ===========  ===========  ===========  ===========
row          x = 12.669   x = 62.669   x = 112.669  x = 162.669
===========  ===========  ===========  ===========  ===========
y = 107.425  VSS          VDD_SW       VSS          VDD_SW
y = 57.425   VDD_SW       VSS          VDD_SW       VSS
y = 7.425    VSS          VDD_AO       VSS          VDD_AO
===========  ===========  ===========  ===========  ===========

Each instance must be placed with a ``VSS`` bump centre at (12.669, 7.425) um
from its origin. Each pad covers two or three M9 straps of its own net, and the drop
analysis feeds each strap at three points under the pad from an ideal supply.
At another offset those points move, and the drop must be taken again.

Supply grid
-----------

Each region has its own grid of the same pattern. Two empty rows above the
strip keep the grids apart, and ``VSS`` is bridged across them on M5, M7 and
M9. Pitches below are per net.

=======  ===========  ==========  ===========  ========================
layer    direction    width (um)  pitch (um)   use
=======  ===========  ==========  ===========  ========================
M1, M2   east-west    0.018       every row    rails along the rows
M5       north-south  0.12        5.4          straps
M6       east-west    0.288       5.4          straps
M7       north-south  0.544       5.4          straps
M8       east-west    2.0         6.0          straps
M9       north-south  2.0         6.0          straps and supply pins
=======  ===========  ==========  ===========  ========================

Over every macro, more M5 straps at 2.0 um join the macro's M4 supply bars.
``VDD_AO`` reaches M8 and M9 only over the strip (y = 1.071 to 13.77 um), and
the rest of M8 and M9 carries ``VDD_SW`` and ``VSS``.

Power and static drop
---------------------

The drop limit is 3% at 1.25 times the peak workload power, which is 2.4%
(16.8 mV at 0.7 V) at the workload's own power. The block takes the whole
limit from ideal supplies at its bumps, so any drop in the package and the
bumps adds to the figures below.

=======================================  ==================================  ===
figure                                   value                               run
=======================================  ==================================  ===
workload power at TT                     45.39 mW, of which macros 37.94 mW  22
idle power, rail on, both streams idle   1.93 mW, of which macros 1.55 mW    22
``VDD_SW`` worst static drop             8.40 mV (1.20%)                     22
``VDD_AO`` worst static drop             1.94 mV (0.28%)                     22
=======================================  ==================================  ===

The worst ``VDD_SW`` drop lies at the lane 3 window macro just above the strip,
at (134.4, 32.3) um, the part of the core farthest from the ``VDD_SW`` bumps.
The worst ``VDD_AO`` drop lies in the strip at (111.8, 13.2) um, between its
two bumps. The maps in ``build/views/drop`` and the committed ones in
``doc/images`` were drawn on run 22.

Power-up and power-down
-----------------------

The power controller switches ``VDD_SW`` and drives ``pwr_req``. The full
rules are in the interface specification, section Power handshake.

Power-up, from ``pwr_ack`` low:

1. Switch ``VDD_SW`` on and wait until it is stable.
2. Raise ``pwr_req``. The engine holds its core in reset for at least 32
   ``clk`` cycles with the clamps on, releases it and waits 8 more cycles.
3. Wait for ``pwr_ack`` high. The clamps lift within 4 ``clk`` cycles of it.
4. Load the price tables before sending records, because a core reset leaves
   them unloaded.

Power-down, from ``pwr_ack`` high:

1. Stop the source first: it must offer no beat from the fall of ``pwr_req``
   until ``pwr_ack`` has risen again. Then lower ``pwr_req``. ``cand_ready``
   falls, and the engine closes its open segment and sends every beat that it
   holds, so the sequence sink must keep taking beats.
2. Wait for ``pwr_ack`` low. The clamps are then on and the core is in reset.
3. Switch ``VDD_SW`` off.

``clk`` must run through both sequences. Where several engines share one
switched rail, the rail may go off only once every engine on it shows
``pwr_ack`` low. At chip power-on ``VDD_AO`` should come up first, with both
clocks running and both resets held for their minimum lengths. The engine then
stays isolated, with its core in reset, until ``pwr_req`` rises.

Clocks and resets
-----------------

===========  ==========  ========  ========  =======================
clock        pin         func      shift     uncertainty setup, hold
===========  ==========  ========  ========  =======================
``clk``      south, M5   800 MHz   100 MHz   38 ps, 10 ps
``reg_clk``  south, M5   200 MHz   100 MHz   150 ps, 10 ps
===========  ==========  ========  ========  =======================

The two clocks are asynchronous in ``func`` mode, and every crossing is
synchronized inside the block. Both resets are active low, pass their own
two-flop synchronizers and may be released in any order. Their minimum lengths
are those of the interface specification, section Resets:

* ``rst_n`` resets the core alone and must stay low for 32 ``clk`` cycles.
* ``reg_rst_n`` resets the whole engine and must stay low for 8 ``reg_clk``
  cycles and 32 ``clk`` cycles, with both clocks running.

The port delays count from the clock at the block's port registers, not at the
clock pin. The chip's tree must therefore treat each clock pin as a sink with
the insertion delay below, so that the match finder and the sequence sink are
clocked together with the block's port registers. The Liberty views carry this
delay as clock-tree path arcs on both clock pins.

=====================================================  ==============  ========  ==============  ===
figure (ps)                                            SS              TT        FF              run
=====================================================  ==============  ========  ==============  ===
``clk`` mean arrival at the registers, sign-off        385             275       213             22
``clk`` arrival, earliest to latest, flow              354.2 to 397.9            177.6 to 218.6  22
``reg_clk`` arrival, earliest to latest, flow          108.1 to 109.2            57.9 to 58.9    22
``clk`` clock-tree path in the Liberty, min and max    305, 392        214, 281  161, 217        22
``reg_clk`` clock-tree path, Liberty, min and max      93, 98          67, 70    51, 54          22
=====================================================  ==============  ========  ==============  ===

The Liberty arcs are read at zero input slew. In run 22 the sign-off clock
check measured 46.7 ps of skew at the registers, and every stream port register
within 34.7 ps of the mean arrival, against a limit of 62.5 ps.

Port timing
-----------

The external delays below count from the clock at the block's port registers.
They hold in ``func`` mode (``clk`` at 1.25 ns, ``reg_clk`` at 5 ns) and in
``shift`` mode (both at 10 ns). Every minimum delay is 0.

==================================  =========  ===========  ============
group                               clock      input delay  output delay
==================================  =========  ===========  ============
candidate stream                    clk        500 ps       560 ps
sequence stream                     clk        500 ps       560 ps
register port                       reg_clk    2.5 ns       2.5 ns
power handshake                     reg_clk    2.5 ns       2.5 ns
``scan_in[8]``, ``scan_out[8]``     reg_clk    2.5 ns       2.5 ns
other scan ports                    clk        2.5 ns       2.5 ns
==================================  =========  ===========  ============

* The block was timed with a BUFx4 driving every input and 5 fF on every
  output.
* In ``func`` mode ``scan_mode`` and ``scan_en`` are held at 0, and the scan
  data ports get three ``clk`` cycles for setup. In ``shift`` mode
  ``scan_mode`` is held at 1.
* ``rst_n`` and ``reg_rst_n`` reach only their synchronizers, within 1.25 ns
  and with no hold check.
* Over both modes and all corners, setup is met with +83.8 ps (at SS) and
  hold with +8.6 ps (at FF), with 5% OCV on cells and wires and 10% on the
  macros (run 22).

Pin positions
-------------

Positions are pin centres in um from the south-west corner of the die, as y on
the west and east edges and as x on the south edge (run 22).

===================================================  =====  ======  ======================
pins                                                 side   layers  position (um)
===================================================  =====  ======  ======================
``cand_ready``                                       west   M4      y = 12.972
``cand_valid``                                       west   M4      y = 14.508
``cand_table``, ``cand_last``, ``cand_data``         west   M4, M6  y = 33.680 to 40.720
sequence stream, ``seq_ready`` included              east   M4, M6  y = 9.360 to 12.972
``reg_wdata[23:10]``, not connected                  south  M5, M7  x = 2.028 to 2.704
``clk``                                              south  M5      x = 87.660
``scan_out[9:8]``                                    south  M5, M7  x = 88.332 to 88.336
register port, ``reg_clk``, ``scan_mode``            south  M5, M7  x = 114.444 to 121.488
``scan_out[7:0]``, among the register port pins      south  M5, M7  x = 118.860 to 119.568
``pwr_req``, ``pwr_ack``, ``pwr_idle``               south  M5, M7  x = 121.932 to 122.028
``reg_rst_n``, ``rst_n``                             south  M7, M5  x = 122.640, 123.564
``reg_wdata[31:24]`` and ``[9:5]``, not connected    south  M5, M7  x = 171.372 to 172.044
``scan_en``, ``scan_in``                             south  M5, M7  x = 172.048 to 173.292
===================================================  =====  ======  ======================

Scan
----

The 3,923 scan flops are all SDFH cells. The 24 synchronizer flops are plain
flops and lie on no chain.

=======  ======  ===========  ==================  =========================
chain    domain  clock        flops               end to end
=======  ======  ===========  ==================  =========================
0 to 7   PD_SW   ``clk``      475 (0, 4) or 476   inverts on chains 0 and 4
8        PD_AO   ``reg_clk``  104                 does not invert
9        PD_AO   ``clk``      13                  inverts
=======  ======  ===========  ==================  =========================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. SDFH has only a QN
output, so every link inverts, and a chain of odd length hands out the
complement of what went in. The figures come from the chain file of run 22;
release 1.4 changes chains 0 and 8 (see Release 1.4).

* ``scan_mode`` is held high for the whole test and low in operation. It holds
  every clock gate open, takes both resets straight from their pins and keeps
  the clamps open.
* ``scan_en`` high shifts and low captures. Both controls are timed on
  ``clk`` and reach chain 8 as a static crossing.
* During shift both clocks run at 100 MHz in phase. The shift simulation
  passed that way on all ten chains (run 22). An earlier run with ``reg_clk``
  left at 200 MHz failed on chain 8.
* Scan runs with ``VDD_SW`` on. Chains of one clock and one supply can be
  joined with chains of the chip.

Estimates and open points
-------------------------

The macros have typical-only timing views, which carry a 10% derate at every
corner. Their power for the drop analysis is taken from the requirements (1.5
mW per 256x128 and 256x64, 0.8 mW per 64x64 and 0.6 mW for the 256x32), on
top of the clock energy that their Liberty charges. Every figure that rests on them is an estimate:
paths through the macros, the workload and idle power, the drop figures and
the maps.

The chip team should also note the following:

* Hold inside the block is +8.6 ps at FF (run 22). The sign-off command's
  notes on closing report that, on another ASAP7 design, hold inside a block
  read 4 to 6 ps worse in flat chip-level timing than in the block alone, so
  hold inside this block must be checked in the chip's flat timing at FF.
* The views have been compared with flat timing of the block alone
  (``runs/views.rst``), not in a chip-level run. The latency-free bounds on
  ``rst_n`` and ``reg_rst_n`` cannot be carried by a view and read up to
  320 ps optimistic through it, so the top must bound those two resets itself.
* The views' clock-to-output arcs carry no derate. The top must derate the
  block's cell delays by 5%, as the block's SDC does, and add no derate on its
  setup and hold checks.
* ``cand_last`` reaches its first buffer through a wire of 12.9 fF, which the
  view holds as pin capacitance, so its view timing differs from flat timing
  by about 3 ps.
* No metal fill is inserted. The DRC deck that the sign-off command runs has
  its density rules off, and only filler cells fill the rows. That deck ran on
  191 of the die's 234 windows of 10 um of the 1.1 layout, in 24 draws, and on
  134 of the 1.2 layout in 7 draws, and on 136 of the 1.3 layout in 7 draws,
  with no judged marker (``runs/drc_coverage.rst``).
* The ``VDD_SW`` drop leaves 1.2% of margin on the macros' estimated power,
  and the chip's own package and bump drop adds to it.
* The UPF of the final netlist has been read by Tcl and checked name by name
  against the layout, but not yet by a power-aware simulator. Its escaped
  names and bit-selected ports (``{scan_in[8]}``) must be accepted by the
  chip team's tools.
* The UPF, the power and ground netlist and the related supplies must be
  written again for any layout that moves a cell between the regions, because
  they follow the layout and not the RTL.
* The final-netlist simulations run without delays, so glitches are not
  covered, and scan capture is not simulated.
* Five mutants of the RTL survive. Four show only inside the engine, and one
  is equal at every output after a core reset (``runs/mutants.rst``).
* The block has 22,501 placed cells, far below the requirements' first
  estimate of 48,000, so chip budgets drawn from that estimate are too high.
