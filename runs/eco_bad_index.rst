The bad_index ECO
=================

Release 1.1 adds ``ERROR.bad_index`` to the signed-off release 1.0 as a functional ECO.
The 1.0 sources and scripts are untouched. ``eco/bad_index.patch`` changes the RTL, the
testbench and the final-netlist bench in a copy under ``build/bad_index/src``, which is
synthesized with the 1.0 script. ``flow/eco_cones.py`` plans the change on the routed 1.0
database and ``flow/functional_eco.tcl`` carries it out. The sign-off configuration
``signoff/bop_engine_bad_index.toml`` holds the result to the 1.0 layout in its
``[frozen]`` table.

Bit 7 of the status snapshot
----------------------------

The change carries ``bad_index`` to the shell in the spare bit 7 of the status snapshot,
through the clamp that 1.0 already had for it. In the 1.0 layout the snapshot's flop
``u_core.u_ctrl.stat_data[7]`` was a scan flop that reloaded 0, and the clamp
``u_iso.u_stat_data.g_bit[7].g_zero.u_clamp`` drove net ``_151_``, which had no load.
The ECO feeds the flop from ``pending_bad_index`` and connects ``_151_`` to the capture
mux of the new ``u_regs.held[7]``. That the bit and its clamp carry the event was shown,
not assumed:

* the clamp value is 0, and the shell applies a snapshot only while ``core_on`` is high,
  so a clamped bit can't set ``ERROR`` (review of the change, no fault found);
* the UPF's strategy ``iso_stat_data`` names all 32 clamps of ``stat_data``, and the domain
  check of the ECO layout finds 110 crossings out of the switched domain, all through
  clamps;
* the sign-off crossing check passes with the 1.0 entry that qualifies
  ``u_core.u_ctrl.stat_data*`` into ``u_regs.held*``, which now takes ``held[7]`` too;
* the rail-off check on the ECO's final netlist reads ``ERROR`` = 0x10 with every switched
  output forced to X.

Tests of the change
-------------------

The bench gained one run, ``+test=bad_index``, written from the interface specification,
and the ERROR checks of the other runs now compare five bits. The run covers each table at
both ends of its range (length code 18 and 19, offset code 15 and 16, repeat index 0, 1, 3
and 4, literal 0 and 255), a bad entry with done set, bad entries in the middle of a load
with the records after it compared with the model, the 16-cycle bound from the transfer
(also for a beat held behind a full segment), a clearing write swept over the cycles around
the set, ``rst_n`` at each of 80 cycles after the transfer, ``reg_rst_n`` after a bad
entry, and ``pwr_req`` falling at each of 28 offsets around the transfer. The final-netlist
rail-off check takes a bad entry before the power-down.

On the 1.0 RTL the new run, ``edges`` and both ``random`` runs fail, and the rail-off check
reads ``ERROR`` = 0. On altered copies of the 1.1 RTL the run failed as follows:

====================================================  ==============================================
altered copy                                          caught by
====================================================  ==============================================
a clear wins over a set                               the clear sweep
the power-down does not wait for reports              both power sweeps, the rail-off check
event raised at the table write, not at the take      the bound for a beat held behind a segment
drain without the ``capture_open`` term               the power sweep, beat offered 6 cycles after
                                                      ``pwr_req`` falls
``reports_idle`` without the event pulses             the power sweep, beat offered 4 cycles after
                                                      ``pwr_req`` falls
====================================================  ==============================================

The clocks run at a fixed ratio of 4 to 1 in the bench, so only four phases between them
are tried.

Finding what changed
--------------------

The first plan compared the two syntheses gate by gate, with each net keyed by its cell
function and the keys of its inputs. It marked 3,242 register and macro pins as changed,
in every unit, and would have replaced 9,799 cells. The cause was the synthesis itself:
the traceback, whose RTL is unchanged, came out as 3,683 cells against 3,776 in 1.0,
because the timing-driven mapping responds to the whole netlist. Structure can't tell a
changed cone from a restructured one.

The plan now simulates both netlists under the same random patterns, from registers,
ports and kept cells of the same name, and takes a pin as changed where its value
differs. Uniform patterns missed the change of the status snapshot's load enable, which
differs only while the handshake is idle, no event is pending and the state is unchanged
(about one pattern in 4,000). Blocks of patterns that lean towards 0 or 1 found it, and
with them the plan marks 43 pins. Nets are reused where the layout already has a net of
the same value, so only the new logic is copied.

======================================  ==============  ==============
plan                                    by structure    by value
======================================  ==============  ==============
changed register and macro pins         3,242           43
cells added                             8,749           66
cells removed                           9,799           37
nets touched                            25,579          225
======================================  ==============  ==============

The 43 pins are the five new flops (with their clocks), ``stat_data[3]`` to
``stat_data[31]`` of the snapshot (whose load enable now counts the new pending flag),
``armed``, ``drained``, ``reg_rdata[4]`` and the enable of the ingress clock gate. Each
new flop takes the leaf clock and scan enable of a register of its own module and is
stitched into that register's chain just ahead of it. After the ECO, chains 0 to 7 hold
475 to 477 flops and chain 8 holds 106.

Run 23: the ECO and the sign-off checks of logic and timing
------------------------------------------------------------

The stage took 24 s at eight threads: it places the 66 cells with every other cell
locked, routes the 188 nets whose pins changed, fills the rows and reads the extraction
into each corner. The router ended with no marker. The always-on strip took the seven new
shell cells (``held[7]``, ``error[4]`` and their gates), and no switched cell drives an
always-on clock or scan-enable pin. Hold was 6.7 ps, over the 5 ps margin, so the hold
ECO had nothing to do.

``signoff run signoff/bop_engine_bad_index.toml --only logic,timing`` passed every item
but ``frozen``, which listed the 37 removed gates under ``placement`` and the five new
flops under ``clock_tree``::

    FAIL  frozen       4 of 6 items passed, 180 s
            fail placement: 37 changes: u_core._616_ (removed), u_core.u_ctrl._158_ (removed), ...
            fail clock_tree: 5 changes: u_core.u_ctrl.pending_bad_index$_SDFF_PP0_ (added), ...
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  slack        36 of 36 items passed, 191 s
    figures: ... setup_slack_ns=0.067576 hold_slack_ns=0.008395 ...

Both are what the change must do, so the configuration lists them under ``except`` with
their reason. The frozen figures were cells_added 66, cells_removed 37, cells_resized 0,
cells_moved 0 and nets_rerouted 246, inside the goals set from the plan before the run
(80, 0 and 400).

Setup at SS fell from +83.8 to +67.6 ps. The flow's worst path is now the new
``drained`` condition (``u_core.eco_629_``, an AND5 whose output runs 7.6 fF to the
flop), because the drain waits for the snapshot handshake as well as for held work.

Run 24: a gate of the shell in the switched region
--------------------------------------------------

The final checks on the ECO layout of run 23 passed the scan shift, the reset and BIST
checks, and failed the rail-off check::

    FINAL FAIL 658750 ns: always-on output unknown: reg_ack 1 reg_rdata 000000X0 scan_out[9:8] 11
    FINAL FAIL 660310 ns: ERROR with the rail off: register 03 read 00000000, expected 00000010

The domain check named the cause::

    FAIL  always-on u_regs.eco_491_/B2 is driven by switched u_regs.eco_490_ without a clamp

The stage had judged the domain of each new cell by the rule of the flow's repairs: a new
cell joins the strip if it is fed from the always-on side and drives an always-on cell.
That rule marks a cell as not driving the strip while it is being judged, which settles a
buffer chain but not the loop from ``error[4]`` through its gates back to itself. The
AOI21 ``u_regs.eco_490_`` was left switched, and the legalizer put it at y = 14.04 um,
just above the strip, on ``VDD_SW``. The plan now gives every copied cell the domain of
the unit that it comes from (``u_core`` switched, the rest always-on), and the stage puts
the shell's eight cells into the strip's region. The domain check then found no unclamped
crossing (110 crossings, all through clamps). Setup was +50.5 ps and hold +6.6 ps in the
flow's own timing, against +50.4 and +6.7 before.

Run 25: the whole sign-off command and the final checks
--------------------------------------------------------

``signoff run signoff/bop_engine_bad_index.toml`` on the layout of run 24 passed every check
but ``record``, which had no figures of the new configuration yet. Run again with
``--record``, it gave::

    PASS  frozen       7 of 7 items passed, 279 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bop_engine_bad_index: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-check-final`` passed all nine of the project's own checks on the ECO layout
(``9 passed, 0 failed``), the rail-off check with ``ERROR`` reading 0x10 while the core is
off.

=========================  ============  ============
figure                     1.0 (run 22)  1.1 (run 25)
=========================  ============  ============
setup slack, func SS       +83.8 ps      +66.7 ps
hold slack, FF             +8.6 ps       +7.8 ps
placed cells               22,501        22,530
cells added, removed       n/a           66, 37
cells moved                n/a           0
nets rerouted              n/a           248
static drop, ``VDD_SW``    1.20%         1.20%
workload power             45.39 mW      45.40 mW
DRC markers judged         0             0
=========================  ============  ============

Rebuilding 1.0
--------------

``make eco-final`` from the cached build reran synthesis, the floorplan, placement, the
tree, routing and the hold ECO of 1.0 (the stamps held other thread counts), and the final
DEF of 1.0 came out byte for byte as release 1.0's (sha256 ``9cfbf1da...``). The ECO
layout was the same as in run 23 (``34f5326a...``), and a second rebuild at four threads
gave both DEFs again. After the domain fix of run 24 the ECO layout's DEF is
``0bb0e5e6...``.

Mutants of the patched design
-----------------------------

The mutant check drew 30 mutants of the patched RTL and 20 in control logic: 27 of 30
(90%) and 19 of 20 (95%) were caught, and draw 91 (the table price register's load held
open) was set aside by the command's rule and drawn again. Coverage was 98.6% of lines
and 97.5% of branches. Draw 21, the clear of ``pending_bad_index`` held off, is caught by
``+test=bad_index``. Draw 92 inverts ``pending_done`` in ``events_pending``, the fault
that survived as draw 91 in 1.0, and ``+test=power`` now catches it, because the drain
waits until no event is pending. Survivors 14, 15 and 19 are those of 1.0
(runs/mutants.rst). Draw 95 again holds
``index_in_range`` at 1 in the table write enable, which the patched design still cannot
show at a port: an out-of-range index matches no table entry, so the write changes
nothing. The range test held at 1 where ``bad_index`` reads it is caught. We ran the bench
on two altered copies of the patched RTL, with the event's range test held at 1 and with
``index_in_range`` held at 1 for every table. Both failed four runs (``bad_index``,
``edges`` and both ``random`` runs), for example::

    fail run/test=bad_index: BENCH FAIL at 3111000 ps, clk cycle 2489: length code 19:
         ERROR read 00000000 16 reg_clk cycles after the transfer, expected 00000010
