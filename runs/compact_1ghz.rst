The compact 1 GHz grade of release 1.6
======================================

Release 1.6 lays the function of 1.5 out for the grade's 1.0 ns clock on the die, pins and bumps
of 1.5. Runs 44 to 48 took it from the first layout on the unchanged compact plan to the recorded
sign-off. Slacks are the sign-off command's, setup at SS and hold at FF, unless a line names the
flow's own timing. Each layout took about two minutes from the synthesized netlist to the final
DEF at eight threads, and a whole sign-off run about 12 minutes.

Run 44: the compact plan at 1 GHz
---------------------------------

The grade's synthesis of the patched RTL (19,908 cells) was laid out with the floorplan, grid,
placement, spare stage, tree, routing and final ECO of 1.5, unchanged, and the grade's
constraints. Sign-off passed every check but ``record``, which had no row for the new level yet:

=======================================  ===============
figure                                   run 44
=======================================  ===============
setup at SS, hold at FF                  +60.8 ps, +4.0 ps
drop ``VDD_SW``, ``VDD_AO``              2.21%, 0.17%
workload power at TT                     56.39 mW
port registers, worst class (func)       29.5 ps (clamp enable, FF)
hold buffers, flow and final netlist     972, 1,013
routed wire                              228,897 um
=======================================  ===============

The placed layout met the flow's timing at +49.4 ps after the first repair, and its global route
of the placed database had no gcell over capacity (``make compact-1ghz-congestion``): the busiest
tiles lie in the lower third of the two segment-buffer channels, where the read data leaves each
pair for the lanes, at 70 to 74% of the vertical tracks over a 5 um window, and in the band
beneath the buffers at up to 65% of the horizontal tracks. The picture is
``doc/images/bop_engine_compact_1ghz_congestion_first.png``, drawn again from committed files by
``make compact-1ghz-congestion C1G=build/c1g_r44 C1G_SETTINGS=EMPTY`` with an empty settings
file, which builds the placement of run 44.

Two readings decided the next runs. The drop was over the design's 2.0% aim, at the lane 3 window
macro (126.5, 29.9 um), as on 1.5. The port-register report put every class within 30 ps, but
the clamp-enable flop and the always-on chain ends only just, 29.1 to 29.5 ps before the mean
at every corner::

    clamp_enable  1  -29.1 to -29.1  -29.3 to -29.3  -29.5 to -29.5  29.5  FF  u_power.u_power_clk.iso$_DFF_P_

Run 45: sizing on the 1.5 layout
--------------------------------

The 1.5 layout was timed at 1.0 ns (``make compact-1ghz-baseline``): 236 of 9,492 setup
endpoints miss, worst -123.4 ps on the recurrence loop, then stage 1 (-102.9 ps), stage 2
(-102.0 ps), the trace-store gate enables (-98.0 ps) and the BIST compare (-78.5 ps). These are
the classes of the large die, which the grade's synthesis closes (run 44).

The drop sizing run (``make compact-1ghz-drop-sizing``) first failed, because the workload of
1.5's design description runs ``clk`` at 1.25 ns::

    error run: the workload's power is not known (period/clk: the workload test=workload runs clk
        at 1.25 ns, and the mode func signs it off at 1 ns; ...)

With the grade's design description and 1.5's layout it gave 56.65 mW and 2.21% on ``VDD_SW``,
which equals run 44's own figure, so the grid and not the new cells sets the drop.

Run 46: mend straps
-------------------

Two trials added ``VDD_SW`` straps between the grid's own on the 5.4 um pitch, 0.8 um clear of
their neighbours on M7 and 2.0 and 2.4 um on M6 (``compact(mend_straps)``):

=============================================  ==========  =============================
mend                                           ``VDD_SW``  flow's setup at global route
=============================================  ==========  =============================
none (run 44)                                  2.21%       +39.2 ps
M7, x 77 to 158 um                             1.95%       +36.9 ps
M7, x 77 to 158 um, and M6, y 20 to 70 um      1.74%       +32.5 ps
=============================================  ==========  =============================

The second was taken. It leaves 1.74 x 1.2 = 2.09% with the macro power 20% over its estimate.

Run 47: the always-on branch
----------------------------

The always-on branch leaves the ``clk`` net ahead of the tree. A first version of the tree stage's
new step, which added buffers in front of its root until the tree stage's own estimate showed its
flops at the mean, stopped at once: that estimate showed only 4.5 ps, against 29 ps at sign-off.
The step now adds a set number of buffers. The first trial stopped on a name: the builder had
renamed the root buffer ``clk_always_on_root3004``, so the step now finds the root as the
driver of the branch's flops. With two ``BUFx2`` the flow's final report put the branch's flops
42 ps after the mean at SS, so one was taken.

Sign-off with ``--record`` passed every check::

    SIGNOFF PASS bop_engine_compact_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It gave +48.7 ps at SS and +4.8 ps at FF, 1.74% and 0.17% of drop, and the clamp-enable flop at
+17.5, +1.5 and -7.4 ps from the mean at SS, TT and FF. Setup missed the +60 ps aim on one
endpoint, a stage 2 comparator of lane 4 (16 full-adder and majority cells, with short wires);
the next endpoint stood at +62.0 ps::

    Startpoint: u_core.u_parse.u_lane[4].match_cost[0]$_SDFF_PP0_
    Endpoint: u_core.u_parse.u_select.s6_threshold[23]$_DFF_P_
                                            0.0487   slack (MET)

Run 48: hold cause and repair margin, recorded sign-off
-------------------------------------------------------

The hold buffers of 1.5 were traced to the macro balance of the tree stage (plan, section Hold
buffers): its feed buffers drive the wire up to each moved gate, which the balance did not count,
so on 1.5 ten macros were clocked 59 to 102 ps after the registers' mean. Two settings count that
wire at 0.5 ps per um and aim the macros 25 ps ahead of the mean. The setup margin of repair at
the tree stage and on the global routes went from 10 to 60 ps. Two trials at four threads read
the two changes apart:

=======================================  ==========  ==============  ==============
figure                                   run 47      margin 60       margin 60 and
                                                                     macro balance
=======================================  ==========  ==============  ==============
flow's setup at global route             +34.0 ps    +63.9 ps        +64.1 ps
the same after its repair                +34.0 ps    +85.8 ps        +102.4 ps
setup at SS, hold at FF (sign-off)       +48.7 ps,   +100.3 ps,      +122.8 ps,
                                         +4.8 ps     +4.0 ps         +5.2 ps
hold buffers, flow and final netlist     982, 1,020  961, n/r        765, 796
SLVT share                               3.08%       2.17%           2.56%
drop ``VDD_SW``                          1.74%       1.74%           1.74%
=======================================  ==========  ==============  ==============

(n/r: not counted.) Both were taken. Run 48 built the same settings in the grade's own build
folder at eight threads and gave the second trial's final DEF byte for byte (``8bc97a9c127c``).
Its recorded sign-off is below.

Releases 1.0 and 1.5 were rebuilt with the changed scripts and no settings file after runs 47
and 48, and gave their recorded final DEFs (``9cfbf1da8fa4`` and ``8ddfb28204ba``).

Sign-off of run 48 with ``--record`` passed every check::

    SIGNOFF PASS bop_engine_compact_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check's proof is partial, as on 1.5::

    note: not a full proof: 7 of 13434 compare points rest on 20000 random cycles
        (u_core.u_ctrl.stat_data[25], u_core.u_ctrl.stat_data[26], u_core.u_ctrl.stat_data[27] and 4 more)

Its other notes are those of 1.5: ``equiv`` compared with ``scan_en`` and ``scan_mode`` at 0,
the scan multicycles of the grade's constraints need the project's proof (the equivalence with
both at 0, which passes on this netlist), macro paths, power and drop are estimates on the
macros' typical views and stated power, the deck ran on 41 of the 204 windows, and the mutant
survivors are draws 14, 15, 19 and 95. The equivalence tool proved the placed and final netlists
equal to the patched RTL directly (``make compact-1ghz-equiv-place compact-1ghz-equiv-final``).
The final-netlist checks passed 9 of 9 at a 1.0 ns clock, with BIST reading every word of each
of the 12 macros by instance name, ``ERROR`` 0x30 kept across rail off and restore, idle
standard-cell power at 4.8% of the workload's, drop at 1.74% and 0.15%, and SLVT at 2.56%.

The port registers by class, from the mean ``clk`` arrival of the 3,837 registers on the sign-off
wires (``make compact-1ghz-port-registers``), in ps:

==============  =========  ===============  ===============  ===============  =====
class           registers  SS               TT               FF               worst
==============  =========  ===============  ===============  ===============  =====
clamp enable    1          +17.3            +2.0             -6.4             17.3
ready, valid    12         -2.0 to +24.9    -1.3 to +8.8     -1.5 to +1.9     24.9
candidates      131        -2.0 to +4.1     -2.3 to +1.7     -3.1 to +0.2     4.1
sequences       65         -1.5 to +0.5     -2.3 to +1.2     -2.8 to +1.5     2.8
scan ends       14         -23.3 to +18.3   -26.1 to +4.2    -27.2 to +4.8    27.2
==============  =========  ===============  ===============  ===============  =====

The sign-off ``clocks`` check gives 33.0 ps, from the shift mode, where every scan flop is a port
register. FF hold at the 512 write-data pins of the segment buffers is at least +27.8 ps (from
the BIST select) and +35.9 ps from ``in_data``. At SS the sequence output register's data pins
keep at least +122.8 ps, the worst endpoint of the layout, on a path from ``seq_ready``; no path
from the FIFO slots is the worst at any of them.
