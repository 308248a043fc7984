The 1 GHz grade
===============

Release 1.2 is the function of release 1.1 built again for a 1.0 ns core clock, inside the
die and pins of the 1.1 layout. Runs 27 to 30 decided how. Slacks are the sign-off
command's at SS in ``func`` unless a line says otherwise.

Run 27: the 1.1 layout at 1.0 ns
--------------------------------

``make grade-baseline`` times the routed 1.1 layout with the grade's constraints and
limits (``--only slack,clocks``) and lists the endpoints under 0 by unit and path class
(``scripts/endpoint_classes.py``)::

    FAIL  slack        35 of 36 items passed, 211 s
            fail setup/func/SS: -0.18334 ns (at least 0), u_power.u_power_clk.core_rst$_DFF_P_/QN
            to u_core.u_ingress.u_gate.u_icg/ENA; 741 of 9343 endpoints miss, by 46.53 ns in all

    unit                                     endpoints  worst ps
    u_core.u_ingress                                 5    -183.3
    u_core                                           1    -175.2
    u_core.u_parse                                 209    -166.1
    u_core.u_trace                                   2    -109.6
    u_core.u_traceback                             520    -102.4
    u_core.u_bist                                    4     -58.3

The classes and their worst slack are in the plan, section 1 GHz grade. The expected
traceback, stage 1, stage 2, gate-enable, ``read_addr``, BIST and ``seq_ready`` classes
all miss. Two more than expected do: ``core_rst`` into the ingress gate enables (-183.3 ps,
launched on the late always-on branch at 382 ps and captured at a gate 165 ps from the
root, through the buffer tree of the whole core reset) and ``drained`` at -175.2 ps, not
-18.8 ps. Hold, the shift mode and the TT and FF corners pass, and the clock check passes.

Run 28: the first synthesis of the grade
----------------------------------------

The 1.1 sources with the grade's constraints alone. Synthesis reported the clock out of
reach by 179 ps and aimed every path at that late period. The path that it named runs from
the isolation flop through the kept clamp-enable inverter and a kept clamp into
``u_power``, and its estimate put 1,040 ps on the clamp gate. In run 27 the same paths
have 163 ps to spare at 1.0 ns, so the estimate is about a period too long there. The
800 MHz synthesis carries the same note, 195 ps late at 1.25 ns. Every adder on the
failing paths was a ripple chain (278 full adders in the netlist), and the worst
synthesized path was a chain of full adders in ``u_select``.

The fix is a synthesis-only exclusion through the clamp-enable inverter
(``constraints/bop_engine_1ghz_synth.sdc``). The clamps are kept cells, which synthesis
cannot change, and placement and sign-off time them in full.

Run 29: the grade's first layout
--------------------------------

With the exclusion, synthesis met its estimate at 1.0 ns with 1 ps to spare, for 20,011
cells (1.1: 19,450 at 800 MHz). The flow of 1.0, unchanged, then gave:

=============================  ==========  =======  ========================================
stage                          setup (ps)  hold     note
=============================  ==========  =======  ========================================
placement, repaired            +66.9       n/a      placement estimate, ideal clocks
clock tree, before repair      -23.9       -108.5   propagated clocks
clock tree, repaired           +27.9       +10.1
global route, repaired         +97.6       +10.1
routed, extracted              +116.6      +9.3     hold ECO not needed (margin 5 ps)
sign-off, SS / TT / FF         +122.7      +8.8     at FF (shift); setup +251.6 at TT, +319.5 at FF
=============================  ==========  =======  ========================================

The tree has 29.9 ps of skew at SS over 3,836 sinks, 345 ps of mean insertion, and the
port registers within 15.5 ps (candidates) and 10.3 ps (sequences) of their mean, against
50 ps. Global routing had no overflow, and detailed routing ended with no violation.
SLVT is 4.41% of the instances (1,029 of 23,326).

Sign-off failed one check: the slew at the test-enable pins of the unit clock gates, on
the ``scan_mode`` net, up to 383 ps against 320 ps in both modes::

    FAIL  electrical   11 of 13 items passed, 172 s
            fail slew/func/SS: 13 pins over; worst load_slew5152/A 0.3831 ns (at most 0.32),
            u_core.u_parse.u_window.u_macro[2].u_gate.u_icg/SE 0.3831 ns (at most 0.32)

Every stage holds ``scan_mode`` at 0, so repair never sees that net. A session on the
final database counted 13 pins over the limit with ``scan_mode`` free and none with it
held. At 800 MHz the same net stayed under the limit.

Run 30: the scan_mode repair and the whole sign-off
---------------------------------------------------

``flow/eco_1ghz.tcl`` runs the hold ECO of 1.0 and then repairs the design rules with
``scan_mode`` free, every other cell locked, and only the touched nets routed again::

    DESIGN RULE ECO 13 pins over the slew limit
    DESIGN RULE ECO 2 new or resized cells, 3 nets routed again
    DESIGN RULE ECO 0 pins over the slew limit at the end

The whole sign-off command then passed 29 checks. The only failure was ``record``, since
``runs/signoff.csv`` had no row for the grade yet; a second whole run on the same layout with
``--record`` wrote it. The project's own final-netlist checks ran on the same layout.

==================================  ===================  ===================
figure                              1.1 (run 26)         grade (run 30)
==================================  ===================  ===================
core clock                          1.25 ns              1.0 ns
setup at SS                         +66.7 ps             +122.7 ps
hold (worst, FF)                    +7.8 ps              +8.8 ps (shift), +9.1 ps (func)
port registers from the mean        34.5 ps (of 62.5)    22.5 ps (of 50)
clock-pin slew at TT                25.3 ps              26.1 ps
synthesized cells                   19,438               19,999
placed cells                        22,530               23,315
utilization, routed                 55.1%                55.5%
workload power at TT                45.40 mW             56.46 mW
static drop, worst rail             1.20%                1.49% (10.42 mV)
SLVT share                          1.93%                4.42%
coverage, lines and branches        98.6%, 97.5%         98.6%, 97.5%
mutants caught, all and control     90.0%, 95.0%         90.0%, 95.0%
DRC, judged markers                 0                    0 (47 of 234 windows)
==================================  ===================  ===================

The mutant survivors are 14, 15, 19 and 95, the same as in 1.1, because the RTL is the same.

RTL changes that were tried and not taken
-----------------------------------------

The first reading of the plan fixed each class in the RTL. Each fix was written on its own
copy of the 1.1 sources and judged by synthesis, the bench and the equivalence check with
the RTL of 1.1. None was taken, because runs 29 and 30 meet every class with the 1.1 RTL
and each fix costs cells or proof.

==========================================  ==============================================
change                                      result
==========================================  ==============================================
Sklansky adders and comparators, carries    stage 1 from +12.0 to +34.5 ps in the
kept, on stage 1, stage 2 and the loop      synthesis report, the loop from +34.9 to +46.5;
                                            21,685 cells (+8.4%); bench passes, equal to
                                            1.1
unreset copies of ``s4_source``, the        bench passes; equivalence INCONCLUSIVE, the
winner, ``core_rst`` for the gate enables   159 copies of the lanes and the reset copy
and the FIFO's ``added``                    listed as registers without a partner
traceback packing as a decoded AND-OR,      bench passes, equal to 1.1; logic depth of the
FIFO room flags decoded from                slot paths with no clock from 2,241 to about
``base_level``, ``drained`` split           1,600 ps; ``seq_ready`` to the FIFO data fell
                                            to -55 ps in one build
==========================================  ==============================================

Two of these builds failed the equivalence check on the way, because an index written as
``PBITS'(index - int'(added))`` is read by synthesis as signed, with only a warning. The
check caught both, and neither is in the project.

Run 31: the review's findings and the recorded sign-off
-------------------------------------------------------

The review of the grade (G11 to G15) asked for one change to the constraints: the scan
multicycles now name the ports of the ``clk`` chains only, so the ``reg_clk`` chain 8 keeps
one 5 ns cycle in place of four. The grade was built again from synthesis. Its final DEF is
byte for byte that of run 30 (``50999c01c15c``), because the change touches only the ports of
chain 8, which carry no functional data. A whole sign-off run with ``--record`` then wrote the
grade's row of ``runs/signoff.csv``.

::

    PASS  exceptions   3 of 3 items passed, 506 s
    PASS  slack        36 of 36 items passed, 255 s
    SIGNOFF PASS bop_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are those of run 30 except the endpoints under an exception, 772 in place of
776 (the four functional paths from and to the chain 8 ports). ``record`` has nothing to judge
in a run that writes the record.
