Checks on the final netlist
===========================

These checks cover what the sign-off command does not: scan shift, unknown outputs after
reset, the rail-off and restore behaviour, memory BIST, the clamps against the UPF, idle
power, the IR maps of both rails and the SLVT share. They run on the routed netlist
``build/final/bop_engine.v`` and DEF, with the chain file of the placement stage. The
figures below are from run 22, the release run (runs 20 and 21 built the same layout and
gave the same figures); the first version of this record was taken on run 16. ``make
check-final`` runs them all and counts the failures, and ``make signoff`` runs it after the
sign-off command. Every check fails when a file is missing, the simulator exits non-zero,
times out or prints no ``FINAL PASS`` line, or a report line cannot be read.

The simulations use one testbench, ``tests/final/final_tb.sv``, which selects its check
with ``+check=NAME``. It is a zero-delay, four-state simulation that starts with every flop
and memory word unknown. ``scripts/sim_sites.py`` writes an include for it from the netlist,
the DEF and the chain file: the chain lengths and parities, the isolation flop, and a force
and a release of every output of every cell on ``VDD_SW`` (22,018 outputs, the 12 macros
included).

Results
-------

=============  =====================================================  ======
target         what is checked                                        result
=============  =====================================================  ======
check-scan     all 10 chains shift in ``shift`` mode at 100 MHz       pass
check-reset    no unknown control output after reset and power-up     pass
check-railoff  outputs clamped, register port answers, rail off       pass
check-restore  two directed cases after a rail-off and restore        pass
check-domains  clamps as the UPF states, supplies by region           pass
check-bist     BIST on all 12 macros through the register port        pass
check-power    idle standard-cell power against the workload's        pass
check-ir       worst static drop per rail, and the IR maps            pass
check-vt       SLVT share of the routed cells, fill and taps apart    pass
=============  =====================================================  ======

Scan shift
~~~~~~~~~~

An engine reset with ``pwr_req`` low first sets the isolation flop
(``u_power.u_power_clk.iso``, chain 9, position 5), which then reads QN = 0. In shift mode
chain 9 is filled with a constant that leaves the flop at that level, and random bits are
shifted through chains 0 to 8 for twice the longest chain. Each bit must come out at
``scan_out`` after exactly the chain length, inverted where the chain inverts. The same is
done with the flop at the other level, and then with random bits in all ten chains::

    isolation flop QN 0 with the clamps on
    clamp request 1: chain 0 length 475 inverting 1: 509 bits through
    clamp request 1: chain 8 length 104 inverting 0: 880 bits through
    every chain: chain 9 length 13 inverting 1: 971 bits through
    FINAL PASS scan

All 28 chain passes are clean, so a clamp request shifted into the isolation flop never
clamps a switched chain's ``scan_out``.

Reset, rail off and restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before reset every control output is unknown. From the end of the engine reset, through
the power-up and a core reset, ``cand_ready``, ``seq_valid``, ``seq_last``, ``reg_ack``,
``pwr_ack`` and ``pwr_idle`` are sampled at every core clock cycle and none is unknown.

For the rail-off check the engine is powered up and down by the handshake, and then every
switched-domain cell output is forced to x. The core's ``seq_valid`` is seen unknown at its
clamp. For 258 core clock cycles, with a record offered on ``cand_valid``, every stream
output and ``scan_out[7:0]`` stays 0, ``pwr_ack`` 0 and ``pwr_idle`` 1, and the
always-on outputs stay known. ID reads 0xB0E00501, STATUS 0x2 (core off, idle), and a
``CONFIG`` write reads back.

For the restore check the forces are released after 200 cycles. The flops that the core
reset does not clear keep the unknown value they took while forced::

    rail on: 2644 of 3812 switched-domain flops unknown before the power-up
    case frame_1001: 1295 beats in, 118 of 118 beats out compared
    case table_at_100: 546 beats in, 42 of 42 beats out compared

Both directed cases are from tests/cases, written by the reference model, so no model runs
here. ``frame_1001`` holds a full 512-record segment and one of 489.

Memory BIST
~~~~~~~~~~~

After power-up a write of 1 to ``BIST_CTRL`` starts the march, and ``BIST_RESULT`` is
polled every 20 ``reg_clk`` cycles. It read 0x0000000A (pass, fail mask 0) at the 30th
poll, about 3 us after the start, and ``ERROR`` read 0.

Clamps and supplies
~~~~~~~~~~~~~~~~~~~

``scripts/check_domains.py`` takes each cell's domain from its ``VDD`` connection in the
DEF. Every ``set_isolation`` of the UPF is read with its clamp value, sense and cells. Each
clamp must exist, be an AND2 for clamp value 0 or an OR2 for 1, sit on ``VDD_AO``, take its
A input from the switched core, and take its B input through always-on buffers from
``u_iso.u_clamp_and`` with an odd count of inversions for sense low (``clamp_n``) or an even
count for sense high (``clamp``). That gate must take the isolation flop and NOT
``scan_mode``. Every net driven from ``VDD_SW`` that reaches an always-on cell or an output
port must do so at a clamp's A pin.

Result: 10 strategies, 111 clamps (110 on outputs, one on ``cand_valid``), 110 crossings
from the switched domain, all through clamps. The supply count by region, from the fence
of ``PD_AO``:

==========  ======  ========  ========
region      kind    supply    count
==========  ======  ========  ========
strip       cells   VDD_AO    812
strip       taps    VDD_AO    236
strip       fill    VDD_AO    70,106
core        cells   VDD_SW    21,689
core        taps    VDD_SW    3,285
core        fill    VDD_SW    227,288
core        macros  VDD_SW    12
==========  ======  ========  ========

No cell has the other region's supply. The totals (71,154 and 252,274) equal the hold ECO
stage's own count after fill.

Idle power
~~~~~~~~~~

The workload figure is the sign-off command's power check on the final netlist. For the
idle figure the testbench powers up, loads the tables from the table beats of
``frame_1001`` and dumps 4 us of activity with both streams idle. ``scripts/idle_power.tcl``
reads that dump with the TT views and the TT parasitics of the sign-off extraction, and
sums the power of every instance that is not a macro. All 94,563 pins have activity from
the dump.

=========  ========  ========  ==============
run        total     macros    standard cells
=========  ========  ========  ==============
workload   45.39 mW  37.94 mW  7.46 mW
idle       1.93 mW   1.55 mW   0.38 mW
=========  ========  ========  ==============

Idle standard-cell power is 5.1% of the workload's, against the limit of 15%. In idle the
clock tree drew 0.26 mW and the free-branch flops 0.11 mW in run 16, with no combinational
switching. These figures rest on typical-only macro views, so they are estimates.

IR drop
~~~~~~~

The IR check of the sign-off command writes each pin's voltage, and
``scripts/ir_maps.py`` takes the worst drop of each rail from the 0.7 V supply and draws
the maps ``ir_vdd_sw.png`` and ``ir_vdd_ao.png`` in doc/images. Each runs from blue for no
drop to red at the rail's own worst drop (8.4 mV and 1.9 mV). The limit at the workload's
own power is 2.4%, from 3% at 1.25 times that power. The sign-off command judges the drop
against it; the script only reads the figures and draws the maps, and fails when a
voltage file is missing or holds no pin.

=======  =======  ========  =======  ======================
rail     pins     drop      share    worst at (um)
=======  =======  ========  =======  ======================
VDD_SW   252,274   8.40 mV  1.20%    (134.4, 32.3)
VDD_AO    71,154   1.93 mV  0.28%    (111.8, 13.2)
=======  =======  ========  =======  ======================

The worst ``VDD_SW`` drop is at the supply pin of the lane 3 window macro, in the lowest row
of the east window column just above the strip. The nearest ``VDD_SW`` bumps feed the grid
at y = 51 um and above, so that corner of the core is the farthest from them. It leaves
1.2% of margin, and it rests on the macros' estimated power. Run 18, before the grid was
strengthened, read 15.27 mV (2.18%) there (``power_grid.rst``). The worst ``VDD_AO`` drop is
at a clock leaf buffer in the middle of the strip, between its two bumps.

Each check seen to fail
-----------------------

Each check was run once on a bad input, made under build/final_checks/bad:

=============  ==================================================  =========================================
check          bad input                                           report
=============  ==================================================  =========================================
check-scan     chain file with chain 3 marked inverting            chain 3: 508 of 508 bits wrong, exit 1
check-reset    netlist with the ``pwr_ack`` port buffer's input    1,697 errors (pwr_ack unknown), exit 1
               cut
check-railoff  netlist with the ``seq_data[5]`` clamp an OR2       seq_data 00000000000000X0, exit 1
check-restore  ``frame_1001.out.hex`` with beat 39 changed         beat 39: file ...d0, netlist ...d9, exit 1
check-domains  the same OR2 netlist                                clamp value 0 needs AND2, 1 failure
check-domains  netlist with the ``seq_last`` port buffer fed from  output2082/A driven by switched
               the core ahead of its clamp                         u_core.u_traceback.u_fifo._2207_ without
                                                                   a clamp, 1 failure
check-bist     SRAM models with read bit 3 stuck at 0              BIST_RESULT 007f0005, exit 1
check-power    idle log with 1.38 mW of standard cells             18.5% over 15%, exit 1
check-ir       voltage files with ``VDD_AO`` missing                ``VDD_AO.voltage.csv`` is missing, exit 1
check-vt       the routed DEF with a limit of 1%                   1.94% over 1%, exit 1
=============  ==================================================  =========================================

An early scan run with ``reg_clk`` left at 5 ns also failed, on chain 8 alone (442 of 880
bits wrong), which is why the make target sets both clocks to 10 ns in one phase.

Not checked
-----------

* Timing in simulation: every run is zero-delay, so glitches and hold are left to the
  sign-off timing checks.
* Scan capture and the scan of a chain with the rail off. The shift runs with the rail on,
  as the specification asks.
* ``rst_n`` alone from an unknown state. The reset check starts both resets together.
* Drop on ``VSS``, which the sign-off drop check covers (1.10% in run 20).
