Placement repair and the channel blockages
==========================================

The placement script now follows global placement with the usual repairs at the slow corner
and the project constraints (5% OCV, 38 ps setup uncertainty, ideal clocks, scan flops and
clock gates in place): ``estimate_parasitics -placement``, ``repair_design``,
``repair_timing -setup`` and ``detailed_placement`` after each step. The clamps, the clamp
enable and the 19 clock gates (133 cells) are held with ``set_dont_touch``. Both runs are on
the run 4 floorplan.

Domains of new cells
--------------------

The placer gives every cell that it adds a supply of its own choosing. We decide the domain
of each new cell again after every step: it joins the strip only if it is fed from the
always-on side or a port and drives an always-on cell or an output port. Every other new cell
goes to the switched region, and its supply pins are joined to match. After global placement
this moved 9 cells:

* 7 buffers of the ``scan_en`` tree were on ``VDD_SW`` in the switched region, and fed the
  scan enables of always-on flops, among them ``u_power.u_power_clk.iso``. With the rail off
  those flops would see a floating scan enable. They now sit in the strip on ``VDD_AO``.
* 2 buffers in the strip on ``VDD_AO`` drove only switched cells (the core reset from
  ``u_power.u_power_clk.core_rst``, and one branch of the register bus). They now sit in the
  switched region.

Run 5: repair added
-------------------

Before repair the worst paths ran through ``u_ingress``, from ``fill_count`` to ``seg_len``,
16 levels of x1 cells at slews up to 420 ps with 150 ps of wire. Repair removed them. It
inserted 204 buffers, resized 2,364 cells (965 of them to another threshold voltage) and
rebuilt 276 cones of logic, and met timing with +137.0 ps.

The picture showed why the placement was so poor. All four channels were empty, and the logic
was packed into the pricing band, the traceback corner and the area above the west window
column. The legalizer had moved the cells out of every half-density blockage::

    total displacement     444447.9 u
    average displacement       19.8 u
    max displacement          133.8 u

Global placement alone put 1,232, 1,683, 2,350 and 2,016 cells into the four channels, and a
legalizer run on the same placement left none. The legalizer treats a partial blockage as a
hard one. The macro inputs were then 100 um or more from their drivers (213 ps of wire from
``u_bist.bist_sel`` to the write data of segment buffer 3), and there was no room left for
hold buffers in front of the macros.

Run 6: blockages for global placement only
------------------------------------------

The half-density blockages now guide global placement and are removed before the first
legalization, so they still cap each channel at half its area but no longer empty it::

    average displacement        0.1 u
    max displacement           16.5 u

The largest move is that of the ``scan_en`` buffers into the strip. Global placement already
sizes and buffers for timing, so the placed design meets timing before repair, and repair
only fixes 2 slew limits (8 buffers, 7 cells resized). Three invocations gave the same
figures.

==========================  =============  ===============  ===============
figure                      run 5, placed  run 5, repaired  run 6, repaired
==========================  =============  ===============  ===============
setup WNS, SS               -1,259.1 ps    +137.0 ps        +123.8 ps
setup TNS, SS               -72,848.8 ps   0                0
hold WNS, SS, ideal clocks  +25.0 ps       +25.0 ps         +25.0 ps
cells (without taps)        18,979         19,184           19,007
new cells, in the strip     1,219, 16      1,757, 37        1,247, 37
SLVT share                                 4.0%             2.5%
router overflow, 1st pass                  11,162           3,688
router overflow, final                     0                0
most crowded routing area                  119%             119%
die area over 100%                         4.8%             0.9%
wire length                                297,238 um       235,683 um
==========================  =============  ===============  ===============

Run 6 has 22,501 instances: 19,007 cells, 3,482 tap and end cells and 12 macros. The
design area is 11,588 um2 (54.4% of the core). Floorplan, scan swap and grid took 6 s and
placement with repair and a global route 19 s, on 6 threads.

Worst paths of run 6
--------------------

Slacks in ps at SS. Launch is the clock-to-output time, and cells and wires split the rest
of the path delay.

Before repair (after global placement and legalization):

======  ======  ======  =====  =====  ============================================================
slack   levels  launch  cells  wires  startpoint to endpoint (``u_core.u_traceback``)
======  ======  ======  =====  =====  ============================================================
123.8   19      88.8    963.0  3.8    ``word_addr[1]`` to ``run_bytes[40]``
154.2   20      88.8    929.1  6.3    ``word_addr[1]`` to ``final_beat[12]``
156.2   20      88.8    927.5  5.9    ``word_addr[1]`` to ``final_beat[8]``
156.4   20      88.8    927.0  6.3    ``word_addr[1]`` to ``final_beat[11]``
159.0   20      88.8    924.4  6.5    ``word_addr[1]`` to ``final_beat[14]``
159.5   19      88.8    912.0  9.1    ``word_addr[1]`` to ``u_fifo.slot[7][36]``
159.9   20      88.8    925.5  4.5    ``word_addr[1]`` to ``final_beat[1]``
160.0   19      88.8    911.9  8.7    ``word_addr[1]`` to ``u_fifo.slot[1][34]``
160.2   20      88.8    922.7  6.7    ``word_addr[1]`` to ``final_beat[10]``
160.7   19      88.8    911.3  8.7    ``word_addr[1]`` to ``u_fifo.slot[7][34]``
======  ======  ======  =====  =====  ============================================================

After repair:

======  ======  ======  =====  =====  ============================================================
slack   levels  launch  cells  wires  startpoint to endpoint
======  ======  ======  =====  =====  ============================================================
123.8   19      88.8    963.0  3.8    ``u_traceback.word_addr[1]`` to ``u_traceback.run_bytes[40]``
141.0   21      77.5    912.0  39.0   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[14]``
142.8   21      77.5    909.6  39.8   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[8]``
143.6   21      77.5    909.3  39.3   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[12]``
147.1   21      77.5    908.8  37.4   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[17]``
148.0   21      77.5    908.3  35.9   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[21]``
149.4   21      77.5    908.0  34.8   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[18]``
151.9   21      77.5    889.9  44.3   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[11]``
154.2   21      77.5    895.8  42.2   ``u_lane[4].match_cost[5]`` to ``u_select.s6_fields[10]``
154.2   20      88.8    929.1  6.3    ``u_traceback.word_addr[1]`` to ``u_traceback.final_beat[12]``
======  ======  ======  =====  =====  ============================================================

Both groups are logic depth. The traceback path decodes the word address through a chain
of AND gates and then fans out to 14 and 15 loads on its way to the run-length and beat
registers. The lane path is the minimum over the lanes in stage 2 of the recurrence, and
lane 4 carries the most wire because its window macro is in the east column. Neither needs
an RTL change at this stage. The traceback path, with 19 levels, is the first one to watch
once the clock tree adds skew.

The most crowded routing area is at the pin edge of window macro 0 (107.2, 41.0 um),
at 119% of what detailed routing can fill.

Not checked
-----------

* Timing with a clock tree, hold at the fast corner and the hold-buffer count.
* Detailed routing, DRC and the static drop.
* The three reset-synchronizer first stages count as unconstrained endpoints, because
  ``rst_n`` and ``reg_rst_n`` have a maximum delay but no input delay.
* 102 always-on cells outside the clamp gates take their input straight from switched
  flops: the inverters behind ``u_traceback.u_fifo.out_data`` (64) and ``u_ctrl.stat_data``
  (32), those behind ``stat_req`` and ``core_idle``, and 3 synthesized cells inside the
  ``u_iso`` wrappers of ``seq_data``, ``seq_valid`` and ``drained``. Synthesis put the
  inverter behind each QN flop outside ``u_core``, so it is placed in the strip on
  ``VDD_AO``, ahead of the clamp.
