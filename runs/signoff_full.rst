Full sign-off on the routed layout
==================================

We rebuilt the design from a clean checkout of commit ``fe37d40`` (``make final
THREADS=8``, run 17) and ran the whole sign-off command on it with ``--record``.
The layout came out the same as run 16: the literal-byte change in the traceback
gave the same netlist, and the flow figures (+113.6 ps setup at SS, +9.3 ps hold
at FF after routing) repeat.

The first whole run, on commit ``90df7af``, failed two checks::

    FAIL  structure    5 of 6 items passed, 67 s
            fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input":
                 reg_wdata[10], reg_wdata[11], reg_wdata[12], reg_wdata[13], reg_wdata[14] and 22 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bop_engine: run once with --record, and commit it

The register map uses no write data above CONFIG's five lane enables, so
``reg_wdata[31:5]`` are listed as unread inputs with that reason. The second
run wrote ``runs/signoff.csv`` and ended::

    PASS  structure    7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           3 of 3 items passed
    SIGNOFF PASS bop_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, worst mode and corner  +127.6 ps (func, SS)
hold slack, worst mode and corner   +5.2 ps (FF)
clock skew at registers             51.4 ps
port registers from the mean        41.8 ps
clock-pin slew at TT                25.3 ps
power of the workload               45.38 mW (macros 37.93 mW)
static drop, worst rail             2.18% (15.3 mV), limit 2.4%
DRC markers judged                  0 (34,272 in rules that stock blocks break)
lines and branches covered          98.6% and 97.5%
mutants caught                      86.7% and 90.0%
synthesized cells                   19,515
placed cells                        22,491
core area                           21,602 um2
==================================  ==============================

The run took 9 minutes on the whole machine.

Notes the command printed, and what they leave out:

* Paths through the macros and the macros' power are estimates, because their
  views are typical only and their power is what the Liberty and the
  requirements' figures state.
* The DRC deck ran on 47 of the die's 234 windows of 10 um.
* 9 of 13,406 compare points of the RTL check (``u_core.u_ctrl.stat_data[24]``
  and up, which are always 0) rest on 20,000 random cycles, not on a proof.
* The static drop is taken with ideal supplies at the bump points in the
  configuration.
* The reset crossing in shift mode is listed with a reason and not verified.

Run 18: make signoff from a clean checkout
------------------------------------------

After the RTL freeze, ``make signoff THREADS=8`` ran in a fresh clone of commit
``fe983d5`` with an empty build folder. It synthesized, placed, routed and
streamed the layout again, ran the whole sign-off command, and then the
project's own checks of the final netlist (31 minutes in all)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bop_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS check-power
    PASS check-ir
    8 passed, 0 failed

Every figure in the table above came out the same. The own checks read 5.1% of
idle standard-cell power (0.379 of 7.448 mW) and a worst drop of 15.27 mV
(2.18%) on ``VDD_SW`` and 2.16 mV (0.31%) on ``VDD_AO``.
