Power recovery of release 1.7
=============================

Release 1.7 lays out the sources of 1.6 with the clock gates of ``eco/low_power.patch`` on the
die, pins, bumps and grid of 1.6. Runs 50 to 55 took it from the breakdown of 1.6 to the recorded
sign-off. Slacks are the sign-off command's, setup at SS and hold at FF, unless a line names the
flow's own timing. Power is the sign-off power check's at TT on the workload. Each layout took
about 100 s from the synthesized netlist to the final DEF at eight threads, and a whole sign-off
run about 12 minutes.

Run 50: the breakdown of 1.6
----------------------------

``scripts/power_breakdown.py`` read the per-instance power and the activity of the sign-off
power check of run 48 (``make low-power-breakdown-1-6``). Its totals match the sign-off figures
to 0.1%::

    workload power            56.350     56.350   -0.0       100.0
    macro stated power        17.000     17.000   -0.0        30.2
    macro instance power      29.940     29.940   -0.0        53.1
    standard-cell power        9.411      9.411   -0.0        16.7

Of the macro instance power, 28.21 mW is clock-pin energy at 1.345 pJ a transition, 20.02 mW
of it in the five window macros, whose ``rclk`` and ``wclk`` both take 0.744 edges a cycle while
``ren_in`` is high in 0.41 of the cycles and ``wen_in`` in 0.74. The levers, sized before any
was tried:

==============================================  =======  ========================================
lever                                           mW       taken
==============================================  =======  ========================================
window read clocks to the read duty             4.488    yes, a read gate for each window macro
clock tree buffers and inverters (ceiling)      2.080    no rebuild; only the edges the gates stop
code price table clock                          0.573    yes, a gate of their own
FIFO slot clock, one gate for each slot         0.257    yes (run 54)
other macro clocks to their enables             0.153    no: their gates follow their enables
window write clocks to the write duty           0.110    yes, a write gate for each window macro
hold buffers, reader to parse                   0.061    yes, the reader branch delayed
hold buffers, scan links across gate branches   0.028    yes, chains by gate branch
FIFO slot clock, one gate on ``write_open``     0.012    dropped (run 54)
==============================================  =======  ========================================

Run 51: the first layout
------------------------

The patch of commit ``d874116`` (window read and write gates, the table gate and one slot gate
on ``write_open``) with the chains ordered by gate branch, no branch delay and the power recovery
step asked for. Only the power check was run: 51.67 mW against 56.35 mW. The chains by gate
branch took the hold buffers from 796 to 323, but 248 of those sat on ``rec_data`` to
``slot_data``: the tree stage put the reader's registers 9.2 ps ahead of the mean at FF and the
parse registers 4.2 ps after it. The power recovery step sized 2,510 gates, reached 58.7 ps
against its 60 ps margin, and took every change back::

    [INFO RSZ-9930] The repair is taken back (WNS 58.742, TNS -2.3, area -1.0%): it saved no area, or it cost slack.

Run 52: reader branch and recovery trials
-----------------------------------------

Two ``BUFx2`` in front of the reader's gate put its registers 14.2 ps after the mean at FF
(11.4 ps after the parse registers), and the tree stage then added 74 hold buffers against 288.
The routed layout had +138.2 ps of flow setup. Five settings of the recovery step were tried on
it:

========================================================  ======================================
recovery step                                             outcome
========================================================  ======================================
all paths, margin 70 ps at every stage                    taken back at 68.6 ps
half of the paths, margin 60 ps                           taken back at 58.4 ps
a fifth of the paths, margin 60 ps                        taken back at 58.4 ps
all paths, no buffering, no last steps                    taken back at 58.4 ps (3,813 resized)
all paths, sizing only, no buffering                      kept: 1,319 resized, +73.5 ps routed
========================================================  ======================================

Sizing alone was taken into the settings.

Run 53: the first recorded layout
---------------------------------

The layout of commit ``d874116`` signed off with ``--record`` (``SIGNOFF PASS``, 29 checks):

===============================  ===============  ===============
figure                           1.6 (run 48)     run 53
===============================  ===============  ===============
workload power                   56.35 mW         51.55 mW
standard-cell power              9.41 mW          8.99 mW
setup at SS, hold at FF          +122.8, +5.2 ps  +84.0, +8.3 ps
hold buffers                     796              98
drop ``VDD_SW``                  1.74%            1.52%
routed wire                      227,695 um       239,853 um
===============================  ===============  ===============

Two results decided the next run. The standard cells came down only 4.5%, against the aim of 8%:
the breakdown put 0.42 mW of savings in the parse unit and the hold buffers, and nothing from
the slot gate, since ``write_open`` is high in 97% of the cycles in which the traceback runs.
And the port-register report put the clamp-enable flop 33.7 ps and an always-on chain end 34.2 ps
after the mean at SS, over the 30 ps aim, while the candidates stood 5.0 to 7.1 ps ahead of the
mean at FF.

Run 54: the FIFO slot gates
---------------------------

The slot gate was tried three ways, each with the reader branch delayed until its registers stand
at least 10 ps after the parse registers at FF (the stage now adds buffers until the gap is met,
since the tree moved the reader by up to 25 ps between trials; on the layout taken one ``BUFx2``
gave 17.9 ps in the flow's estimate). Figures are from the sign-off power, slack
and clocks checks, hold buffers from the final netlists:

=====================================  ==========  ==========  ========  ======  ============
slot gates                             power       cells       setup     hold    hold buffers
=====================================  ==========  ==========  ========  ======  ============
none                                   51.48 mW    8.92 mW     +52.8 ps  +8.9    475
one per slot, on the root clock        n/r         n/r         +44.3 *   n/r     688
one per slot, below the traceback      51.13 mW    8.56 mW     +74.4 ps  +6.5    122
gate (taken)
=====================================  ==========  ==========  ========  ======  ============

(* the flow's routed slack; that layout was not signed off.) On the root clock the eight gates
joined the top of the tree, which then clocked the ingress registers about 30 ps after the mean
at FF, and 492 hold buffers went onto the ingress data. Below the traceback gate the tree's mean
latency rose from 336 to 391 ps at SS in the flow's report, but the classes stayed within the aim.
Without any slot gate the tree builder grouped the sinks differently again and the routed base
kept only +52.8 ps. A smaller macro clock driver (``BUFx6f`` for ``BUFx16f``) was also tried on
one trial: 54.6 ps of slew at a macro clock pin against 30.6 ps, so it was not taken.

The port-register classes of the slot gates below the traceback gate, functional mode:

.. code-block:: text

    class          registers  SS ps            TT ps            FF ps            worst ps  at
    clamp_enable           1  +12.2 to +12.2   -0.2 to -0.2     -6.5 to -6.5         12.2  SS
    ready_valid           12  -11.4 to -5.7    -9.8 to -6.1     -10.2 to -6.1        11.4  SS
    candidates           131  -13.9 to -9.5    -10.8 to -7.2    -9.3 to -5.4         13.9  SS
    sequences             65  -10.0 to -4.8    -10.1 to -5.0    -10.2 to -5.4        10.2  FF
    scan_ends             16  -27.7 to +12.1   -25.0 to +7.8    -23.2 to +6.6        27.7  SS

Run 55: the recorded layout
---------------------------

The layout of run 54's taken trial, built again at eight threads with the same final DEF
(``05e81f2893c7``), signed off with ``--record``. Its first sign-off failed the RTL check alone::

    FAIL  rtl          5 of 6 items passed, 384 s
            fail registers: 9 of 3972 registers' next states differ from the RTL: u_core.u_traceback.final_beat[64], u_core.u_traceback.u_fifo.slot[0][64], ...

The nine registers hold the frame flag of a beat, which the traceback writes at
``beat_data[beat_count[0] - 1'b1][64]``. The equivalence tool proved the final netlist equal to
the RTL, and the gate bench gave the same port digests on the synthesized netlist as on the RTL
in every run. With the index cast to one bit (``1'(beat_count[0] - 1'b1)``), which is its width
by the language, the RTL check passed (7 of 7) and synthesis wrote a netlist whose content, and
so the layout, did not change: the check's reader had taken the index wider than synthesis did.
The cast went into ``eco/low_power.patch``. Listing the registers as retimed was tried first and
dropped, since one of its random runs then found ``out_data[64]`` different at cycle 4,414. The
run was repeated in full and gave ``SIGNOFF PASS`` (29 checks). Two more draws of the DRC deck
(seeds 2 and 3) brought 81 of the 204 windows through it with no judged marker.

=================================  ==========================  ==========================
figure                             1.6 (run 48)                1.7 (run 55)
=================================  ==========================  ==========================
workload power                     56.35 mW                    51.13 mW (-9.3%)
standard-cell power                9.411 mW                    8.561 mW (-9.0%)
window ``rclk`` edges a cycle      0.744                       0.414 to 0.422
window ``wclk`` edges a cycle      0.744                       0.744
setup at SS, hold at FF            +122.8 ps, +5.2 ps          +74.4 ps, +6.5 ps
candidate input hold at FF         +5.1 ps                     +6.2 ps
mean ``clk`` arrival, SS and FF    323.7 ps, 178.5 ps          392.2 ps, 215.3 ps
clock-pin slew at TT               26.5 ps                     26.3 ps
hold buffers                       796                         122
drop ``VDD_SW``, ``VDD_AO``        1.74%, 0.15%                1.52%, 0.19%
idle standard-cell power           0.454 mW (4.8%)             0.552 mW (6.5%)
SLVT share                         2.56%                       2.07%
routed wire                        227,695 um                  225,973 um
cells placed                       23,052                      22,847
=================================  ==========================  ==========================

The candidate input hold is read by ``make low-power-port-registers`` on sign-off's wires; on
1.6 it gives +5.1 ps where sign-off gives +5.2 ps. The window write gates saved nothing, since
the window is written in every cycle in which the parse gate is open. The 122 hold buffers
are 40 on the candidate inputs, 42 on scan links within one gate branch, 28 on the reader's own
inputs (10 on 1.6, a cost of the later reader branch), 8 behind chain ports and one on
``rec_data`` to ``slot_data``. The candidates stand 5.4 to 9.3 ps ahead of the mean at FF, but
the tree is 37 ps longer at FF, and the variation on that longer insertion, which no
reconvergence credit offsets on a port path, takes most of what the earlier position gained.

Not checked: the window write gates on their own (they were kept with the read gates, one
patch), and a tree in which the slot-gate branches stand early instead of lengthening the rest.

The gate bench
--------------

``tests/low_power/bop_gates_tb.sv`` was written from the interface specification by someone
other than the patch's author, before the patch was read. ``make low-power-tests`` runs its eleven
runs on the sources of 1.6 and 1.7 and compares a digest of every output port in every cycle:
all pass with equal digests, in about 25 s, and ``make low-power-tests-bad`` shows the
comparison failing on one changed digest. Its first version drew the window cases at random,
and under the project's simulator, which evaluates a call's arguments in another order than
Verilator, lane 1 never read a length of 70 at one place; the window cases are now built in
planned segments. Faults planted one at a time in copies of the 1.7 sources (each gate's enable
a cycle late, reads or writes of one word dropped, BIST not clocked, one slot of a pair never
loaded) were each caught by 1 to 11 runs. Taking the reset term out of the table gate is caught
by ``+test=table_reset`` alone. Taking it out of a read gate or a slot gate shows at no port, since
neither the window macros nor the slots are reset. The same digests came out of the synthesized
1.7 netlist in the project's simulator on nine of the runs. Sign-off drew no mutant inside the new
gates and caught 93.3% over the design and 90.0% in control logic. Three of its four survivors
(14, 15 and 95) survived on 1.6 too. The fourth, draw 91 (``commit_now`` held at 1 in the load of
``u_ingress.tbl_price``), was set aside on 1.6 by the command's own analysis, since the price is
written only with ``tbl_we``, which follows the same commit. On 1.7 that analysis did not run,
because the command can't model the FIFO slots, now a memory written on eight clocks, so the
draw stands as a survivor. No test can catch it, as the written price is the same.
A twelfth run, ``+test=bist_decision``, came after release 1.7 (Bench, gate simulation and
mutants, section A start decided twice).

