PAVANE-BOP parser engine: design plan
=====================================

``bop_engine`` is the backward optimal parser of one compression engine. It
takes one 128-bit match record per input byte, prices every candidate against
tables of bit costs, and walks each segment of up to 512 positions from its
end to find the cheapest parse. It then follows the chosen path forwards and
sends 64-bit sequence beats. The block is built in ASAP7 for 800 MHz, and
release 1.2 is a 1 GHz grade of it (section 1 GHz grade). The
requirements estimate about 48,000 placed instances. At the chosen size
(``LANES`` = 5) it has 12 SRAM macros and about 22,500 placed cells (see
Size). Its core sits on a rail that the board regulator switches off while the
host idles compression.

What is seen at the ports and registers is specified in the interface
specification. This note gives the units, the memories, the budgets, the
clocks, the power plan and the floorplan, and derives the sizes and margins.

Function
--------

The match finder sends records and table beats on one valid/ready stream.
Table beats load four price tables (literal, length code, offset code and
repeat). Records are collected into segments, which are closed by the 512th
record, by ``cand_last``, by a table beat or by a power-off request. For each
closed segment the engine computes, from the last position down to position 0,
the cheapest cost to the segment end, choosing at each position between the
literal and up to ``LANES`` match candidates. It then walks the choices from
position 0 and sends literal runs and matches. The pricing rules, the tie rules
and the beat formats are those of the interface specification, sections
Pricing and Sequence beats, and the reference model in ``model/`` follows them.

Three segments are in flight in steady state: one filling, one being parsed
backwards and one being traced forwards.

Units and pipeline
------------------

=================  ===================  ======  ========  ==================================================
instance           module               domain  clock     job
=================  ===================  ======  ========  ==================================================
``u_core``         ``bop_core``         PD_SW   clk       everything below
``u_ingress``      ``bop_ingress``      PD_SW   clk       fills segment buffers, holds table beats
``u_reader``       ``bop_reader``       PD_SW   clk       reads a closed segment backwards
``u_parse``        ``bop_parse``        PD_SW   clk       pricing lanes, cost window, recurrence
``u_trace``        ``bop_trace_store``  PD_SW   clk       trace stores and their owner flags
``u_traceback``    ``bop_traceback``    PD_SW   clk       forward walk and output FIFO
``u_bist``         ``bop_bist``         PD_SW   clk       march test of all macros
``u_ctrl``         ``bop_core_ctl``     PD_SW   clk       core side of the register crossings
``u_regs``         ``bop_regs``         PD_AO   reg_clk   register shell
``u_power``        ``bop_power``        PD_AO   both      power-state handshake
``u_iso``          ``bop_iso``          PD_AO   none      clamps
=================  ===================  ======  ========  ==================================================

Ingress writer
~~~~~~~~~~~~~~

The writer stores one record per cycle into the filling segment buffer. Each
buffer is a pair of 256x128 macros (positions 0 to 255 and 256 to 511), and
there are two buffers. A table beat closes the filling segment without a frame
end, is held with ``cand_ready`` low until every earlier segment has been
priced, and is then written into its table. ``cand_ready`` is registered and
rises only in the cycle after ``cand_valid`` was seen, so a flop on the free
clock branch watches ``cand_valid`` and opens the ingress gate one cycle
ahead. A record that arrives while the tables are unloaded is taken,
discarded and reported.

Segment handover
~~~~~~~~~~~~~~~~

A closed segment passes to the reader once the reader has released the other
buffer and a trace store is free. Each segment buffer and each trace store has
an owner flag, and a unit starts on a buffer only after its owner flag says
the previous user has finished. Back-pressure on ``seq_ready`` therefore stops
the traceback, then the parse, then the ingress, and finally ``cand_ready``,
and never overwrites a segment that is still being traced.

Pricing lanes
~~~~~~~~~~~~~

Lane ``k`` takes slot ``k`` of the record just read. It truncates the length
to the segment end, drops a slot shorter than 3 after truncation, and adds the
length-code price and the offset-code or repeat price from flop tables, with
16 per extra bit. The literal price is read from the 256x32 macro, addressed by
the literal byte. This part is feed-forward and runs several cycles ahead of
the recurrence.

Cost window and bypass
~~~~~~~~~~~~~~~~~~~~~~

Each lane has its own 64x64 two-port macro holding the last 128 costs, two
32-bit slots per word, written through the bit mask. Every window macro takes
the same write each cycle and is read at the position plus its lane's
truncated length. The eight newest costs are also held in flops and bypass the
macros for lengths 3 to 10, so a macro is read only for lengths of 11 and
above, at least 11 cycles after the word was written. A word is therefore never
read at the edge that writes it. The cost at the segment end is 0 and is never
read from a macro.

Recurrence
~~~~~~~~~~

The recurrence produces one cost per cycle, from the last position down. A
length-3 match at position ``i`` needs the cost made three cycles earlier,
which leaves two pipeline stages outside the loop:

* stage 1, the bypass or macro select and the add of the match price,
* stage 2, the minimum over the lanes (ties to the lower lane) and the
  threshold ``match + 1 - literal price``.

The loop itself is one cycle. The literal sum ``cost[i+1] + literal price``
and the compare ``cost[i+1] < threshold`` are computed side by side from the
cost register, and their results select the new cost. The compare is the
literal-wins test with the tie to the literal built in. Costs are 24 bits and
every add saturates.

Literal prices are 16 bits, so 256 literals at the largest price come to
256 x 65,535 = 16,776,960, which is 255 below 2^24 - 1, and the 257th reaches
the limit. Every longer run of dear literals therefore saturates. Without the
saturating add the sum would wrap to a small value and win the minimum. Once
two candidates both sit at the limit they tie, and the tie goes to the
literal.

Each position's choice is written to the trace store as a 32-bit entry, two
entries per write, paired by position parity. The last entry of an
odd-length segment is written alone.

Trace store and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~

Two 256x64 macros form a double buffer, one being written by the parse and the
other being read by the traceback. The traceback reads its store in address
order, two entries per cycle, follows the chosen path from position 0, stops
at the segment length, and packs literal runs and matches into beats through a
small output FIFO. It reads sequentially instead of chasing the path, so it
takes at most 256 cycles a segment whatever the parse, and advances only while
the FIFO has room.

Memory BIST
~~~~~~~~~~~

``u_bist`` runs a march test on every macro at once through the test
mux in each macro wrapper, one access per cycle on every macro. The
register shell refuses a start while the core is off or a test is pending.
Otherwise the core decides in its own clock domain: it lowers ``cand_ready``
first and accepts the start only if it holds no work and no transfer is
taking place. An accepted start clears the tables' loaded state. A core reset
or a power-off aborts the test. No result code that reads as pass is all
zeros, and a result whose transfer to the shell overlapped a core reset or
isolation is discarded.

Register shell
~~~~~~~~~~~~~~

``u_regs`` holds the registers of the interface specification, section
Registers, on ``reg_clk`` in the always-on domain. It never waits on the
core, so it answers while the core is off or in reset. Configuration reaches
the core as a quasi-static bus qualified by a synchronized stable flag. Status
and BIST results come back by a four-phase request and acknowledge handshake.

The status data registers on the core side carry no reset and load only while
the handshake is idle (request low and synchronized acknowledge low), so a
capture in the shell never sees them change.

Release 1.1 adds ``ERROR.bad_index`` as an ECO. The ingress raises the event
in the first cycle of a captured table beat whose index is out of range, the
core's control part keeps it pending until a snapshot carrying it (bit 7, the
spare bit, through its existing clamp) is acknowledged, and the shell sets the
bit when it applies that snapshot. The change adds five flops: ``in_new`` and
``event_bad_index`` in the ingress, ``pending_bad_index`` in the control part,
and ``held[7]`` and ``error[4]`` in the shell.

Power-state handshake and clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_power`` sequences isolation, the core reset and ``pwr_ack``. Its main part
runs on ``reg_clk``. A small part on ``clk`` in the always-on strip re-times
the isolation request to ``clk``, counts the core reset in ``clk`` cycles and
reports back through a synchronizer. Isolation goes on only once both streams
have stopped and comes off only after the core has been out of reset for 8
``clk`` cycles.

``u_iso`` holds one kept AND gate (clamp 0) or OR gate (clamp 1) for every
output of ``u_core``, and one for the ``cand_valid`` input, which is held low
while the core leaves reset under isolation. The clamp enable is the isolation
request ANDed with NOT ``scan_mode`` in a kept gate, so shifting a 1 into the
isolation flop never clamps a scan chain.

Mode-change rules
~~~~~~~~~~~~~~~~~

* ``pwr_req`` is a level that asks for operation only once ``VDD_SW`` is
  stable. Until it is high, isolation and the core reset stay asserted,
  including during and after either reset input.
* The always-on ``clk`` flops get their own clock branch, and every buffer on
  it sits in the strip on ``VDD_AO``.
* A power-off drains every closed segment and every unsent beat before the
  clamps go on. A partly filled segment is closed and flagged ``frame_cut``.
  From release 1.1 the drain also waits until ``cand_ready`` is low, every
  event has reached the shell and no BIST request is open, so that neither a
  beat taken in the drain's first cycle nor an event is lost.
* A BIST start clears the tables' loaded state.
* The core decides a BIST start in the ``clk`` domain after lowering
  ``cand_ready``.
* The status data registers of the crossing are not reset and load only while
  the handshake is idle. The minimum length of ``rst_n`` covers the
  handshake's return to idle.

Memories
--------

Every macro sits behind a wrapper that holds its clock gate and its BIST mux.
The gate is enabled by the OR of every user of the macro, so a macro is
clocked only in the cycles in which it is accessed.

==================  ============  =============  ====  ===========================  =================================
macro               count         size (um)      port  use                          gate enabled by
==================  ============  =============  ====  ===========================  =================================
fakeram_256x128     4             16.72 x 84     1RW   segment buffers A and B      fill write, parse read, BIST
fakeram7_256x32     1             8.36 x 42      1RW   literal prices               parse read, table write, BIST
fakeregfile_64x64   ``LANES``     8.36 x 28      1R1W  cost window, one per lane    parse write or read, BIST
fakeram_256x64      2             16.72 x 42     1RW   trace stores A and B         parse write, trace read, BIST
==================  ============  =============  ====  ===========================  =================================

The regfile model is our own, because the kit's model has other ports than
its LEF. All macro timing views are typical-only and carry a 10% derate, so
every figure that rests on them is an estimate. The Liberty asks 50 ps of hold
at every corner against about 43 ps of clock-to-output at FF, so the roughly
1,300 macro input pins need hold buffers, and the channels are sized for them.
Each macro charges 1.345 pJ per clock edge, which is 2.152 mW per clocked pin
at 800 MHz. The regfile has two clock pins on one gate, so there are 17
clocked pins in all at ``LANES`` = 5 (15 at ``LANES`` = 4).

Throughput
----------

The parse sets the rate. With the tables loaded and every priced slot valid,
the cycles per segment are:

===========================================  ======
item                                         cycles
===========================================  ======
positions walked, one per cycle              512
pipeline fill                                8
handover of the segment and trace buffers    4
last trace pair written and store released   2
total                                        526
budget                                       540
margin                                       14
===========================================  ======

The pipeline fill counts the read address, the macro read, the record
register, the lanes, stages 1 and 2, the loop and the first trace write. The
handover counts the closed flag, the buffer owner swap, the trace owner check
and the first address.

The table is conservative because the pipeline fill of one segment can
overlap the walk of the one before. The workload run measures ``segment_cycles`` with the tables
loaded before it starts.

A table load stops the candidate stream for ``table_load_cycles``, which covers
the drain of the earlier segments and one cycle per entry (294 entries in a
full load). A 128 KB block is 256 segments, so one load per block adds
``table_load_cycles / 256`` cycles per segment on average. The budget then
holds while ``table_load_cycles`` is at most (540 - 526) x 256 = 3,584. The
expected value is about 526 + 294 = 820 cycles, or 3.2 cycles per segment.

==================================  ==================================================
figure                              value (bench run ``+test=workload``)
==================================  ==================================================
``segment_cycles``                  516
``table_load_cycles``               818
cycles per segment with one load    516 + 818 / 256 = 519.2, within the 540 budget
==================================  ==================================================

The measured 516 cycles beat the table's 526, because the fill of one segment
overlaps the walk of the one before and only the last trace pair and the
release of the buffers stay on the path.

Timing
------

Port budgets
~~~~~~~~~~~~

The external delays below hold for every input and output of the group, in
the ``func`` mode. In ``shift`` mode both clocks run at 100 MHz with the same
clock names, and every port keeps the budget of its group.

=======================  =========  ==============  ================
group                    clock      input delay     output delay
=======================  =========  ==============  ================
candidate stream         clk        500 ps          560 ps
sequence stream          clk        500 ps          560 ps
register port            reg_clk    2.5 ns          2.5 ns
power handshake          reg_clk    2.5 ns          2.5 ns
=======================  =========  ==============  ================

==============================  =========================================
item                            value
==============================  =========================================
``clk``, func                   1.25 ns, setup uncertainty 38 ps, hold 10 ps
``reg_clk``, func               5.0 ns, setup uncertainty 150 ps, hold 10 ps
both clocks, shift              10 ns, same uncertainties
corners                         SS (0.63 V, 100 C) for setup, FF for hold,
                                TT for power, 5% OCV
port-register skew              within 5% of 1.25 ns (62.5 ps) of the mean
                                arrival of a stream's port registers
==============================  =========================================

Recurrence loop
~~~~~~~~~~~~~~~

The loop runs from the cost register back to itself. Launch and capture share
their clock path down to the last leaf buffer, so the OCV derate acts on the
data path alone.

==================================================================  =========
item                                                                ps
==================================================================  =========
clock period                                                        1,250
setup uncertainty                                                   -38
setup of the cost register (allowance)                              -35
left for clock-to-output and logic, late derate 5% (1,177 / 1.05)   1,121
==================================================================  =========

=========================================================================  ===========
loop path at SS, before derate (allowance)                                 ps
=========================================================================  ===========
cost register clock-to-output                                              90
24-bit add and 24-bit compare, side by side                                450
saturation of the sum                                                      40
select, and fan-out to the cost register, the bypass flops and the window  170
total                                                                      750
margin against 1,121                                                       371
=========================================================================  ===========

The routed layout meets setup at SS with +127.6 ps over every path (run 17),
so the loop is within its budget. Its own slack was not reported apart.

An add, then a compare, then a select in series would put the comparator
after the adder and use up the margin, which is why the threshold is formed in
stage 2. The loop is also where SLVT cells go first.

Stages 1 and 2 have the same 1,121 ps. Stage 1 starts from the window macro's
read data, which arrives about 240 ps into the cycle at SS, and so that data
is registered before the add when the lane reads from the macro.

Clocks, resets and scan
-----------------------

Clock structure
~~~~~~~~~~~~~~~

* ``clk`` enters on the south edge near the middle, inside the strip. At the
  pin it splits into the switched tree and an always-on branch.
* The always-on branch feeds the ``clk`` part of ``u_power`` and scan chain
  9. Every buffer on it is placed in the strip and powered from ``VDD_AO``,
  so the branch keeps running while ``VDD_SW`` is off.
* In the switched tree, the clock gates sit right after the root: one each
  for the ingress, parse, trace and BIST groups, and one in each of the
  macro wrappers. There is no clock mux anywhere.
* Only the gate enables, the synchronizers and the ``cand_valid`` watcher run
  on the free branch.
* Every port register of a stream sits behind gates of one cell type at one
  depth below the root. The port flops that must run while idle sit behind a
  gate of the same cell whose enable is held high.
* The macros' clock pins are joined to their branches after the tree is built,
  not put on an early tree of their own, so that the macro hold buffers stay
  few.
* ``reg_clk`` stays inside the strip.
* ``scan_mode`` holds every gate open.

Reset lengths
~~~~~~~~~~~~~

All functional flops use synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset input passes its own two-flop synchronizer, kept
out of the scan chains. The synchronized core reset forces every clock gate
open, so every gated flop sees it. The minimum lengths are the sum of the
steps below, counted although some of them overlap.

``rst_n``, in ``clk`` cycles:

=======================================================================  ======
step                                                                     cycles
=======================================================================  ======
synchronizer (2) and the core reset register in ``u_power`` (1)          3
clock gate forced open (enable latch)                                    1
deepest pipeline, flushed behind its valid bits                          8
request seen low in the shell, acknowledge dropped (3 ``reg_clk``)       12
acknowledge seen low in the core through its synchronizer                3
total                                                                    27
minimum length                                                           32
=======================================================================  ======

``reg_rst_n`` resets the whole engine. Its ``reg_clk`` side needs the
synchronizer (2), the shell and power state (1), the core's request falling
after the core reset reaches it (4 ``clk``, 1 ``reg_clk``), and the shell
seeing it through two flops and dropping its acknowledge (3), which is 7 of
the 8 ``reg_clk`` cycles. Its ``clk`` side is the ``rst_n`` sum above within
its 32 ``clk`` cycles. After either reset the power sequence holds the core
reset for 32 more ``clk`` cycles before the clamps lift.

Scan
~~~~

=======  ==========  ========  ===============================
chain    domain      clock     contents
=======  ==========  ========  ===============================
0 to 7   PD_SW       clk       every functional flop of ``u_core``
8        PD_AO       reg_clk   ``u_regs``, ``u_power`` reg part
9        PD_AO       clk       ``u_power`` clk part
=======  ==========  ========  ===============================

Chains 0 to 7 are balanced to within one flop. No chain holds a synchronizer.
Scan runs with the rail on, and ``scan_mode`` selects the resets from their
inputs directly and keeps the clamps open. After stitching, chains 0 to 7 hold
475 or 476 flops each, chain 8 holds 104 and chain 9 holds 13 (run 16). The
release 1.1 ECO stitches each new flop into the chain of a register of its own
module on the same clock, which gives chains 0 to 7 of 475 to 477 flops and
chain 8 of 106. The spare flops of release 1.3 are in no chain (section Spare
cells).

Power
-----

Domains
~~~~~~~

=======  ============================================  ===========  =============
domain   contents                                      supply       region
=======  ============================================  ===========  =============
PD_AO    ``u_regs``, ``u_power``, ``u_iso``, the       VDD_AO, VSS  south strip
         ``reg_clk`` tree, the always-on ``clk``
         branch, output buffers, the strip spares
PD_SW    ``u_core`` and its 12 macros                  VDD_SW, VSS  the rest
=======  ============================================  ===========  =============

The power switch is on the board, so ``VDD_SW`` is a supply port of the block
and there is no switch cell. Both rails run at the same voltage and need no
level shifters. The UPF gives the domains, the supply sets, one isolation
strategy for each crossing with its clamp value, and the power states. Because
the kit has no isolation cell, the clamps are kept gates instantiated in
``u_iso``, and the UPF names them as the cells that implement each strategy.

Each region has its own M1 and M2 rails and M5 to M9 straps. ``VSS`` is shared
and joined in metal. ``VDD_AO``, ``VDD_SW`` and ``VSS`` are strapped on M8 and
M9.

Idle power
~~~~~~~~~~

With the domain on and both streams idle, standard-cell power must stay within
15% of its value in the workload. When idle, every group gate and every macro
gate is closed, so the clock runs only from the pin to the gates and on the
free branch. In the workload the tree below the gates and every gated flop
switch each cycle and make up most of the standard-cell power, and the gates
remove all of it while idle. What is left is shared out as follows.

==========================================================  =========
part that runs while idle                                   allowance
==========================================================  =========
leakage of every cell, with SLVT at most 25% of instances   6%
``clk`` from the pin to the root gates, and the gates       4%
free-branch flops                                           2%
``reg_clk`` domain at 200 MHz                               2%
margin                                                      1%
limit                                                       15%
measured on the routed netlist (run 16)                     5.1%
==========================================================  =========

The idle figure is 0.379 mW of standard-cell power after power-up and a table
load with both streams idle, against 7.448 mW in the workload (45.383 mW in
all, less 37.935 mW of macros). Both rest on typical-only macro views.

The free-branch flops are the gate enables, the synchronizers, the
``cand_valid`` watcher and the ``clk`` part of ``u_power``.

SLVT
~~~~

SLVT cells are allowed on at most 25% of the placed instances. Synthesis maps
to RVT and LVT first, and SLVT is used only on paths that miss at SS without
it, starting with the recurrence loop, stage 1 and stage 2. The count is taken
from the placed design.

IR drop
~~~~~~~

The static drop limit is 3% at 1.25 times the peak workload power. Drop is
linear in current, so the limit at the workload's own power is 3% / 1.25 =
2.4% on each rail, or 16.8 mV at 0.7 V. The block is one level, so it holds
the whole limit. The workload that gives the power keeps every priced slot
valid with a length of 3 or more after truncation and holds ``seq_ready``
high, so it is the peak.

Macro power is counted as the figure from the requirements plus the Liberty
clock energy of the pins that are clocked in the workload. At 512 positions
per 540 cycles a macro that is accessed once per position is clocked in 94.8%
of the cycles.

=======================================  ===============  ============  ==========
macros (``LANES`` = 4)                   clocked pins     clock (mW)    fixed (mW)
=======================================  ===============  ============  ==========
segment buffers (one written, one read)  2 x 0.948        4.1           6.0
literal prices                           0.948            2.0           0.6
cost window (two pins each)              4 x 2 x 0.948    16.3          3.2
trace stores (pairs, 256 per segment)    2 x 0.474        2.0           3.0
total                                    11.38            24.5          12.8
=======================================  ===============  ============  ==========

The macros draw 37.3 mW in the workload, against 45.1 mW if all 15 pins ran
every cycle. They are 32.4 mW at ``LANES`` = 3 and 42.2 mW at 5. The power
check of the built design (``LANES`` = 5, run 17) reads 37.9 mW of macro power
in the workload.

=============================================  =================  =================
item                                           VDD_SW             VDD_AO
=============================================  =================  =================
bumps                                          4                  2
limit at the workload's power                  16.8 mV            16.8 mV
macro current at 0.7 V                         53 mA              none
measured drop (run 19)                         8.4 mV (1.20%)     1.9 mV (0.28%)
=============================================  =================  =================

The standard-cell power comes from the workload run's activity, and the drop
and the maps of both rails from the drop check on the routed layout. The worst
``VDD_SW`` drop lies at the lane 3 window macro just above the strip, in the
part of the core farthest from the ``VDD_SW`` bumps. The window macros draw
about 4.1 mW each (two clocked pins and their stated power), so the five of
them take almost half of the rail's current in the south-east quarter.
Note that ``VDD_AO`` carries the output drivers of the sequence stream at the
east end of the strip, so its straps along the strip are sized for that end.

Both regions use the same grid:

=======  ===========  ==========  ===========================================
layer    width (um)   pitch (um)  role
=======  ===========  ==========  ===========================================
M1, M2   0.018        one row     cell rails
M5       0.12         5.4         joins the rails, and the macro grid's M5
M6       0.288        5.4         spreads across the rows
M7       0.544        5.4         climbs from M6 to M8, at least one strap of
                                  each net over every window macro
M8, M9   2.0          6.0         carries the bump current across the block
=======  ===========  ==========  ===========================================

M8 and M9 carry no signals, so their straps are drawn at the layers' widest
(2.0 um), and each net's straps repeat every 6.0 um, which leaves the wide-metal
spacing of 1.0 um between the two nets. With 0.40 ohm per square, each layer
then spreads a bump's current at 1.2 ohm per square, against 2.0 with the
first grid's 1.6 um straps at 8.0 um. On that first grid the cells beside a
``VDD_SW`` bump already saw 4.3 mV, the band above the strip in the
south-east 10.6 mV on average, and the window macros' supply pins another 2 to
5 mV more, because an M7 strap at 10.8 um crossed an 8.4 um macro once or not
at all and its current ran along M6 to the next one. The record of run 19
gives the figures before and after.

The block is placed on the chip's 50 um bump array so that a row of bumps lies
over the strip. ``VSS`` takes alternate bumps, ``VDD_AO`` takes the two supply
bumps nearest the strip, and ``VDD_SW`` takes the rest. ``VDD_AO`` straps run
only over the strip, and the rest of M8 and M9 is left to ``VDD_SW`` and
``VSS``. Each bump feeds the grid at several points across its pad.

Floorplan
---------

Core size
~~~~~~~~~

The core is set at 52% utilization, macros included, as a 1.4:1 rectangle.
The first plan assumed about 48,000 instances and a core of about 200 by 143
um. The synthesized netlist is far smaller (see Size), so the floorplan script
sizes the core from the synthesized area. With ``LANES`` = 5 that gives a core
of 173.18 by 124.74 um (460 rows) and a die of 175.34 by 126.90 um, with the
macros at 8,544 um².

The always-on strip spans the south edge. It keeps 46 rows (12.42 um), which is
10.3% of the core with the region's extra row, against the 12% limit. Its
height is set by the sequence pins, which must lie within it, and by its own
grid, not by its cells.

Placement
~~~~~~~~~

Data flows from west to east. Coordinates are the lower-left corners in um
from the south-west corner of the die, at ``LANES`` = 5.

=====================================  ========  =============================  ===========
object                                 x         y                              orientation
=====================================  ========  =============================  ===========
segment buffer A, positions 0-255      1.08      41.81                          MY
segment buffer A, positions 256-511    33.75     41.81                          R0
segment buffer B, positions 0-255      50.47     41.81                          MY
segment buffer B, positions 256-511    83.16     41.81                          R0
window lanes 0, 1, 2 (west column)     101.90    18.38, 46.90, 75.41            MY
window lanes 3, 4 (east column)        130.25    18.38, 46.90                   R0
literal prices (top of east column)    130.25    75.41                          R0
trace store A                          157.54    41.28                          R0
trace store B                          157.54    83.81                          R0
always-on strip                        0         0 to 13.50                     
=====================================  ========  =============================  ===========

The macros have their pins on the west long edge, on M4, so an MY macro faces
east. Each segment-buffer pair faces a channel of about 15 um that holds its
read and write registers and the hold buffers of its inputs, and the two pairs
meet back to back. The pricing lanes fill the band between the segment buffers
and the strip. The window columns face a 20 um channel that holds the bypass
flops, the recurrence and the minimum over the lanes, so the eight bypass
costs reach every lane within a few tens of um. The literal macro sits on the
east window column, its pins facing the recurrence channel. The trace stores
stand on the east edge, facing an 18 um channel behind the east column, and the
traceback takes the south-east corner above the east end of the strip, next to
the sequence pins and their clamps. The clamps for ``cand_ready`` are at the
west end of the strip.

The first plan put the literal macro west of the window columns and the trace
stores as a face-to-face pair. In the smaller core the third window row of
``LANES`` = 5 leaves no room for that, so the literal macro moved on top of the
east column and the trace stores stack on the east edge.

Every macro is moved to the nearest M4 track, because the router finds no
access to pins that lie off the tracks, and stacked macros keep 0.5 um apart.
Half-density blockages over the channels guide global placement only and are
removed before legalization, which otherwise pushed about 7,000 cells out of
the channels.

North-south stacks
~~~~~~~~~~~~~~~~~~

Heights in um, from the south edge of the die, at ``LANES`` = 5.

=======================  ==========================  ==========================  ==========================
stack                    lower macro row             middle macro row            upper macro row
=======================  ==========================  ==========================  ==========================
west (segment buffers)   41.81 to 125.81             none                        none
middle, west column      18.38 to 46.38 (lane 0)     46.90 to 74.90 (lane 1)     75.41 to 103.41 (lane 2)
middle, east column      18.38 to 46.38 (lane 3)     46.90 to 74.90 (lane 4)     75.41 to 117.41 (literal)
east (trace stores)      41.28 to 83.28              83.81 to 125.81             none
=======================  ==========================  ==========================  ==========================

The strip takes 1.08 to 13.50. The pricing lanes use the band from the strip to
the segment buffers (about 28 um), and logic fills the middle above the window
rows. At ``LANES`` = 3 and 4 the same planner leaves the upper west window row
empty (3) or the lower rows only (4), with the literal macro in the same place.

Pins
~~~~

============================================================  =====  ======  =========================
group                                                         side   layers  span
============================================================  =====  ======  =========================
``cand_valid``, ``cand_data``, ``cand_table``, ``cand_last``  west   M4, M6  within the lanes band
``cand_ready``                                                west   M4, M6  within the strip's height
sequence stream and ``seq_ready``                             east   M4, M6  within the strip's height
register port, power handshake, scan, clocks and resets       south  M5, M7  ``clk`` near the middle
============================================================  =====  ======  =========================

The 67 east pins alternate between M4 and M6, so they fit between y = 9.36 and
12.97 um, inside the strip. Signals use M1 to M7 only.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The last
change to the RTL before the freeze stored the traceback's literal bytes by
constant slot, with no change of function. Every later RTL change needs a
reason from a report, a review finding or a failing test, and CI holds the
testbench to 90% line and branch coverage from the freeze on.

Size
----

``LANES`` is chosen after the first synthesis as the value whose design comes
nearest 48,000 placed instances. Synthesis gives 16,156 cells at ``LANES`` = 3,
17,810 at 4 and 19,527 at 5, so ``LANES`` = 5 is chosen, with 12 macros. Every
size is far below the estimate of the requirements, because the design holds
no logic beyond its function, and nothing is added to reach a size.

=============================================  ===================
unit                                           cells (``LANES`` = 5)
=============================================  ===================
``u_ingress``                                  2,455
``u_reader``                                   695
``u_parse`` (own logic)                        2,217
``u_lane[0..4]``                               991 to 997 each
``u_window``                                   1,693
``u_select``                                   1,823
``u_trace``                                    855
``u_traceback``                                3,741
``u_bist``                                     230
``u_ctrl``                                     162
``u_regs``, ``u_power``, ``u_iso``             354, 133, 119
``u_core`` and top level (own logic)           48
synthesized total                              19,499
placed, after the tree, hold and repair        22,491 cells, 3,521 taps and end caps, 12 macros
=============================================  ===================

The unit counts come from the first synthesis at ``LANES`` = 5, and the placed
count from the routed layout of run 16 (see the run records).

1 GHz grade
-----------

Release 1.2 is release 1.1, ``bad_index`` included, built again for a 1.0 ns
core clock at SS. It drops into the chip floorplan in place of the 800 MHz
part, so it keeps the die (175.34 by 126.90 um), every pin and its place, the
12 macros, both regions with the strip at the same height, and the bumps. The
macro placement, the grid below M8, the cell placement and the clock tree may
change.

Targets
~~~~~~~

==============================  =====================  ==============================================
item                            1 GHz grade            derivation
==============================  =====================  ==============================================
``clk``, func                   1.0 ns, setup          uncertainty is jitter and tree variation,
                                uncertainty 38 ps,     which do not shrink with the period
                                hold 10 ps
``reg_clk`` func, both shift    5.0 ns, 10 ns          unchanged
stream inputs and outputs       400 ps, 448 ps         the neighbours run on the same clock, so each
                                                       budget keeps its share (40%, 44.8%)
register port, handshake, scan  2.5 ns                 unchanged
throughput                      540 cycles a segment   unchanged in cycles
port registers                  within 50 ps of the    5% of the period
                                mean arrival
static drop                     2.4% per rail          3% at 1.25 times the workload's power
macro power for the drop        1.875, 1.875, 1.0      the stated figures scaled by the clock, since
                                and 0.75 mW            macro power is mostly dynamic
idle standard-cell power        15% of full load       unchanged
SLVT, layers, cells             25%, M1 to M7, 40,000  unchanged
==============================  =====================  ==============================================

Budget of a register path at SS: 1,000 ps less 38 ps of uncertainty and about
30 ps of setup leaves 932 ps, or 888 ps before the 5% late derate. Paths between
units also lose the skew that reconvergence does not recover, 12 to 27 ps on
the 1.1 tree, which leaves about 860 ps.

Clock-gate enables have far less. The unit gates sit right after the root
(their clock arrives at about 87 ps on the grade's tree), while the flops that
drive their enables are on the leaves (about 350 ps), and the gate's setup is
about 66 ps. From ``core_rst``, on the always-on branch at 359 ps, about 630 ps
are left for the enable's logic and wire. An enable that a stream input feeds
has about 210 ps inside the block after its 400 ps input delay.

The reset lengths of the interface specification are counted in cycles. At
1 GHz the 3 ``reg_clk`` cycles in the ``rst_n`` sum are 15 ``clk`` cycles, not
12, so the sum is 30 of the 32 cycles of the minimum length, which still
holds.

Where 1.1 misses at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 27 timed the routed 1.1 layout with the grade's constraints. 741 of 9,484
setup endpoints miss at SS, by 46.5 ns in all. Hold, the shift mode and the
TT and FF corners pass, and so does the loop itself (``s6_literal_price`` to
``cost``, +85.8 ps).

==============================================================  =========  =========
path class (startpoint to endpoint)                             endpoints  worst ps
==============================================================  =========  =========
``core_rst`` to the ingress clock-gate enables                  3          -183.3
``u_fifo.added`` to ``drained``                                 1          -175.2
stage 1: ``s4_source`` to ``match_cost``                        120        -166.1
stage 2: ``match_cost`` to the select registers                 77         -147.1
``u_fifo.added`` to the trace-store gate enables                2          -109.6
traceback: ``word_addr`` to the output FIFO slots               450        -102.4
traceback: ``word_addr`` to ``final_beat``                      60         -72.6
BIST: ``bist_epat`` to ``code``                                 4          -58.3
stage 2: ``walk_literal_price`` to ``s6_threshold``             2          -56.3
``u_fifo.added`` to ``read_addr``                               3          -53.2
``s2_length`` to ``s3_length_value``                            12         -40.0
``drain_req`` to ``cand_ready`` and ``capture_open``            2          -16.1
``seq_ready`` to the output FIFO                                7          -5.8
==============================================================  =========  =========

The cause
~~~~~~~~~

Every adder and comparator on these paths is a ripple chain, and the same
synthesis at 1.0 ns built them again as ripple chains (14 full adders in a row
on stage 1). Synthesis estimates the layout, and its estimate timed the kept
clamp-enable net, from the isolation flop through the kept clamps to the
``u_power`` logic, at about one core period more than the layout has (1,040
ps on one clamp gate, against 163 ps of real slack on the same paths in run
27). It then took the clock as out of reach and aimed every path at the missed
period, 179 ps late at 1.0 ns. The 800 MHz synthesis was aimed 195 ps late by
the same net. So the logic was never built for the clock that it was given.

The grade's synthesis reads its constraints through a small synthesis-only
file, ``constraints/bop_engine_1ghz_synth.sdc``, which adds one exclusion
through the clamp-enable inverter. The clamps and their enable are kept cells,
which synthesis cannot change, and placement, repair and sign-off time these
paths in full. With it, synthesis meets its estimate at 1.0 ns with the 1.1
RTL unchanged, for 561 more cells (20,011), and the carry networks are sized
for the clock. The stage-1 adder keeps six full adders in a row at its low
bits, where the operands arrive early, and a lookahead above them.

Fix of each class
~~~~~~~~~~~~~~~~~

With the synthesis aimed at 1.0 ns, runs 29 and 30 meet every class with the
1.1 RTL. Each fix that the first reading of the plan proposed was tried on
its own copy of the RTL, against synthesis and the equivalence check, and
none was taken, because none was needed and each would add cells or a proof
gap:

- Stage 1, stage 2 and the loop as hand-written parallel-prefix adders and
  comparators (Sklansky, carries kept) gained 22.5 ps on stage 1 and 11.6 ps
  on the loop in the synthesis report, for 1,674 more cells (+8.4%). The
  layout already leaves these classes over 120 ps.
- Duplicating ``s4_source``, the select's winner, ``core_rst`` for the gate
  enables and the FIFO's ``added`` as unreset copies leaves the equivalence
  check with registers that have no partner (INCONCLUSIVE), because a copy may
  start from another value than its original. The finding is S6 in the review.
- The traceback's packing as a decoded mux tree, and the FIFO's room flags
  decoded from ``base_level``, proved equal to 1.1 and cut the logic depth, but
  the layout already leaves these paths over 140 ps.
- The gate enables keep their function, since the equivalence check compares
  clock gates at their pins. ``core_rst`` and ``drained`` met by placement
  alone once their logic was built for the clock.
- The BIST compare and ``seq_ready`` met by sizing in repair.

The scan_mode net is held at 0 in every stage of the flow, so repair never
sees its slew. At 1.0 ns the grade's placement left the test pins of the unit
clock gates at up to 383 ps against the 320 ps limit, which sign-off found in
run 29. The grade's final ECO lifts the hold, repairs the net with every other
cell locked and routes the touched nets again (2 cells, 3 nets in run 30).

Budget of each class at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream budgets of the grade are the locked 400 ps in and 448 ps out. The
requirements give 500 ps and 560 ps for the 800 MHz part. Those absolute
figures would take 100 ps and 112 ps more from the block's paths at 1.0 ns,
which leaves +22.7 ps on the worst input path (``seq_ready``) and +99.9 ps on
the worst output (``cand_ready``), so the grade meets them as well.

Worst sign-off slack at SS over the endpoints of each class, in ps, on the
routed 1.1 layout (run 27) and on the grade's routed layout (run 29, the same
netlist, placement and tree as run 30 apart from the two scan_mode cells).

==============================================================  ==========  ==========
endpoints of the class                                          1.1 at 1.0  grade
==============================================================  ==========  ==========
ingress clock-gate enables                                      -183.3      +122.8
``drained``                                                     -175.2      +276.6
stage 1: ``match_cost``                                         -166.1      +126.2
stage 2: the select registers                                   -147.1      +143.2
trace-store clock-gate enables                                  -109.6      +273.8
traceback: output FIFO slots                                    -102.4      +158.7
traceback: ``final_beat``                                       -72.6       +148.4
BIST: ``code``                                                  -58.3       +175.4
``read_addr``                                                   -53.2       +308.2
``s3_length_value``                                             -40.0       +172.8
``cand_ready`` and ``capture_open``                             -16.1       +152.2
output FIFO data (from ``seq_ready``)                           -5.8        +122.7
loop: ``cost``                                                  +85.8       +153.8
==============================================================  ==========  ==========

Constraints
~~~~~~~~~~~

``constraints/bop_engine_1ghz.sdc`` is arranged as the 800 MHz file, with every
exception and its reason carried over. The bounds of one core cycle on the
resets and on the crossings between ``reg_clk`` and ``clk`` follow the
functional period (1,000 ps). The scan data ports of the ``clk`` chains and the
scan controls get four core cycles for setup and three for hold. Chain 8 runs
on ``reg_clk``, whose 5 ns cycle holds its 2.5 ns budget, so its ports keep one
cycle; the 800 MHz file gives them three ``reg_clk`` cycles with the ``clk``
chains, which is wider than its reason but harmless, since they carry data
only in shift. Their 2.5 ns outside budget
left 1.25 ns inside at three cycles of 1.25 ns, and would leave 0.5 ns at
three cycles of 1.0 ns, which the ``scan_en`` tree takes alone. Four cycles
leave 1.5 ns. The proof that no scan data reaches a functional register with
``scan_en`` and ``scan_mode`` at 0 is the equivalence check of each netlist,
as at 800 MHz.

Layout
~~~~~~

The grade's floorplan takes the die and core from the 1.1 layout and places
every signal pin with the shape and place that it has there
(``grade/start_pins.tcl``, written from the 1.1 DEF by ``flow/start_pins.py``).
The macro planner, the strip, the domain gap, the taps and the grid are those
of 1.0, because the data flow and the macros are the same, and the placement,
tree and routing of 1.0 gave the grade over 120 ps at its first try. The
sign-off configuration holds the ports, pins, pin order and outline to the 1.1
layout.

Spare cells
-----------

Release 1.3 is the 1 GHz grade with spare-cell groups built into its layout, so
that a logic fix found after tapeout can be made in metal alone. Its function,
synthesized netlist, constraints, clock, die, pins and pin order, strip, bumps
and straps are those of release 1.2, and it has a sign-off configuration of its own
(``signoff/bop_engine_1ghz_spares.toml``) under the grade's limits. Releases
1.0, 1.1 and 1.2 are not touched, and rebuild byte for byte.

Group contents
~~~~~~~~~~~~~~

Each group holds what a small fix needs, drawn from the cells that the grade's
netlist already uses. The counts in the table are the grade's routed netlist.

=====================  =====  ========================  ==================================
cell                   count  use in the 1.2 netlist    for
=====================  =====  ========================  ==================================
``INVx2``              2      347                       polarity
``BUFx4``              1      357                       buffering a moved load
``NAND2x1``            1      108                       any two-input term
``NOR2x1``             1      258
``AND2x2``             1      663
``OR2x2``              1      490
``AO21x1``             1      1,478                     a select or a gated term
``AO22x1``             1      177
``OA21x2``             1      246
``XOR2x2``             1      602                       compares, parity, polarity
``SDFHx1``             2      3,597                     a state or pipeline bit, the
                                                        design's own scan flop
``TIELOx1``            1      493                       the group's own constants
``TIEHIx1``            1      1
=====================  =====  ========================  ==================================

A group is 15 cells in three abutting rows, 6.91 um of sites in all (1.87 um²).
Every spare is an RVT cell, because a threshold change needs new base layers,
and the RVT cells leak least.

Ties and spare flops
~~~~~~~~~~~~~~~~~~~~

Every input is tied within its own group so that every gate's output rests
low: the inverters, the NAND and the NOR take ``TIEHIx1``, and every other
input, the flops' ``CLK``, ``D``, ``SE`` and ``SI`` included, takes
``TIELOx1``. A spare flop never sees a clock edge, so its ``QN`` holds an
unknown value, which is harmless with the output open. The spares thus add no
sink to a clock tree and no toggling net. The tie cells also give a fix its
constants.

Gates and ties carry ``dont_touch``, so repair neither sizes nor removes them.
The flops stay free of it, because the tree builder is known to stop on a
``dont_touch`` register, and a tied flop has no timing path for repair to
change. All 68 flops are still free and unsized on the routed base.

A tied flop must not appear as an unconstrained endpoint. The tie cells make
``D``, ``SE`` and ``SI`` constant, and the timer drops a constant pin as an
endpoint. The spare stage runs the timer's unconstrained-endpoint check after
the groups go in and fails on any spare pin. The timer's separate no-clock
check lists the 68 tied ``CLK`` pins as unclocked register pins, and the
stage prints that count apart. Sign-off's constraint check passes with them.

The spare flops are outside the scan chains. A chained spare would put its
``SI`` and ``QN`` on the shift path, so that any later use of it would also
mean restitching a chain, and its clock pin would have to hang on a tree leaf,
which makes it a clock sink. A tied flop also holds no fault to test. The
flush of every chain in the final-netlist checks is unchanged.

Domains
~~~~~~~

Each group belongs to one domain. Switched groups are created inside
``u_core`` (``u_core.spare_gNN_*``) and strip groups outside it
(``spare_gNN_*``), so the UPF puts each one in the domain of the rows that it
stands on. Cells that are created after placement join no region group and
take the first supply rule, so the spare stage sets both by script. Strip
spares join the ``PD_AO`` group and take ``VDD_AO``, and switched spares stay
out of it and take ``VDD_SW``. The stage then checks every spare's name,
group, rows and supply pin, and prints the counts for each domain.

Coverage
~~~~~~~~

Groups are placed by coverage, so that no placed standard cell, taps and end
caps included, lies more than 25 um (Manhattan) from the centre of a group of
its own domain:

- The switched rows get a grid of 7 by 5 points at about 25 um a step.
- The strip is about 12.4 um high, so a group at mid-height reaches 25 um only
  within about 19 um along it. Its points are one line at mid-height, 34.6 um
  apart, under the 37.6 um that the reach allows (5 points).
- A point under a macro or in a channel blockage of the floorplan is dropped,
  not moved. The channels hold the macros' hold and repair buffers.
- Groups are then added one at a time where they reach the most of the cells
  that are still out of reach, until none is left.

Each group takes three adjacent rows of its region, in the free span nearest
its point, clear of taps, end caps and blockages. The spares are placed as
fixed cells, and the legalizer moves the cells that they cover aside.

==============================  ===========  ===========  ===========
item                            switched     strip        total
==============================  ===========  ===========  ===========
grid points                     35           5            40
dropped (macro or channel)      29           0            29
groups on the grid              6            5            11
groups added for coverage       23           0            23
groups                          29           5            34
spare cells                     435          75           510
spare flops                     58           10           68
worst reach (um), placed        24.70        23.60
worst reach (um), routed        24.70        23.60
==============================  ===========  ===========  ===========

The centre of a group is the centre of the box around its cells, in the stage
and in the check alike. The routed figure is measured again over every cell
but the fill, since the tree, repair and hold cells come after the groups.

The macros cover most of the switched grid, and the channels between them
hold long columns of cells that the grid points around them cannot reach, so
most switched groups are placed by coverage. 16 of the 23 stand in a channel,
because nothing outside it reaches the cells along it. Each takes 1.87 um² of
a channel of over 1,000 um², so the channels keep their room for hold and
repair buffers.

Cost
~~~~

- Sites: 34 groups of 1.87 um² take 63.5 um², 0.29% of the core.
- Placement: the legalizer moved 135.2 um of cells in all, 1.8 um at most.
- Leakage: the 510 spares draw 0.070 uW in their tied state at TT (run 35),
  which the idle power figure includes. The base's idle standard-cell power is
  0.465 mW, 4.9% of full load, against 5.1% on 1.2. Both figures rest on the
  macros' stated power and typical-only views.
- Wire: each group has two short tie nets. A fix 25 um from its cone adds
  about 50 um of wire, about 30 ps at SS.

Timing of the base
~~~~~~~~~~~~~~~~~~

The base meets every limit of the grade, with less margin than 1.2 (run 35
against run 31):

==============================  ==============  ==============
item                            1.2             1.3
==============================  ==============  ==============
setup at SS                     +122.7 ps       +77.2 ps
hold at FF                      +8.8 ps         +5.8 ps
port registers from the mean    22.5 ps         26.3 ps
``clk`` skew at SS              31.6 ps         34.4 ps
==============================  ==============  ==============

The worst paths are stage 1 (``read_cost`` to ``match_cost``). Their cells
stand where they stood in 1.2, and the nearest group is 7.6 um away. The
difference lies in the course of repair after the clock tree. Repair works
only on paths below its 10 ps margin, and in 1.2 the worst path dipped to
+3.6 ps at global route, so repair went over the whole core there. In the base
it stood at +14.7 ps. A fix at about 30 ps of wire leaves about 47 ps of setup
on the base, so a fix on a path within 50 ps of its limit must be timed before
it is taken.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on this base is a script on the routed database. It follows these rules:

- The changed cone is synthesized and mapped onto free spares of its own
  domain only, nearest first. A strip fix never takes a switched spare, and a
  switched fix never takes a strip spare. A switched cell in always-on logic
  loses power with the rail, and a path from ``u_core`` through a strip spare
  and back is a crossing without a clamp.
- A used spare flop takes its clock from a leaf net of the same gated branch,
  driven from the same domain, as the registers that the new bit works with.
  A bit that feeds a clock-gate enable goes on the ungated branch, since
  behind its own gate it could never reopen it. A strip flop never takes a
  switched leaf, which stops with the rail.
- A used flop joins a scan chain of its own domain and clock. A synchronizer
  stage is the exception: it keeps its scan pins tied like the existing
  synchronizers and gets its own crossing entry, because a stage whose output
  also drives the next flop's scan input fails the crossing check.
- The router moves neighbouring nets and clock trunks when it routes a change.
  A fix therefore holds every other net as a special net, routes only the
  changed nets and splices their wiring into the patched layout. Its sign-off
  configuration has a ``[frozen]`` table with ``base_layers``, ``clock_tree``
  (the added flops under ``except``, with the reason), ports, pins, pin order
  and outline, and names the layers that the fix leaves alone.

The routed base carries a listing of its free spares by type, place and
domain (``spares.txt``, written by ``flow/spare_list.tcl`` from the routed
database). For each spare flop it gives the nearest leaf net of every clock
gate, of the ungated part of ``clk`` and of ``reg_clk``, among the leaves
driven from its own domain.

Flow
~~~~

The spare stage (``flow/spares.tcl``) reads the grade's placed database, which
holds global placement, the stitched chains, the port buffers, the first repair
and the legalized cells, and adds the groups before the clock tree. The
grade's clock-tree, routing and ECO scripts then run unchanged in a work folder
of their own. The stage goes after the grade's placement script rather than
inside it, so the grade's build keeps its inputs and its layout.

Metal-only fix of release 1.4
-----------------------------

Release 1.4 adds ``ERROR.table_cut`` and the revision 0x02 to the spare base of
release 1.3 in metal alone. Every cell of 1.3 keeps its place and master, and only
pins change nets. Clock, limits, die, pins, pin order, strip, bumps and grid are
those of 1.3, and the sign-off configuration is
``signoff/bop_engine_1ghz_table_cut.toml`` under the grade's locked limits.

RTL
~~~

The patch ``eco/table_cut.patch`` goes on a copy of the sources after the 1.1 patch
and the grade's patch. It was written with the fix in view:

- The ingress exports its close-by-table condition (``table_cut``, a table beat
  in the in-stage while the open segment holds records). It is high for exactly
  one ``clk`` edge, since the ingress gate is open while ``in_valid`` is high and
  ``fill_count`` is 0 after that edge. No event register is added in the
  ingress.
- The control unit takes it into ``pending_table_cut``, on the ungated ``clk``
  like the other pending flags, sends it as snapshot bit 24 and counts it in
  ``events_pending``. That one term holds both the snapshot load and the drain.
  The ingress counts as held work while the condition is high, so the drain
  needs no term for the pulse itself.
- The shell holds snapshot bit 24 in ``held[24]`` and sets ``error[5]`` from it
  as it sets ``error[4]``. ``ID`` bits 7:0 read 0x02.

No clock-gate enable changes. The patched RTL is synthesized on its own
(``make tc-synth``) for the equivalence check and for the fix's comparison, and
never replaces the base's netlist.

Changed cones
~~~~~~~~~~~~~

``flow/spare_fix.py`` compares the patched RTL's synthesis with the routed
netlist of 1.3 under random patterns on registers and ports, as the 1.1 ECO did.
Registers keep their names, and three are new. The comparison found 33 changed
register inputs, and one more (``drained``) that the patterns cannot show, as
below. Two base nets of the control unit are replaced at their loads, because
with the new registers at rest the patched RTL equals the base there:

- the base's load-enable term of the snapshot register, which mends 28 snapshot
  bits and ``armed`` at once;
- the data input of ``stat_data[24]``, which now loads the pending bit.

The other endpoints are rebuilt one by one. Patterns seldom reach a state such
as a write to one register address, so the fix rebuilds each new register and
each remaining endpoint from its own cone in the patched RTL, cut at nets that
the base already has and that read the same registers and ports. The truth
table over the cut is then exact. ``drained`` reads the new pending bit only
when every other idle condition holds, which the patterns never show. It is
found because the new register reaches it in the patched RTL, and it becomes its
base input ANDed with the pending bit at rest. A replaced base net is rebuilt
from nets chosen by the patterns, with rows that they do not reach left free.
The equivalence checks prove every result.

Spares used
~~~~~~~~~~~

Each patch is mapped by synthesis onto a Liberty file that holds only the spare
masters, and a domain that runs short of a master is mapped again without it.
Each cell then takes the nearest free spare of its master and domain to the mean
place of what it connects to. The fix uses 27 of the base's 510 spares
(``build/1ghz_table_cut/final/plan.txt``). Two patches that build the same gate
share it, and a patch goes whole into the nearest group that still holds every
master it needs, or cell by cell where none does:

==========  =====  =====================================================
domain      cells  what
==========  =====  =====================================================
switched    1      ``pending_table_cut`` (``u_core.spare_g26_flop_0``)
            9      its set and clear, the snapshot load term, bit 24's
                   load and ``drained``
strip       2      ``held[24]`` (``spare_g32_flop_1``), ``error[5]``
                   (``spare_g33_flop_0``)
            15     ``held[24]``'s load, ``error[5]``'s set, clear and
                   reset, the read of bit 5, ``ID`` bits 0 and 1, and the
                   buffer of ``reg_wdata[5]``
==========  =====  =====================================================

The strip holds five groups along 175 um, so the read of bit 5, a six-input AND,
takes the AND gates of three groups and about 200 um of wire, on ``reg_clk``
with +1.74 ns to spare. After the fix no strip group has a free ``AND2x2``, and
the next strip fix must build an AND from the NAND, NOR and inverters that are
left. ``reg_wdata[5]`` was unread in the base and had no input buffer, so the
spare ``BUFx4`` of the group nearest its pin takes that place. The base gates
that the fix leaves driving nothing (the OR3 of the old snapshot load term, the
AND2 of the old data input of bit 24, and the tie that held the read of bit 5
low) stay on their input nets with their outputs open, and their only cost is
leakage. The
listing of free spares is written again for 1.4
(``build/1ghz_table_cut/final/spares.txt``), so the next fix starts from it.

Clock leaves and chains
~~~~~~~~~~~~~~~~~~~~~~~

Each used flop takes the nearest leaf net of the branch that clocks its RTL
register, driven from its own domain:

=======================  ======================  ===========  =============  ==========================
register                 spare                   leaf         distance       chain
=======================  ======================  ===========  =============  ==========================
``pending_table_cut``    ``u_core.spare_g26_``   ``clk``      22.1 um        0, ahead of
                         ``flop_0``              leaf 11                     ``stat_data[19]``
``held[24]``             ``spare_g32_flop_1``    ``reg_clk``    14.3 um      8, ahead of ``held[2]``
                                                 leaf 0
``error[5]``             ``spare_g33_flop_0``    ``reg_clk``    3.2 um       8, ahead of
                                                 leaf 4                      ``reg_rdata[25]``
=======================  ======================  ===========  =============  ==========================

None of them feeds a clock-gate enable, and none is a synchronizer stage. Chain 0
grows to 477 flops and now inverts, and chain 8 grows to 108. A neighbour whose
scan nets are wired above M5 is passed over, so the scan nets stay on the lower
layers.

Changed nets and layers
~~~~~~~~~~~~~~~~~~~~~~~

The fix lists 75 changed nets (``nets.txt``), and this count is the
configuration's ``nets_rerouted`` goal:

=========================================  =====
class                                      nets
=========================================  =====
new outputs of used spares                 27
base nets that gain or lose a pin          27
clock leaves that gain a flop              3
scan enables and chain nets                6
tie nets that lose pins                    12
=========================================  =====

Every other net is held as a special net in a scratch session, the changed nets
are routed on M2 to M5, and their wiring is spliced into the base's DEF. The nets
that a patch reads are chosen among those wired on M5 or below. One net cannot
follow that aim: the pin of ``reg_wdata[5]``, which the clear of bit 5 needs,
lies on M7, and the base had no wire to it. The fix therefore adds one via
stack from M5 to that pin, which changes V5, M6, V6 and M7 at that point. The
masks of M8, M9 and V7 up are unchanged and frozen in the configuration, and
``make tc-layers`` holds every other net to the base on M1 to M7.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Every new path meets the grade's limits with room (run 38, setup at SS and hold
at FF, the worst pin of each flop; macro paths rest on the macros' typical-only
views):

=====================================  ===========  ==========
endpoint                               setup, SS    hold, FF
=====================================  ===========  ==========
``drained``                            +169.6 ps    +23.1 ps
``stat_data[24]``                      +342.4 ps    +22.6 ps
``armed``, ``fresh``                   +375.7 ps    +14.4 ps
``pending_table_cut``                  +379.7 ps    +28.0 ps
``held[24]``                           +689.9 ps    +25.3 ps
``error[5]``                           +1.64 ns     +24.0 ps
``reg_rdata[0]``, ``[1]``, ``[5]``     +1.74 ns     +20.7 ps
=====================================  ===========  ==========

The worst setup path of the block is still the base's (+77.0 ps against
+77.2 ps on 1.3), and so is the worst hold path (+5.8 ps). Each used flop adds
a sink to an existing leaf, and the router draws each changed leaf again as a
whole. The leaves' other flops lost at most 1.8 ps of hold (leaf 11 of
``clk``: +14.8 to +13.0 ps). The new flop of ``clk`` hangs 22 um from its leaf
and has the block's slowest clock pin at TT, 28.6 ps against 26.4 ps on 1.3 and
a limit of 60 ps. The close-by-table net runs about 77 um from the ingress to
the pending flop's cone without a buffer, with +379.7 ps to spare, so no spare
buffer was taken for it.

Compact outline of release 1.5
------------------------------

Release 1.5 is the function of release 1.4 (``bad_index``, ``table_cut``,
``ID`` revision 0x02) at the requirements' 800 MHz, laid out again on a die of
at most 19,000 um², 15% under the 22,250 um² of releases 1.0 to 1.4. It is a
tapeout base of its own, with spare groups by the rule of 1.3. Its sign-off
configuration is ``bop_engine_compact``, under limits that are those of 1.0
with the outline goal at 19,000 um². Releases 1.0 to 1.4 stay as they are.

Sources
~~~~~~~

The grade's patch changes only the design description, so the RTL under the
table_cut patch is that of 1.1. The compact part applies the bad_index patch
and then the table_cut patch to a copy of the frozen RTL. Make applies each with
no fuzz, and fails on a hunk that is rejected or lands at an offset
(``make compact-src``). The constraints are the 800 MHz file of 1.0 and 1.1.
``ID`` reads 0x02.

Outline and starting utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is a setting (``flow/compact.tcl``). The floorplan takes the largest
die at 1.4:1 whose area stays within the goal, with the core-to-die margin of
1.0 (1.08 um), an even number of rows and a whole number of sites:

=====================  ===========================  ===========================
item                   releases 1.0 to 1.4          release 1.5
=====================  ===========================  ===========================
die                    175.34 x 126.90 um, 22,250   163.08 x 116.10 um, 18,934
core                   173.18 x 124.74 um (462      160.92 x 113.94 um (422
                       rows), 21,602 um²            rows), 18,335 um²
cells and macros       11,232 um²                   11,227 um²
starting utilization   52.0%                        61.2% (61.7% with the taps)
strip                  46 rows, 12.42 um, 10.0%     46 rows, 12.42 um, 10.9%
=====================  ===========================  ===========================

**Release 1.5 does not keep the requirements' 52% starting utilization.** The
requirements' 52% fixes the outline of the part as specified, and releases 1.0
to 1.4 keep it. The twelve macros alone take 8,544 um², and with the same
function and macros no die under 21,600 um² of core can start at 52%. The
compact part therefore starts at 61.2% by design, and its floorplan check holds
it to its own outline and utilization (``--utilization 61``, placed at most 68%).
Every other target of the requirements holds for it unchanged. Outside the
macros, their halos and the strip, about 6,400 um² of rows remain, so the
placed cells (about 3,100 um² with the spares) fill about half of them, against
under a third on 1.0.

East-west stack
~~~~~~~~~~~~~~~

x in um from the die's west edge. The macros across the middle take
4 x 16.72 + 2 x 8.36 + 16.72 = 100.32 um of the 160.92 um core, which leaves
60.60 um for the four channels and the back-to-back gap, against 72.86 um on 1.0.

========================================  =================  ===========
object                                    x                  width
========================================  =================  ===========
segment buffer A, positions 0-255 (MY)    1.08 to 17.80      16.72
segment channel A                         17.80 to 30.78     12.98
segment buffer A, positions 256-511 (R0)  30.78 to 47.50     16.72
segment buffer B, positions 0-255 (MY)    47.50 to 64.22     16.72
segment channel B                         64.22 to 77.22     13.00
segment buffer B, positions 256-511 (R0)  77.22 to 93.94     16.72
gap, hard blockage                        93.94 to 95.96     2.02
window lanes 0, 1, 2, west column (MY)    95.96 to 104.32    8.36
window channel (recurrence)               104.32 to 122.31   17.99
lanes 3, 4 and literal, east column (R0)  122.31 to 130.67   8.36
trace channel                             130.67 to 145.28   14.61
trace stores A and B (R0)                 145.28 to 162.00   16.72
========================================  =================  ===========

Every macro keeps a 1 um halo, and the channels carry the half-density
blockages of 1.0 for global placement. The rows in the segment channels are
about 11 um long and those in the trace channel 12.6 um, under the 14 um that a
row needs for a tap of its own; the tap-cell step puts an end cap, which is the
kit's tap cell, at each end of every row, so every row still has its taps
(3,263 tap cells and end caps in all).

Channel widths
~~~~~~~~~~~~~~

Each channel's width follows from the pins that it serves, the cells that sit
in it, and the tracks on M5 and M7 over it. The macros block M1 to M4 only, so
M5 to M7 also run over them. The grid's M5 straps (two of 0.12 um every 5.4 um)
take about 13% of the M5 tracks over a channel, and about 19% over a macro,
whose own grid adds M5 straps at a 2.0 um pitch. Its M7 straps (two of 0.544 um every
5.4 um) about 23% of the M7 tracks, which leaves about 18 M5 and 12 M7 tracks a
um for signals over a channel. The cells in each channel of the routed 1.1
layout (run 26), hold buffers of the macro inputs included, give the area that a
channel must hold.

=================  ====================================  ===========================  ==========  ==========================
channel            pins served                           cells in 1.1                 width       fill of its rows, 1.1 area
=================  ====================================  ===========================  ==========  ==========================
segment A          2 x 139 inputs, 2 x 128 outputs: 534  1,846 cells, 246 um²         13.0 um     27%
segment B          534                                   1,517 cells, 195 um²         13.0 um     21%
window             5 x 144 + 43 inputs, 5 x 64 + 32      3,615 cells, 462 um²         18.0 um     34%
                   outputs: 1,115
trace              2 x 75 inputs, 2 x 64 outputs: 278    2,197 cells, 311 um²         14.6 um     29%
=================  ====================================  ===========================  ==========  ==========================

The channels carry blockages for global placement, as on 1.0, so that the
placer leaves room for the hold buffers at the macro inputs. The placer raises
its target density where free area runs short, and on the first compact layout
(run 40) a 50% blockage held each channel to about a third of the core's 0.65,
which pushed logic into the band and the corners (65 to 69%) and split the
recurrence across segment buffer B. The compact channels take 75% instead
(``compact(channel_density)``), which leaves the channels at 40 to 46% after
placement and the band and corners at 53 to 55% (run 41). The
nets that run along a segment channel are the pair's 256 read-data nets, which
go south to the lanes, and about 140 write, address and enable nets from the
ingress registers, about 400 in all. A 13 um channel has about 390 signal tracks
on M5 and M7 (234 and 156) over it, and the two macros of the pair add about
1,000 more, so these nets take about 30% of the vertical tracks over the pair.
The window channel serves twice the pins of a pair and holds the recurrence,
the bypass flops and the minimum over the lanes, so it keeps 18 um, 2 um under
1.0. The trace channel serves the fewest pins and takes what is left (14.6 um).
The corner below the trace stores is 15.4 um of rows against 27 um on 1.0, so the
traceback now fills it and reaches up into the trace channel: 40% of its cell
area lies in the corner and 51% in the channel on run 42.

North-south stacks
~~~~~~~~~~~~~~~~~~

y in um from the die's south edge. The core runs from 1.08 to 115.02.

=======================  ==========================  ==========================  ==========================
stack                    lower macro row             middle macro row            upper macro row
=======================  ==========================  ==========================  ==========================
west (segment buffers)   31.01 to 115.01             none                        none
middle, west column      15.98 to 43.98 (lane 0)     44.50 to 72.50 (lane 1)     73.01 to 101.01 (lane 2)
middle, east column      15.98 to 43.98 (lane 3)     44.50 to 72.50 (lane 4)     73.01 to 115.01 (literal)
east (trace stores)      30.48 to 72.48              73.01 to 115.01             none
=======================  ==========================  ==========================  ==========================

The strip takes 1.08 to 13.50 and the two empty rows of the domain gap 13.50 to
14.04; the strip's region reaches 13.77. The window macros stand 2.48 um above
the strip, so their halos clear the region, with a 0.5 um gap between stacked
macros (the east column is 99.0 um tall and has 101.5 um above the strip). The
macro plan is checked again after every macro has moved onto its M4 track
(``flow/macros_compact.py``), which on run 40 had put the window halos 0.15 um
into the strip's top row. The rows between the strip and the segment buffers
shrink from 26.8 um to 16.0 um outside the halo and hold the pricing lanes with
the south ends of the segment channels. The rows of the traceback corner below
the trace stores are 15.4 um high, and the middle above the west window column
13.0 um. Every macro is in R0 or MY with its pins on M4, on an M4 track, as in
1.0.

Pins
~~~~

Every port keeps the side, layer and shape that it has in 1.1, and each side
keeps the order of 1.1 (``flow/pins_compact.tcl``, from the committed pins of
1.1). A pin moves along its side linearly to the compact outline and then to
the nearest track of its layer that keeps the order and at least two tracks
to the pin before it on its layer, as the pin placer left them on 1.1: 0.096 um
on M4 and M5, 0.128 um on M6 and M7.

======  =====  ===================================  ===================================
side    pins   1.1                                  1.5
======  =====  ===================================  ===================================
west    132    ``cand_ready`` at 12.97 in the       ``cand_ready`` unchanged; the rest
               strip; the rest 14.51 to 40.72       14.51 to 29.97 in the 17.5 um band
south   104    2.03 to 173.29, ``clk`` mid-die      2.03 to 161.05, scaled by 0.930
east    67     9.36 to 12.97, within the strip      unchanged
======  =====  ===================================  ===================================

The floorplan check holds each side's order to that of 1.1 (``--pin-order``),
and the abstract's check holds its pins to the order of the 1.1 abstract
(``compare_abstracts.py --order-only``).

Bumps and drop
~~~~~~~~~~~~~~

The block sits on the chip's 50 um array of 16 um pads. A column counts where
its whole pad lies on the die, and the array is centred east-west. Rows start at
the middle of the strip's region (7.43 um) and count while the pad's top lies on
the die. The 1.0 script counted a row by its centre, which gives the same rows on
both dies. The strip row's pads reach 0.57 um past the die's south edge, on 1.0
as here. On 163.08 x 116.10 um
that is three columns (31.54, 81.54 and 131.54 um) and three rows (7.43, 57.43
and 107.43 um), the top pad ending at 115.43 um. VSS takes alternate bumps. The
1.0 script starts the strip row with VSS, which with three columns leaves one
``VDD_AO`` bump; the compact grid script starts it with a supply bump, so the
strip row holds two ``VDD_AO`` bumps and one VSS:

===========  ============  ============  ============
row          x = 31.54     x = 81.54     x = 131.54
===========  ============  ============  ============
y = 107.43   ``VDD_SW``    VSS           ``VDD_SW``
y = 57.43    VSS           ``VDD_SW``    VSS
y = 7.43     ``VDD_AO``    VSS           ``VDD_AO``
===========  ============  ============  ============

``VDD_SW`` keeps three bumps (four on 1.0) for about 65 mA. The south-east
corner above the strip lies about 91 um from the nearest ``VDD_SW`` bump,
against about 75 um on 1.0, and the lowest window macro of the east column, the
window drawing almost half of the rail's current, about 54 um, against about
33 um. Drop at the workload's power was 1.20% with four bumps, and about 1.9% is
expected with three, against the locked 2.4%. The grid keeps the layers, widths
and pitches of 1.0, drawn for the outline. A miss is mended in the grid (strap
pitch over the window columns, M7 and M8 over the south band), never by moving
bumps off the array or easing the workload. Each bump feeds the grid at up to
three points along every M9 strap of its net under its pad; the configuration
lists the 75 points, and the floorplan check holds that list to the grid.

The sign-off drop check needs extracted wires, so the drop could not be read on
the placed layout (the attempt stopped with no routed net). Since the clock tree,
routing and the hold ECO take about a minute here, it was read on the first
routed layout instead, with both maps, before any later stage was judged:
1.79% on ``VDD_SW`` and 0.20% on ``VDD_AO`` (run 40), inside the 2.4% with the
grid of 1.0, so the grid was left as it is. The worst ``VDD_SW`` point lies at the
lane 3 window macro (126.5, 28.3 um).

Spare groups
~~~~~~~~~~~~

The spare stage of 1.3 runs unchanged on the compact placement: groups of 15
cells on three rows, by coverage, with a 25 um reach in each domain, ties within
the group and open outputs, and a listing of the free spares from the routed
database. On the compact placement it places 26 groups (21 switched and 5 in the
strip), 390 cells with 52 flops (run 41). As on 1.3, most switched groups stand
in the channels (13 of 21), because nothing outside a channel reaches the cells
along it, and four of them stand at the pin face of the west window column,
whose grid points fall in the 1.5 um between the column and its channel
blockage. The compact placement showed a fault in the
stage: a row of a group could be put into a free span shorter than itself,
over a tap cell; the stage now refuses such a span, which leaves the spare base
of 1.3 unchanged byte for byte.

Expected timing
~~~~~~~~~~~~~~~

The die is 12 um narrower and 11 um lower, so we expected the lanes, the window
and the recurrence to sit closer and the bypass fan-out and the traceback's
paths to get shorter, with setup at least as good as 1.1's +66.7 ps at SS and
hold at FF near +7.8 ps. Setup came out better than expected and hold as
expected (run 42), but the paths did not get shorter: the routed wire is 5.7%
longer than on 1.1, and the placement's estimate was 8% longer than on 1.0 on
run 40, because the lanes spread along a
band of 16 um instead of 27 um and the traceback climbs into the trace channel.
The narrower channels took 1,495 hold buffers against about 1,000 on 1.1.

Comparison with 1.1 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the release runs, and the project's own checks on the same
layouts:

=================================  ======================  ======================  ======================
item                               1.1 (run 26)            1.4 (run 39)            1.5 (run 43)
=================================  ======================  ======================  ======================
core clock                         1.25 ns                 1.0 ns                  1.25 ns
die                                22,250 um²              22,250 um²              18,934 um²
core                               21,602 um²              21,602 um²              18,335 um²
starting utilization               52.5% (1.0's)           52.1% (1.2's)           61.2%
routed utilization                 55.1%                   55.7%                   65.5%
routed wire                        221,142 um              228,399 um              233,749 um
setup at SS                        +66.7 ps                +77.0 ps                +126.6 ps
hold at FF                         +7.8 ps                 +5.8 ps                 +7.7 ps
port registers from the mean       34.5 ps                 25.7 ps                 44.6 ps
workload power at TT               45.40 mW                56.40 mW                45.74 mW
idle standard-cell share           5.2%                    5.0%                    5.2%
drop ``VDD_SW``, ``VDD_AO``        1.20%, 0.28%            1.49%, 0.25%            1.79%, 0.28%
bumps ``VDD_SW``, ``VDD_AO``,      4, 2, 6                 4, 2, 6                 3, 2, 4
``VSS``
cells placed                       22,530                  23,870                  23,492
spares                             none                    510, 27 used            390, all free
SLVT share                         1.93%                   1.58%                   1.77%
DRC windows with no judged marker  191 of 234              97 of 234               82 of 204
=================================  ======================  ======================  ======================

Scripts
~~~~~~~

The 1.0 scripts are the base of the 1.1 ECO and stay as they are. Placement,
scan stitching, the spare stage, the clock tree, routing and the hold ECO run
unchanged in the compact part's work folders. The stages whose 1.0 scripts hold
numbers of the 1.0 outline have compact scripts that read the outline's
settings: the floorplan (``flow/floorplan_compact.tcl``), the macro plan
(``flow/macros_compact.py``, which runs the plan of ``flow/macros.py`` with the
compact channel widths), the pins (``flow/pins_compact.tcl``) and the grid with
its bumps (``flow/pdn_compact.tcl``).

Compact 1 GHz grade of release 1.6
----------------------------------

Release 1.6 is the function of release 1.5 (``bad_index``, ``table_cut``,
``ID`` revision 0x02) for the grade's 1.0 ns core clock at SS, on the die,
pins, pin order, strip and bumps of 1.5. It drops into a chip floorplan made
for 1.5 as 1.2 drops into one made for 1.1, and it is a tapeout base of its
own, with spare groups by the rule of 1.3. Its sign-off configuration is
``bop_engine_compact_1ghz``, under the limits of the 1 GHz grade with the
outline goal at 19,000 um². Releases 1.0 to 1.5 stay as they are.

What it keeps
~~~~~~~~~~~~~

=================================  ============================================  ====
item                               release 1.6                                   from
=================================  ============================================  ====
RTL, bench, ``ID``                 frozen RTL with the bad_index, grade and      1.4
                                   table_cut patches, no fuzz; ``ID`` 0x02
clock, constraints, synthesis      the grade's constraints and its               1.2
                                   synthesis-only exclusion
limits                             1 GHz clock and port budgets, macro power     1.2
                                   scaled by the clock, die at most 19,000 um²
die, core, rows, strip, pins,      equal to 1.5, held by the floorplan check     1.5
bumps                              and the abstract check
macro places, channels             the compact plan, unchanged                   1.5
grid below M8                      the compact grid with mend straps (below)     new
M8 and M9                          as in 1.5: 2.0 um straps at the wide-metal    1.5
                                   spacing, which can't be widened
clock tree                         the shared tree stage with the always-on      new
                                   branch delayed (below)
spares                             groups by coverage, 25 um reach per domain    1.3
=================================  ============================================  ====

The grade's RTL is the source of 1.4, so the synthesized netlist of 1.6 is
that of the patched RTL, and its equivalence is proved against the patched
RTL directly. Every difference that 1.6 needs in a shared or compact script
is read from ``flow/compact_1ghz.tcl`` through the ``LAYOUT_SETTINGS``
variable, with defaults that give the earlier releases' output. The compact
part's settings file reads it last, and the clock-tree stage reads it for its
own settings.

Timing classes at risk
~~~~~~~~~~~~~~~~~~~~~~

The compact layout of 1.5 (run 43), synthesized for 800 MHz and timed at
1.0 ns with the grade's port budgets, misses on 236 of its 9,492 setup
endpoints at SS (``make compact-1ghz-baseline``). The classes are those of
the large die, with the same netlist problem:

=============================================================  =========  =========
startpoint to endpoint                                         endpoints  worst, ps
=============================================================  =========  =========
recurrence loop, ``cost`` to ``cost``                          19         -123.4
stage 1, ``s4_source`` to ``match_cost``                       105        -102.9
stage 2, ``match_cost`` to ``s6_threshold`` and fields         45         -102.0
traceback FIFO ``added`` to the trace-store gate enables       2          -98.0
BIST ``bist_epat`` to ``code``                                 4          -78.5
traceback ``base_level`` to ``read_addr``                      3          -54.6
ingress ``fill_count`` to ``capture_open`` and ``cand_ready``  2          -54.2
=============================================================  =========  =========

The grade's synthesis, with its clamp-enable exclusion, closed all of these on
the large die (1.2, +122.7 ps), and it does the same here: the first 1.6
layout on the unchanged compact plan (run 44) met +60.8 ps at SS. The budget
at 1.0 ns is that of the grade section: about 860 ps for paths between units
after skew. A metal-only fix 25 um from its cone costs about 30 ps at SS, so
the aim on the routed base with its spares is +60 ps or more, and the worst
slack at global route is recorded against repair's margin. Synthesis does no
retiming and no register duplication without reset, which leave the
equivalence check without a verdict.

Static drop
~~~~~~~~~~~

The rail's current rises with the clock. The sizing run (run 45) timed the
drop of 1.5's routed layout with the grade's workload and macro power: 56.65 mW
at TT and 2.21% on ``VDD_SW``, against 1.79% at 800 MHz, at the lane 3 window
macro (126.5, 29.9 um), about 45 um east and 27 um south of the middle
``VDD_SW`` bump (81.54, 57.43 um). That meets the locked 2.4% with under 10% to
spare on stated macro power, so we aim at 2.0% on each rail, which still passes
with the macro power 20% over its estimate. ``VSS`` rose 1.34% and ``VDD_AO``
0.17%.

M8 and M9 can't take more metal. The sheet resistance of M6 to M9 is about
0.4 ohm a square, so the lateral path from the bump is the lever: M9 and M7
carry the rail north and south, M8 and M6 east and west. Each ``VDD_SW`` M7
strap of 0.544 um on the 5.4 um pitch adds about 30% to what the M9 straps
carry in that direction, and each M6 strap of 0.288 um about 16% of M8's. The
mend adds one ``VDD_SW`` strap midway in every pitch (0.8 um clear of its
neighbours on M7, 2.0 and 2.4 um on M6), on M7 from the middle bump's column to the trace stores (x 77 to
158 um) and on M6 from the strip to above the bump's row (y 20 to 70 um):

==============================  =============  ==============  ============
grid                            ``VDD_SW``     M7 tracks over  M6 tracks
                                drop (run)     x 77 to 158     over y 20-70
==============================  =============  ==============  ============
1.5 grid                        2.21% (44)     20 of 84        12 of 84
extra M7 straps                 1.95% (46)     30 of 84        12 of 84
extra M7 and M6 straps (taken)  1.74% (46)     30 of 84        18 of 84
==============================  =============  ==============  ============

Tracks are counted per 5.4 um pitch at the layers' 64 nm track pitch, each
strap with its spacing. Over the window columns the east-west traffic (the
macros' read data and the bypass to the lanes) runs on M6, whose mend takes 6
of its 84 tracks in each pitch, about 31 tracks across a 28 um window macro.
At placement the busiest M6 tile over a window macro was 68% used (run 44),
so the columns keep room.

Clock tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 ns every register on a port path must stand within 50 ps of the mean
``clk`` arrival at every corner, and we aim at 30 ps for each class. The
classes are found from the ports by ``make compact-1ghz-port-registers`` on the
sign-off run's extracted wires, at SS, TT and FF:

* the clamp-enable flop on the always-on branch,
* the ready and valid registers (the drivers of ``cand_ready`` and
  ``seq_valid``, and what ``cand_valid`` and ``seq_ready`` reach),
* the candidate registers (``cand_data``, ``cand_table``, ``cand_last``),
* the sequence registers (``seq_data``, ``seq_last``),
* the ``clk`` scan chain ends.

On 1.5 the 44.6 ps of sign-off was one ready and valid register,
``u_ingress.valid_seen``, clocked through an always-open gate one stage below a
leaf, 44.7 ps after the mean at SS; the candidate registers stood within
6.1 ps. On run 44 every class stood within 30 ps, but the clamp-enable flop
and the always-on chain ends only by 0.5 ps, 29.1 to 29.5 ps before the mean
at every corner, because the always-on branch leaves the ``clk`` net ahead of
the tree. The tree stage's own estimate put that branch 4.5 ps early, so the
fix is set from the routed layout: one ``BUFx2`` in front of the branch's root
buffer in the strip, since two put its flops 42 ps after the mean at SS.
Candidate and sequence registers stay behind the gates of one cell and depth,
as on 1.5. FF hold from ``in_data`` to the 512 write-data pins of the segment
buffers and setup from the FIFO slots to the sequence output register are read
in the sign-off slack check of each run.

Hold buffers
~~~~~~~~~~~~

Release 1.5 took 1,471 hold buffers in its final netlist against 971 on 1.1
(``scripts/hold_trace.py``, which counts each buffer chain by the endpoints
that it serves). The difference is almost all at macro inputs: 701 buffers on
1.5 against 16 on 1.1, 501 of them on the segment buffers' write data. The
register data and scan-shift classes are the same size on both.

The cause is the macro balance of the tree stage. It hangs each macro's clock
gate on the tree net whose estimated arrival lies nearest the registers' mean
at SS, and counts 45 ps for the feed buffer that it adds there. That buffer
stands at the net's driver and drives the whole wire up to the gate, which
came out about 0.5 ps per um of that wire later than the estimate. On 1.5 every
gate was fed from nets driven near the root at the south edge, 58 to 147 um
away, so ten of the twelve macros were clocked 59 to 102 ps after the
registers' mean at SS, after the latest register. A macro input needs 57 ps
of hold at FF (50 ps of Liberty hold, 10 ps of uncertainty, about 3 ps of
reconvergence credit), and the write data from ``in_data`` through its
inverter and the BIST mux takes 82 to 88 ps, so a macro can stand only about
15 ps after its launching registers at FF before its inputs need buffers. On
1.5 the segment buffer 0 clock stood 36 ps after ``in_data``, and 181 of its
write-data pins missed the 10 ps margin. The same error was present on 1.0,
but there its choices happened to land below the mean.

The grade's settings count the feed wire at 0.5 ps per um and aim the macros
25 ps ahead of the registers' mean. In trials of the tree stage this took the
buffers at macro inputs from 648 to none on 1.5's placement and from about
210 to 9 on the grade's. An early macro clock costs setup into the macros and
gains on their read paths. The least setup into a macro at sign-off is
+145.3 ps at SS, at trace store 0, whose gates can hang only on the tree's
first net and so stand 75 to 80 ps ahead of the mean, not 25 ps.

Setup and repair margin
~~~~~~~~~~~~~~~~~~~~~~~

With the shared stages' setup margin of 10 ps the routed base kept +48.7 ps at
SS (run 47), on one stage 2 comparator from lane 4's ``match_cost`` to
``s6_threshold``, a chain of 16 full-adder and majority cells with short
wires. The next endpoint stood at +62.0 ps. The grade repairs setup to 60 ps at
the tree stage and on the global routes, so that repair sizes such paths
before the spares and hold buffers are fixed around them. This adds no
register and changes no netlist function. The SLVT share stays under 3%.

Spare groups
~~~~~~~~~~~~

The spare stage of 1.3 runs unchanged on the grade's placement: groups of 15
cells by coverage with a 25 um reach in each domain, ties within the group,
open outputs and a listing of the free spares from the routed database.
On the grade's placement it places 25 groups (20 switched inside ``u_core``
and 5 in the strip), 375 cells with 50 flops, with a worst reach of 24.95 um
in the switched region and 22.36 um in the strip, one switched group fewer
than on 1.5.

Comparison with 1.2, 1.3 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the release runs, and the project's own reports on the
same layouts. The port registers are given by class, the worst over SS, TT and
FF in the functional mode, from ``scripts/port_register_report.py`` on each
layout's sign-off wires (clamp enable, ready and valid, candidates, sequences,
scan chain ends). Hold buffers are counted in the final netlists by
``scripts/hold_trace.py``.

=================================  ===================  ===================  ===================  ===================
item                               1.2 (run 32)         1.3 (run 36)         1.5 (run 43)         1.6 (run 48)
=================================  ===================  ===================  ===================  ===================
core clock                         1.0 ns               1.0 ns               1.25 ns              1.0 ns
setup at SS                        +122.7 ps            +77.2 ps             +126.6 ps            +122.8 ps
hold at FF                         +8.8 ps              +5.8 ps              +7.7 ps              +5.2 ps
port registers by class, ps        20.6, 15.4, 14.6,    21.8, 16.6, 23.6,    16.0, 44.7, 6.1,     17.3, 24.9, 4.1,
                                   9.4, 21.3            9.9, 22.5            4.5, 17.0            2.8, 27.2
clock-pin slew at TT               26.1 ps              26.4 ps              27.1 ps              26.5 ps
hold buffers                       1,223                1,282                1,471                796
routed wire                        228,839 um           227,092 um           233,749 um           227,695 um
workload power at TT               56.46 mW             56.40 mW             45.74 mW             56.35 mW
idle standard-cell share           5.1%                 4.9%                 5.2%                 4.8%
drop ``VDD_SW``, ``VDD_AO``        1.49%, 0.35%         1.49%, 0.25%         1.79%, 0.28%         1.74%, 0.15%
SLVT share                         4.42%                1.58%                1.77%                2.56%
cells placed                       23,315               23,870               23,492               23,052
spares                             none                 510 in 34 groups     390 in 26 groups     375 in 25 groups
DRC windows with no judged marker  134 of 234           136 of 234           82 of 204            80 of 204
=================================  ===================  ===================  ===================  ===================

The die and bumps of 1.6 are those of 1.5, and its grid carries the mend
straps, so its drop at 23% more power lies under that of 1.5. Its setup equals
that of 1.2 with spares in place, where 1.3 lost 45 ps to the course of
repair, because the repair margin of 60 ps sizes the slow paths before the
spares and hold buffers are fixed around them. Its hold buffers are the
fewest of the four, because the macro clocks no longer stand after the
registers.

Power recovery of release 1.7
-----------------------------

Release 1.7 is release 1.6 with its workload power recovered. Function, clock,
port budgets, die, core rows, strip, pins and their order, bumps and grid (the
mend straps of 1.6 included) are those of 1.6, and it is a tapeout base of its
own, with spare groups by the rule of 1.3. Its sign-off configuration is
``bop_engine_compact_1ghz_low_power``, under the locked limits of 1.6
unchanged. A chip with eight engines pays every milliwatt eight times, and 1.6
kept +122.8 ps of setup at SS against its +60 ps aim, so there is slack to give
back. Releases 1.0 to 1.6 stay as they are.

What it keeps
~~~~~~~~~~~~~

=================================  ============================================  ====
item                               release 1.7                                   from
=================================  ============================================  ====
RTL, ``ID``                        the sources of 1.6 and then the clock gates   new
                                   of ``eco/low_power.patch``, no fuzz; ``ID``
                                   0x02
bench                              the locked bench, and a directed bench of     new
                                   the clock gates
clock, constraints, limits         those of 1.6                                  1.6
die, core, rows, strip, pins,      equal to 1.6, held by the floorplan check     1.6
bumps, grid                        and the abstract check
macro places, channels             the compact plan, unchanged                   1.5
scan order                         by clock-gate branch, then location           new
clock tree                         the tree of 1.6 with the reader branch        new
                                   delayed
sizing                             a power recovery step after routing           new
spares                             groups by coverage, 25 um reach per domain    1.3
=================================  ============================================  ====

Every difference in a shared script is read from ``flow/low_power.tcl``, which
sources the settings of 1.6 first, with defaults that give the earlier
releases' output.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

At the sign-off workload (TT, every lane's candidate valid, ``seq_ready`` high)
1.6 draws 56.35 mW: 17.00 mW of stated macro power, 29.94 mW in the macro
instances and 9.41 mW in the standard cells. Leakage of the standard cells is
about 10 uW, so the power is dynamic. ``scripts/power_breakdown.py`` reads the
sign-off power check's own per-instance power and activity (run 48) and splits
it (``make low-power-breakdown-1-6``):

================================  ========  ==============================================
group                             mW        note
================================  ========  ==============================================
macro clock pins                  28.21     1.345 pJ a transition; 20.02 mW in the five
                                            window macros, two pins each at 0.744 edges a
                                            cycle
clock tree buffers and inverters  2.08      235 cells, the macro clock drivers included
register clock pins               3.02      3,955 flops
register data                     1.25
combinational logic               2.51
other buffers                     0.40
hold buffers                      0.12      796 cells
clock gates                       0.03      19 cells
================================  ========  ==============================================

The macro figure is not fixed. Each window macro has one gate, enabled by a
write, a read or BIST, that drives both ``wclk`` and ``rclk``. The window is
written at 74% of the cycles, but ``ren_in`` is high in only 41%, so ``rclk``
toggles in about 33% of the cycles without a read. The parse unit's gate is
open in 80% of the cycles, and every register behind it is clocked then,
although the 456 code price table flops load only on table beats (0.8% of the
cycles). The traceback gate is open in 38% of the cycles, and each of its
eight FIFO slots (65 flops) loads in about 9%, a quarter of the cycles in
which the gate is open.

Levers
~~~~~~

Each lever is sized from the breakdown before it is tried:

======================================  ========  ==============================================
lever                                   mW        how
======================================  ========  ==============================================
window read clocks                      4.49      a read gate of its own for each window macro
clock tree                              up to     fewer edges below the new gates; no tree
                                        2.08      rebuild is tried
code price tables                       0.58      a gate of their own, enabled by a table write
                                                  and reset
traceback FIFO slots                    0.26      a gate for each slot, enabled by its load and
                                                  reset; one gate on ``write_open`` for all eight
                                                  would give 0.01, because ``write_open`` is high
                                                  in 97% of the traceback's clocked cycles
window write clocks                     0.11      a write gate of its own for each window macro
hold buffers                            0.09      chains by gate branch, reader branch delayed
other macro clocks                      0.15      dropped: their gates already follow their
                                                  enables
sizing                                  unsized   a recovery step after routing
======================================  ========  ==============================================

The window gates, the table gate and the slot gates are one patch. Each gate is
held open by ``scan_mode`` and sits behind the clock-gate wrapper. BIST opens
both window gates through the wrapper's test mux, and reset opens every gate,
so the tables and the FIFO pointers clear as before. The other macros' gates
already follow their chip enables (0.376 edges a cycle on the segment buffers
and trace stores), so they stay.

Clock plan
~~~~~~~~~~

At FF the candidate input hold is the design's thinnest class: +5.2 ps at
sign-off on 1.6, with 69 of the 131 candidate registers padded. No change may
move the registers' mean or thin the ingress leaves so that the candidates fall
behind it, and we aim the candidate class at or ahead of the mean at FF. The
new gates add branches only below the parse, window and traceback gates, and the
tree stage's macro balance places both gates of each window macro as it placed
the one of 1.6.

On 1.6 about 116 hold buffers sat on ``rec_data`` to ``slot_data``, because the
reader's registers stood 28 to 32 ps ahead of the parse registers at FF. The
reader branch (209 registers) is delayed by buffers in front of its gate, not
the parse branch (2,304 registers) advanced, which would move the mean. The
tree stage prints each named branch's gap to the mean at both corners, and the
count of buffers is set from it.

Scan order
~~~~~~~~~~

On 1.6, 81% of the scan links that crossed gate branches were padded at FF,
against 1.3% of those within a branch. The chains are stitched at placement,
before the tree exists, so the stitch groups the switched ``clk`` flops by the
gate that drives them, takes each group whole in its own serpentine order, and
orders the groups by their centres. Each chain stays within one domain and
clock, its ends stay on their ports, and the listing stays where the scan check
and CI read it. The 456 table flops form one group and so one run.

Sizing
~~~~~~

After routing, a power recovery step sizes cells down on the extracted wires
while setup keeps the repair margin of 60 ps at SS, with the spares in place.
Resized cells are legalized with every other cell locked, and only their nets
are routed again.

Aims
~~~~

These are the design's own aims, not limits:

* workload power at least 5% under 1.6 (53.53 mW or less) and standard-cell
  power at least 8% under 1.6 (8.66 mW or less), each from the sign-off power
  check at the same workload and annotation,
* setup +60 ps or more at SS with the spares, and hold met at FF with the
  candidate input class reported,
* every port-register class in the functional mode within 30 ps of the mean
  at SS, TT and FF,
* static drop at most 2.0% on each rail,
* idle standard-cell power within 15% of full load, read again since its
  denominator falls,
* fewer hold buffers than the 796 of 1.6.

We expect about 4.5 mW from the window gates and about 0.8 mW from the table
and slot gates and the hold buffers, so about 51 mW in all and about 8.6 mW in
the standard cells.

Comparison of 1.6 and 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of run 48 and run 55 at the same workload and annotation, the
breakdowns of ``make low-power-breakdown``, the port-register classes (worst
over SS, TT and FF in the functional mode) of ``make
low-power-port-registers``, and the hold buffers by cause from the final
netlists. Power is at TT, in mW.

==========================================  ======================  ======================
item                                        1.6 (run 48)            1.7 (run 55)
==========================================  ======================  ======================
workload power                              56.35                   51.13
standard-cell power                         9.41                    8.56
macro clock pins                            28.21                   23.83
clock tree buffers and inverters            2.08 (235 cells)        1.96 (368 cells)
clock gates                                 0.029 (19)              0.043 (33)
register clock pins                         3.02                    2.48
register data                               1.25                    1.20
combinational logic and other buffers       2.91                    2.86
hold buffers                                0.124                   0.017
unit: parse, with the price tables          1.31                    0.68
unit: traceback FIFO                        0.41                    0.18
unit: clock root                            0.21                    0.31
unit: every other unit                      7.48                    7.39
window ``rclk``, ``wclk`` edges a cycle     0.744, 0.744            0.414 to 0.422, 0.744
setup at SS                                 +122.8 ps               +74.4 ps
hold at FF, candidate input class           +5.2 ps, +5.1 ps        +6.5 ps, +6.2 ps
port registers by class, ps (note 1)        17.3, 24.9, 4.1,        12.2, 11.4, 13.9,
                                            2.8, 27.2               10.2, 27.7
mean ``clk`` arrival at SS, TT, FF          323.7, 231.2, 178.5 ps  392.2, 279.7, 215.3 ps
clock-pin slew at TT                        26.5 ps                 26.3 ps
hold buffers by cause (note 2)              69, 67, 112, 10,        40, 32, 1, 0,
                                            539                     50
routed wire                                 227,695 um              225,973 um
drop ``VDD_SW``, ``VDD_AO``                 1.74%, 0.15%            1.52%, 0.19%
idle standard-cell share                    4.8%                    6.5%
SLVT share                                  2.56%                   2.07%
cells placed                                23,052                  22,847
spares                                      375 in 25 groups        390 in 26 groups
==========================================  ======================  ======================

Note 1: clamp enable, ready and valid, candidates, sequences and scan chain
ends. Note 2: candidate inputs, other register data, ``rec_data`` to
``slot_data``, macro inputs and scan links.

Both power aims are met: the workload power falls 9.3% and the standard
cells 9.0%. The window read gates gave 4.38 mW of the 4.49 mW sized, the
table gate 0.57 mW and the slot gates 0.23 mW; the write gates gave nothing,
because the window is written in every cycle in which the parse gate is
open. Setup keeps +74.4 ps at SS with the spares, hold is met at FF, every
port-register class stays within 30 ps of the mean, the drop stays under 2%,
and the hold buffers fall from 796 to 122.

Two costs came with the slot gates. The tree balances every branch to the
gate level that they add below the traceback's gate, so its mean arrival is
36.8 ps later at FF and 68.5 ps later at SS, and the chip's tree must be
balanced again (see the integration notes). The longer root adds 0.1 mW when
both streams idle, so the idle share rises to 6.5%. On port paths the
variation acts on the whole insertion, so the candidates' earlier position
at FF gained only 1.3 ps of input hold, and 40 of their 69 hold buffers
remain. A tree that lets the slot-gate branches stand early was not tried.

