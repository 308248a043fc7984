Design review of the plan
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every finding
below came with a failing case and was fixed in the plan. The fixed plan was
reviewed again for mode changes and crossings, which gave S1 to S6. No
requirement was eased.

Each row names the bench run (``+test=NAME``, with ``seed=N`` for the random
runs) or the check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``seq_ready`` low for more than about 270 cycles while segment s+1 is
       parsed. The parse of s+2 writes word 255 of s's trace store before the
       stalled traceback has read it.
     - serious
     - Owner flag on each trace store. The parse starts only on a released
       store, and back-pressure reaches ``cand_ready`` through the handover.
     - ``+test=stall`` (``seq_ready`` low for 1,000 cycles mid-segment and in
       random bursts)
   * - R2
     - Segment buffers on the ingress gate are read by the parse after
       ``cand_last`` with the stream idle. The literal macro on the parse gate
       is written by table beats. The trace stores needed a clock mux.
     - serious
     - One gate per macro, enabled by the OR of its users. No clock mux.
     - ``+test=edges``, ``+test=cases``, ``+test=bist``, and the crossing
       check showing no clock-mux domain
   * - R3
     - After a restore the gate enables reset to idle, so gated flops keep
       their power-up state and random FIFO pointers raise ``seq_valid`` once
       the clamps open.
     - serious
     - The synchronized core reset forces every gate open. The minimum reset
       length covers the synchronizer, the gate and the deepest pipeline.
     - ``+test=resets`` (each reset at its minimum length from a random
       start state), and the four-state run after reset
   * - R4
     - A table beat after record 100 without ``cand_last`` waits for records
       0 to 99 to be priced, which needs the segment to close, which needs
       records behind the held beat.
     - serious
     - A table beat closes the filling segment without a frame end, waits
       until every earlier segment is priced, and is then written.
     - ``+test=cases`` (table beat at position 100), ``+test=edges``
       (position 511)
   * - R5
     - Each table load drains the parser and reloads the literal macro,
       idling it for about 800 to 1,080 cycles outside the budget.
     - serious
     - The plan derives the cost over a 128 KB block
       (``table_load_cycles`` / 256 per segment, so at most 3,584 cycles).
     - ``+test=workload`` (``segment_cycles`` and ``table_load_cycles``)
   * - R6
     - With ``cand_ready`` high on the free branch and the ingress gate
       closed, a record taken at edge t is lost. A clamp value of 1 would let
       the match finder hand records to an unpowered core.
     - serious
     - ``cand_ready`` is 0 while idle and clamped to 0. A free-branch flop
       sees ``cand_valid`` and opens the gate, and ``cand_ready`` rises the
       cycle after.
     - ``+test=edges`` (single records with idle gaps), ``+test=resets``
       (transfer in the first cycle after each reset)
   * - R7
     - ``reg_rst_n`` alone mid-traffic switched the clamps at any ``reg_clk``
       edge and withdrew ``seq_valid`` while ``seq_ready`` was low. On
       restore, isolation could lift before the core reset saw a ``clk``
       edge.
     - serious
     - A ``clk`` part of ``u_power`` in the strip re-times the clamp enable,
       counts the core reset and reports reset done. ``reg_rst_n`` resets the
       whole engine.
     - ``+test=resets`` (``reg_rst_n`` alone mid-traffic), ``+test=power``
       (``clk`` starting late, rail-off four-state run)
   * - R8
     - The isolation flop sits in an always-on chain, so every switched
       ``scan_out`` is clamped while it holds 1 during shift.
     - serious
     - Clamp enable is the isolation request AND NOT ``scan_mode`` in a kept
       gate. Scan runs with the rail on.
     - scan shift simulation through every chain, with the isolation flop
       loaded with 1
   * - R9
     - A BIST start during a parse overwrote the segment buffers. A start with
       the rail off was acknowledged and lost. A core reset during the result
       transfer left an all-zero word that read as pass.
     - serious
     - Start only while on, out of reset and idle, else an error bit.
       ``cand_ready`` low during BIST. Reset or power-off aborts. No pass code
       is all zeros, and a capture across a reset or isolation is discarded.
     - ``+test=bist``, the gate bench's ``+test=bist_decision`` (a start
       decided as the last sequence beat leaves), and BIST on all macros on
       the final netlist
   * - R10
     - After a restore the literal macro holds unknown data, and records may
       arrive before a table load.
     - minor
     - ``STATUS.tables_loaded`` is cleared by the core reset, and a record
       without tables sets ``ERROR.no_tables``.
     - ``+test=power`` (records after a restore without a load)
   * - R11
     - 512 literal prices near 2^15 fill 24 bits, and a large match price
       would wrap to a small sum that wins.
     - minor
     - 24-bit saturating adds and bounded price widths (16-bit literal
       prices, 14-bit match prices). 257 literals at the largest price
       reach the limit, so the saturation is exercised.
     - ``+test=cases`` (maximum prices on an all-literal and an all-match
       segment), and the model's saturation test
   * - R12
     - A 1,001-byte frame leaves a 489-record segment. Pairing trace entries
       in arrival order puts every later entry one slot off.
     - minor
     - Entries paired by position parity, a lone entry written alone, and
       the traceback stops at the segment length.
     - ``+test=cases`` (frames of 1, 2, 3 and 1,001 records),
       ``+test=random seed=1``, ``+test=random seed=2``
   * - R13
     - A workload with empty slots or ``seq_ready`` stalls draws less than
       the peak, so the drop check would be too kind.
     - minor
     - The power workload keeps every priced slot valid with a length of 3
       or more after truncation, and ``seq_ready`` high.
     - ``+test=workload`` activity into the power and drop checks
   * - R14
     - In a 143 um core the 84 um buffers and a 14.3 um strip leave 44.7 um,
       and a 42 um literal macro below them leaves 2.7 um for two gaps.
     - serious
     - The literal macro moves beside the window columns. The plan writes the
       north-south stacks for ``LANES`` = 3, 4 and 5.
     - floorplan check in CI at the chosen ``LANES``
   * - R15
     - Five 28 um regfiles in one column make 140 um, more than the switched
       region's height.
     - serious
     - Two columns facing a shared channel, three rows at ``LANES`` = 5.
     - floorplan check in CI at the chosen ``LANES``
   * - R16
     - With all 15 macro clock pins running, the macros draw about 45 mW
       against about four ``VDD_SW`` bumps, for an estimated drop of 3.4% or
       more against 2.4%.
     - serious
     - Each macro clocked only when accessed (37.3 mW in the workload).
       ``VDD_AO`` takes the two bumps nearest the strip and straps only over
       it. Each bump feeds the grid at several points.
     - drop check on the first routed layout, IR maps of both rails
   * - R17
     - Stream handshake flops on the free branch and data registers behind
       unit gates. Port registers must stay within 62.5 ps of their mean
       arrival, and one gate adds about 34 ps at SS.
     - serious
     - Every port register of a stream sits behind gates of one cell at one
       depth.
     - clock check, port-register items after the tree is built
   * - R18
     - The macros ask 50 ps of hold against about 43 ps of clock-to-output at
       FF, so about 1,300 macro inputs need hold buffers, and ten each on an
       early macro tree.
     - minor
     - Macro clock pins joined to their branches after the tree is built, and
       channels sized for the hold buffers.
     - fast-corner hold after the tree, with the hold-buffer count in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset input released while ``pwr_req`` was low let the sequence
       release the core reset and lift isolation over a rail that was off or
       still ramping.
     - serious
     - ``pwr_req`` is a level that asks for operation only once ``VDD_SW`` is
       stable. Until then isolation and the core reset stay asserted,
       including during and after either reset input.
     - ``+test=power``, ``+test=resets`` (each reset with ``pwr_req`` low)
   * - S2
     - The always-on ``clk`` flops were fed through the switched clock tree,
       so with ``VDD_SW`` off their clock stopped and a power-up could not
       finish.
     - serious
     - The always-on ``clk`` flops get their own branch from the pin, with
       every buffer in the strip on ``VDD_AO``.
     - the always-on driver check of the clock tree and routing stages,
       which walks back from every clock and scan-enable pin of an always-on
       cell to its port and stops the stage at a switched cell on the way,
       and ``+test=power``
   * - S3
     - A power-off with a frame partly received dropped the open segment, or
       let ``pwr_ack`` fall with beats unsent.
     - serious
     - A power-off drains every closed segment and unsent beat. A partly
       filled segment is closed and flagged ``frame_cut``.
     - ``+test=power``
   * - S4
     - After BIST the tables still read as loaded, so records were priced
       from the march patterns left in the literal macro.
     - serious
     - A BIST start clears the tables' loaded state.
     - ``+test=bist`` (records after BIST without a load)
   * - S5
     - The shell decided a start from a status copy a few ``reg_clk`` cycles
       old, so a record taken in between was overwritten by the march.
     - serious
     - The core decides a start in the ``clk`` domain after lowering
       ``cand_ready``.
     - ``+test=bist`` (start with ``cand_valid`` high at random offsets)
   * - S6
     - A short ``rst_n`` during a status transfer reset the data under a
       capture in progress, and the core left reset with the shell's
       acknowledge still high.
     - serious
     - Status data registers carry no reset and load only while the
       handshake is idle. The minimum length of ``rst_n`` covers the
       handshake's return (27 of 32 ``clk`` cycles in the plan).
     - ``+test=resets`` (``rst_n`` at its minimum length in each cycle of a
       status transfer)

Findings from the layout and hand-off
-------------------------------------

These came from reading the signed-off layout and its reports after run 18,
and from the check of the hand-off views. Each was fixed in the flow, not in
the RTL, and the run record gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The workload drew 15.27 mV (2.18%) on ``VDD_SW`` at the lane 3 window
       macro, against 2.4%, and the margin rested on estimated macro power.
       The M8 and M9 mesh and an M7 strap at 10.8 um over 8.4 um macros
       carried the drop.
     - serious
     - M8 and M9 straps at 2.0 um every 6.0 um, M7 at 5.4 um. The bump
       pattern is unchanged.
     - sign-off drop check, runs 19 and 20 (1.20%)
   * - L2
     - The flow read hold after routing from one extraction loaded into a
       session of two corners, and passed a port path that missed by 9.1 ps
       at SS in sign-off.
     - serious
     - Hold ECO stage on the routed database with the extraction read into
       each corner.
     - sign-off slack check, run 20 (+8.6 ps)
   * - L3
     - With the reset value of the traceback's fetch flag inverted (mutant
       23), a core reset right after a segment of one or two records brings
       back a stale word. No bench run reset the core in that state.
     - minor
     - Bench case only. The RTL clears the flag, and the case now shows it.
     - ``+test=resets``, mutant check (27 of 30)
   * - L4
     - Scan shift timed at the top through the functional timing views was
       off from flat timing by up to 421 ps.
     - serious
     - Timing views of the shift mode for each corner.
     - ``make check-views`` (both modes within 5 ps)

Review of the bad_index change
------------------------------

Release 1.1 adds ``ERROR.bad_index`` as an ECO. Before its RTL was written,
the change as first proposed (event at the table write, a drain that waits for
pending events and an idle status handshake) was reviewed against the
requirements, the plan and the interface specification. The proposal was
applied to a copy of the 1.0 RTL and the cases below were run in simulation,
with one beat swept over every ``clk`` cycle around the fall of ``pwr_req``.
Every fix is in the ECO patch. B2 is a fault of release 1.0 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A bad table beat taken one or two cycles before the drain request
       reaches the core. Its event pulse reaches the pending flag at the same
       edge as ``drained`` rises, so the clamps go on before a snapshot
       carries it and ``ERROR`` reads 0. A discarded record loses
       ``no_tables`` the same way, and a start refused in the drain ends as
       0x3 instead of 0xC.
     - serious
     - The drain also waits for the event pulses, the BIST refusal and done
       pulses, and an open BIST request.
     - ``+test=bad_index`` (bad beat just before a power-off request),
       ``+test=power``
   * - B2
     - A beat taken in the first cycle of the drain, while ``cand_ready`` is
       still high from before the request, is reset away with the core. A
       record with ``cand_last`` then gives no sequence beat and no
       ``frame_cut``.
     - serious
     - The drain also waits until ``capture_open``, the copy of
       ``cand_ready``, is low, so the port flop keeps its single load.
     - ``+test=bad_index``, ``+test=power``
   * - B3
     - The event raised at the table write misses the 16 ``reg_clk`` bound
       from the transfer: after a segment of 512 records the bit set 137
       cycles later, and with ``seq_ready`` held low it never set.
     - serious
     - A new flop marks the first cycle of a captured beat, and the event is
       raised there. The entry is still written, or not, at the commit.
     - ``+test=bad_index`` (bound measured from the transfer)
   * - B4
     - The first text of the change could not be verified at the ports. Its
       two ``rst_n`` sentences disagreed, "under way" and "seen" named
       internal states, and "nothing else changes" ignored ``bist_aborted``.
     - minor
     - The interface specification states each rule at the ports: the
       16-cycle window before ``rst_n`` and before a clearing write's
       ``reg_ack``, and the two outcomes of a start during a power-down.
     - ``+test=bad_index``, ``+test=regs``, ``+test=resets``
   * - B5
     - The change adds flops that the proposal neither placed nor scanned:
       two in the switched core, two in the shell, and the new capture flop.
     - note
     - The ECO stitches each new flop into the chain of a register of its
       module on the same clock and places shell cells in the strip.
     - ``make eco-check-final`` (scan shift through all chains), sign-off
       crossings and equivalence of the ECO layout

Review of the 1 GHz grade
-------------------------

The plan of the grade was read against the requirements, the rest of the plan
and the reports of the 1.1 layout before any change, which gave G1 to G7. The
runs of the grade gave G8 to G10, and a reviewer with no part in the plan
gave the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan budgeted stage 1, stage 2 and the loop only. At 1.0 ns about
       514 traceback endpoints, the trace-store gate enables, ``read_addr``,
       ``drained``, the BIST compare, the segment-buffer gate enable and
       ``seq_ready`` into the FIFO miss as well.
     - serious
     - The plan lists every class under 0 at 1.0 ns, with its fix and its
       slack on the grade's layout.
     - run 27 (listing), sign-off ``slack`` in run 30
   * - G2
     - ``u_select`` already has the ten pairwise compares and the one-hot
       winner. Its slow parts are the ripple comparators and the winner's
       fan-out, about 590 to 620 ps, not 390.
     - minor
     - The comparators are built for the clock once synthesis aims at it
       (G8). Stage 2 keeps +143.2 ps.
     - sign-off ``slack`` in run 30
   * - G3
     - Stage 1 starts at the registered ``s4_source`` (110 ps to output, 53 ps
       of fan-out), and saturation and the valid select take about 128 ps.
     - minor
     - The estimate was rebuilt from the real path. Stage 1 keeps +126.2 ps.
     - sign-off ``slack`` in run 30
   * - G4
     - Launch and capture differ by 12 to 27 ps between units after
       reconvergence credit, which the 888 ps budget left out.
     - minor
     - Paths between units are budgeted at about 860 ps. The grade's tree
       has 31.6 ps of skew at SS.
     - sign-off ``clocks`` in run 30
   * - G5
     - Three 1.0 ns cycles on the scan controls leave 0.5 ns after the 2.5 ns
       budget for a ``scan_en`` tree of about 0.5 ns.
     - minor
     - Four cycles for setup and three for hold on the scan controls and the
       scan data ports, with the reason in the SDC.
     - flow timing with the controls free (runs 29, 30), sign-off
       ``exceptions`` and ``sdc``
   * - G6
     - Duplicated registers change the register set and the chain lengths.
       Tried on a copy, unreset duplicates left the equivalence check
       without a partner for each copy (INCONCLUSIVE), since a copy may power
       up unlike its original.
     - minor
     - No register is duplicated. The grade keeps the register set of 1.1,
       and its synthesized netlist is proved equal to the RTL of 1.1. The
       chains are stitched again (476 or 477 flops on chains 0 to 7).
     - ``make grade-equiv-release``, sign-off ``equiv`` and ``rtl``,
       ``check-scan`` on the grade
   * - G7
     - The bounds of one core cycle on the resets and the crossings were
       written as 1,250 ps.
     - minor
     - The grade's SDC takes them from the functional period (1,000 ps).
     - sign-off ``exceptions``, ``sdc`` and ``constrained`` in run 30
   * - G8
     - The first synthesis of the grade aimed 179 ps past the 1.0 ns clock,
       because its estimate of the kept clamp-enable net was about one period
       too long, and so built every adder as a ripple chain. The 800 MHz
       synthesis was aimed 195 ps late by the same net.
     - serious
     - A synthesis-only exclusion through the clamp-enable inverter. The
       clamps are kept cells, timed in full by the flow and sign-off. With it
       the 1.1 RTL meets 1.0 ns, and the RTL fixes that the plan proposed were
       not needed.
     - runs 28 and 29, sign-off ``slack`` in run 30
   * - G9
     - The grade's placement left the test-enable pins of the unit clock
       gates at up to 383 ps of slew against 320 ps. Every stage holds
       ``scan_mode`` at 0, so repair never saw the net.
     - serious
     - The grade's final ECO repairs the design rules with ``scan_mode``
       free and every other cell locked (2 cells, 3 nets).
     - sign-off ``electrical`` in runs 29 (fail) and 30 (pass)
   * - G10
     - The plan's list took ``drained`` at -18.8 ps and left out ``core_rst``
       into the ingress gate enables. At 1.0 ns they miss by 175.2 and 183.3
       ps on the 1.1 layout.
     - minor
     - The plan lists both. On the grade's layout they keep +276.6 ps and
       at least +122.8 ps (the worst path into that gate now starts at
       ``cand_valid``).
     - run 27, sign-off ``slack`` in run 30
   * - G11
     - The requirements give 500 ps in and 560 ps out on the streams, as
       absolute budgets. The grade's locked limits give 400 ps and 448 ps,
       the same share of the shorter period, on the reading that the
       neighbours run on the same clock.
     - minor
     - No change to the locked limits. The plan shows that the grade meets
       the absolute figures too (+22.7 ps on the worst input, +99.9 ps on
       the worst output, from the sign-off slack less 100 and 112 ps).
     - sign-off ``slack`` in run 30, by arithmetic
   * - G12
     - The plan's 860 ps budget does not hold for clock-gate enables, the
       worst class of run 27. From ``core_rst`` (launched at 359 ps) to a
       unit gate (clocked at 87 ps, 66 ps of setup) about 630 ps are left, and
       from ``cand_valid`` about 210 ps inside the block.
     - minor
     - The plan gives the enable budget. The grade keeps +122.8 ps on the
       ingress enable and +273.8 ps on the trace-store enables.
     - sign-off ``slack`` in runs 30 and 31
   * - G13
     - The scan multicycles named every ``scan_in`` and ``scan_out`` bit, so
       the ``reg_clk`` chain 8 got four ``reg_clk`` cycles (20 ns), wider than
       the written reason of four core cycles. The 800 MHz file gives it
       three (15 ns).
     - minor
     - The grade's multicycles name the ``clk`` chains' ports only, and chain
       8 keeps one ``reg_clk`` cycle. The 800 MHz file stays as released.
     - sign-off ``exceptions`` and ``slack`` in run 31
   * - G14
     - ``runs/signoff.csv`` had no row for the grade, so the sign-off of run
       30 ended in FAIL on ``record`` alone.
     - minor
     - A whole run with ``--record`` writes the row, which is committed.
     - ``make signoff`` and the release run
   * - G15
     - The documents gave the Sklansky gain as 20 to 35 ps (it was 22.5 ps
       on stage 1 and 11.6 ps on the loop), the interface specification gave
       ``clk`` at 800 MHz with no word on 1.2, and the ``rst_n`` sum counted
       3 ``reg_clk`` cycles as 12 ``clk`` cycles, which are 15 at 1 GHz.
     - minor
     - Corrected. The ``rst_n`` sum is 30 of 32 cycles at 1 GHz, so the
       minimum length holds.
     - none (documents)

Review of the spare-cell base
-----------------------------

The plan of the spare cells was reviewed before the spare stage was written,
which gave P1 to P5. A reviewer with no part in the plan then read the plan
section and the stage against the requirements and the rest of the plan,
which gave the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Spares created after placement sit outside ``u_core``, so the UPF
       puts them in ``PD_AO`` while they stand on ``VDD_SW`` rows. They join
       no region group and take the first supply rule. A fix routed from
       ``u_core`` through such a spare is a crossing without a clamp, and a
       shell fix that takes a switched spare stops answering with the rail
       off.
     - serious
     - Switched spares are created in ``u_core`` and strip spares outside
       it. The stage sets each spare's group and supply and checks name,
       group, rows and supply for every spare. A fix takes spares of its own
       domain only.
     - the stage's check and ``spares-check`` in run 34, the final
       netlist's domain, clamp and rail-off checks and the flat-netlist UPF
       of the views in run 35
   * - P2
     - A new bit on the ingress gate's enable, clocked from a leaf behind
       that gate, could never reopen it. A strip flop clocked from a
       switched leaf loses its clock with the rail.
     - serious
     - A used flop takes a leaf of the same gated branch, driven from the
       same domain, as the registers that it works with, and an enable bit
       the ungated branch. The listing gives each spare flop's nearest leaf
       of every gate and of the ungated ``clk`` in each domain.
     - the listing on the routed base (run 34). The rule itself is applied
       by the first metal-only fix, which has not been made.
   * - P3
     - The router moves neighbours and clock trunks when it routes a
       change, whatever their wire type. A ``[frozen]`` table with only
       ``base_layers``, pins and outline would pass while a trunk moved.
     - serious
     - A fix routes only its changed nets with every other net held as
       special, and splices them in. Its ``[frozen]`` table keeps
       ``clock_tree`` too, with the added flops under ``except``, and names
       the layers that it leaves alone.
     - the first metal-only fix's frozen check (not yet made)
   * - P4
     - A square grid's Manhattan reach equals its pitch, so any point moved
       off a macro leaves cells beyond it. Moved points pile groups into the
       channels that hold the hold and repair buffers.
     - minor
     - Groups are placed by coverage at a 25 um reach, points under macros
       or in channel blockages are dropped, and the counts and reach are
       measured on the layout.
     - the reach figures of ``spares-check`` in run 34 (24.98 um switched,
       23.78 um strip)
   * - P5
     - A third synchronizer stage made from a spare flop whose output also
       drives the next chain flop's scan input fails the crossing check.
     - minor
     - A synchronizer stage keeps its scan pins tied like the existing
       synchronizers and gets its own crossing entry.
     - the first metal-only fix that adds such a stage, if any
   * - P6
     - ``runs/signoff.csv`` had no row for the new level, so the sign-off of
       run 34 ended in FAIL on ``record`` alone, and the documents cited runs
       that had no record yet.
     - serious
     - A whole run with ``--record`` writes the row, which is committed, and
       runs 33 to 35 have their record.
     - run 35, ``make signoff`` and the release run
   * - P7
     - The base keeps +67.2 ps of setup (run 34) against +122.7 ps on 1.2, so
       a metal fix priced at 30 ps of wire leaves far less margin than the
       plan said.
     - minor
     - The worst paths were read cell by cell in both layouts. Their cells
       stand where they stood in 1.2, and the loss comes from the course of
       repair after the clock tree, which in 1.2 dipped below its margin at
       global route and went over the whole core. The plan and the record
       give the base's own figures (+77.2 ps and +5.8 ps in run 35) and
       price a fix against them. Moving the groups out of the channels, as
       proposed, would leave the channel cells out of reach, so it was not
       tried.
     - sign-off ``slack`` and ``clocks`` in run 35
   * - P8
     - The stage measured reach from the mean of a group's rows and the
       floorplan check from the mean of its cells, so a layout that the
       stage accepts at 24.97 um could fail the check (24.98 um in run 34).
     - minor
     - Both take the centre of the box around the group's cells, and both
       read 24.70 um. The listing measures the reach again on the routed
       base.
     - ``spares-check`` and the stage's log in run 35
   * - P9
     - CI ran the spare stage and its check, but neither the early sign-off
       nor the equivalence check of the spare stage's netlist.
     - minor
     - ``spares-early`` and ``spares-equiv-place`` are in the CI steps.
     - ``make ci``
   * - P10
     - The plan's scan table put every flop of ``u_core`` in chains 0 to 7,
       against 58 switched spare flops in no chain.
     - minor
     - The table says every functional flop, and the plan gives the spare
       flops' exception and its reason once.
     - ``spares-check`` (no spare flop in a chain)
   * - P11
     - The NOR's inputs were tied low, so its output rested high against the
       plan's rule, and the plan gave a reason for leaving the flops free of
       ``dont_touch`` that does not apply to a tied clock pin.
     - minor
     - The NOR's inputs are tied high, so every gate's output rests low, and
       the plan states that a tied flop's ``QN`` is unknown and why the
       flops need no ``dont_touch``.
     - ``spares-check`` ties item, run 35
   * - P12
     - The plan called the base's netlist that of 1.2, and its domain table
       left the strip spares out of ``PD_AO``.
     - minor
     - The plan says that the synthesized netlist is shared, and lists the
       strip spares in ``PD_AO``.
     - none (documents)
   * - P13
     - The spares' leakage and the idle figure were not restated from the
       layout.
     - minor
     - The plan and the record give the figures of ``spares-check-final``.
     - ``make spares-check-final`` in run 35
   * - P14
     - The listing offered a strip flop the nearest switched leaves first
       (20.8 um away, against 86.0 um for the only always-on ``clk`` leaf).
     - minor
     - A flop is offered the leaves of its own domain only.
     - ``spares.txt`` on the routed base of run 35

Review of the metal-only fix of release 1.4
-------------------------------------------

The plan of the fix was reviewed before the fix script was written, which gave F1
to F3. F4 to F6 came from the fix's own runs (run 37). R1 to R8 came from a
reviewer with no part in the fix, who read the plan section, the specification's
changes, the RTL hunks and the fix's listing against the requirements and the
rest of the plan, and checked the layout and netlist against the base by script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The rerouted-net goal was the plan's "about 20 changed nets", while a
       correct fix changes new spare outputs, base nets that gain or change a
       pin, clock leaves and scan nets, and tie nets that lose pins.
     - serious
     - The goal is the count of the fix's own listing (75), by class, and
       ``make tc-goal`` fails where the two differ.
     - ``tc-goal``, the sign-off ``goals`` check
   * - F2
     - A table beat right after a segment's 512th record finds the segment
       closed and empty, so ``table_cut`` stays clear while the rest of the
       frame is priced with the new tables.
     - minor
     - The bit reports a segment cut by a table beat, and the specification
       states that a load on a segment end cuts nothing and is not reported.
     - the bench's ``bad_index`` run (beats after 511 and 512 records), the
       model tests
   * - F3
     - Tying a freed base gate like a spare needs a tie of another group, a
       long net to a base tie or a new cell.
     - minor
     - A freed base gate stays on its input nets with its output open.
     - the sign-off ``frozen`` and ``structure`` checks
   * - F4
     - The first fix built ``error[5]`` from nets that matched under the
       random patterns, which never wrote the ERROR address, so its clear
       ignored ``reg_wdata[5]``. The equivalence check found it at
       ``reg_rdata[5]``.
     - serious
     - New registers and changed endpoints are rebuilt from their own cones,
       cut only at base nets that read the same registers and ports.
     - sign-off ``equiv`` and ``rtl``
   * - F5
     - ``drained`` reads the new pending bit only when every other idle
       condition holds, so the patterns showed no change and the fix left it
       alone, and a power-down could clamp with the event pending.
     - serious
     - Every endpoint that a new register reaches in the patched RTL is
       rebuilt, unless a replaced net already feeds it.
     - sign-off ``equiv`` and ``rtl``
   * - F6
     - ``reg_wdata[5]`` was unread in the base, so it had no input buffer,
       and its pin lies on M7.
     - minor
     - A spare buffer of the strip drives the port's new loads. The via
       stack to the pin changes V5 to M7 at that point only, which the plan
       states, and ``make tc-layers`` holds every other net there.
     - sign-off ``electrical``, ``tc-layers``
   * - R1
     - The plan claimed proofs that had not passed: the equivalence tool had
       ended without a verdict, and sign-off failed ``record``.
     - serious
     - The sign-off run of 1.4 is recorded (run 38). Against the patched RTL
       directly the equivalence tool gives no verdict, also with the resets
       named, the spare flops given their RTL names or the base's synthesis
       as hints. It proves the final netlist against the patched RTL's own
       synthesis, and that synthesis against the RTL, which ``make
       tc-equiv`` now runs.
     - run 38, ``make tc-equiv``
   * - R2
     - The pin of ``reg_wdata[5]`` lies on M7, so the fix changes the V5, M6,
       V6 and M7 masks, four more than the plan's M1 to M5.
     - serious
     - Taken as the cost of the function: the clear of bit 5 needs that port.
       The plan, the integration notes and the release history state the
       masks that change (M1 to M7, V1 to V6) and those reused (M8, M9, V7 up).
     - sign-off ``frozen``, ``tc-layers``
   * - R3
     - The port's buffer stood 85 um from its pin while a free one stood
       16 um away.
     - minor
     - The buffer's place is anchored at the port's pin, and the fix takes
       the buffer of the group nearest it.
     - ``plan.txt`` of run 38
   * - R4
     - The plan's counts (spares, strip gates, groups of the bit 5 read,
       freed gates) disagreed with the listing.
     - minor
     - The plan gives the counts of run 38's listing.
     - none (documents)
   * - R5
     - The mapping built one inverter twice, took cells far from their cone
       and used up the strip's AND2 spares.
     - minor
     - Equal gates are shared, and a patch goes whole into the nearest group
       that holds every master it needs. The six-input read of bit 5 still
       spans three strip groups, and the plan states that no strip AND2 is
       left.
     - ``plan.txt`` of run 38
   * - R6
     - The plan gave no timing of the new paths, and did not mention that the
       changed clock leaves are routed again whole or the long close-by-table
       net.
     - minor
     - The plan gives run 38's figures for each new endpoint, the leaves'
       hold and the clock-pin slew, and the unbuffered net's slack.
     - run 38
   * - R7
     - The integration notes' scan table gave the chains of 1.1.
     - minor
     - The notes give the chains of 1.4.
     - ``make tc-check-final`` (scan shift)
   * - R8
     - The review's introduction named an independent review that its table
       did not hold.
     - minor
     - The introduction says where each row came from, and R1 to R8 are in
       the table.
     - none (documents)

Review of the compact outline of release 1.5
--------------------------------------------

The plan of the compact outline was reviewed against the requirements, the rest
of the plan and the kit's macro and technology views before the floorplan
scripts were written, which gave C1 to C6. The plan first asked for 18,000 um².
V1 to V9 came from a reviewer with no part in the floorplan, who read the plan's
section and the placed layout of run 40 against the requirements and the plan
and recomputed its figures by script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - 11,232 um² of cells and macros in a 156.5 x 111.2 um core is 64.5%,
       and no smaller die with the same function and macros can start at the
       requirements' 52%. The first plan wrote the new figure into the
       floorplan check without saying that it departs from the requirements.
     - serious
     - 1.5 keeps every other target, and its outline sets its starting
       utilization by design: 61.2% at 18,934 um². Releases 1.0 to 1.4 keep
       52%. The floorplan check holds 1.5 to its own outline and utilization,
       and the README and the plan state that 1.5 does not keep 52% and why.
     - ``make compact-check``, the utilization row of 1.5 in the release
       history
   * - C2
     - A 158.7 x 113.4 um die holds three columns of whole pads, but the third
       row's pad would end at 115.3 um, off the die, so a whole-pad rule
       leaves 3 x 2 bumps with one ``VDD_SW`` bump for about 65 mA, about
       4.8% of drop. Even with three ``VDD_SW`` bumps the far switched cells
       lie farther from a bump than on 1.0, so the first drop estimate was low.
     - serious
     - The bump rule is stated (whole pads across, rows from the strip's
       middle while the whole pad lies on the die), and the outline holds
       3 x 3 bumps with three ``VDD_SW``: at most 19,000 um². The strip row
       starts with a supply bump, so it holds two ``VDD_AO`` bumps. The drop
       is read with both maps before the release goes on.
     - the bump listing of the compact grid, the sign-off ``ir`` check
   * - C3
     - The table_cut patch was made on the grade's sources, and a patch that
       applies with an offset or fuzz to other sources gives RTL that no
       release has built.
     - minor
     - The grade's patch changes only the design description, so the RTL
       under the patch is that of 1.1. Make applies bad_index and then
       table_cut to a copy of the frozen RTL with no fuzz, and fails on a
       rejected or offset hunk.
     - ``make compact-src``, ``make compact-src-bad``, ``make compact-bench``
   * - C4
     - Release 1.4 names its used spare flops in a crossing entry of their
       own. In 1.5 those bits are synthesized from the RTL and the spare
       instances are new, so that entry would match nothing or a tied spare.
     - minor
     - The compact configuration takes the crossing entries of 1.1 and adds
       one only where its crossing check asks for it.
     - the sign-off ``crossings`` check of 1.5
   * - C5
     - The plan's unit list said all eleven macros, while ``LANES`` = 5 gives
       4 + 1 + 5 + 2 = 12.
     - minor
     - The plan says every macro, 12 at ``LANES`` = 5, and the final-netlist
       BIST check reads each of the 12 by instance name, with every address
       written and read.
     - ``make compact-check-final`` (BIST)
   * - C6
     - The 1.0 scripts are the base of the 1.1 ECO, whose RTL and scripts stay
       as they are so that make rebuilds its database.
     - minor
     - A 1.0 script that reads a setting or finds its objects by query is
       reused with the compact values. Where a 1.0 script holds a number of
       the 1.0 outline, the compact part has its own script for that stage.
     - releases 1.0 to 1.4 rebuilt byte for byte in the release run
   * - V1
     - On run 40 the channel blockages held each channel to half of the
       placer's raised target density (0.5 x 0.65), so every channel sat at
       about 35% before any hold buffer, the band and corners at 64 to 69%,
       and a third of the recurrence's selection logic left the window
       channel for segment channel B and the rows above the west column.
     - serious
     - The compact channels take blockages of 75% (a setting). On run 41
       the channels hold 40 to 46% after placement, the band and corners 53
       to 55%, and 69% of the selection logic sits in the window channel
       (62% on 1.0). The plan states the densities.
     - run 41, the plan's channel section
   * - V2
     - Run 40 took 1,677 hold buffers (1,129 at the clock tree, 548 after
       global route) against 970 on 1.0, and the plan's per-channel counts of
       hold buffers on 1.1 did not reproduce by name.
     - minor
     - The per-channel hold-buffer counts are dropped from the plan, which
       gives cells and area. Run 41 takes 1,491, with the clock skew at SS
       down from 58.9 to 48.4 ps; the record gives both runs' counts and
       skews. The cause of the rest was not traced.
     - runs 40 and 41
   * - V3
     - The plan asked for the drop with both maps at placement, but the
       sign-off drop check needs extracted wires and stopped on the placed
       layout, so the expected 1.9% rested on no reading.
     - minor
     - The drop is read on the first routed layout, which the flow reaches in
       about a minute, before any later stage is judged: 1.79% ``VDD_SW``,
       0.20% ``VDD_AO`` on run 40. The plan says so.
     - sign-off ``ir`` on run 40
   * - V4
     - The macro plan checks its places before the track snap moves every
       macro down, so on run 40 the window columns stood 0.85 um above the
       strip, their halos 0.15 um into its top row, and the traceback
       corner's rows under the plan's own lowest band.
     - minor
     - The strip gap is set so that the lowest window macros stand at
       15.98 um, and ``flow/macros_compact.py`` checks the halos and the
       lowest bands again on the final places.
     - ``make compact-floorplan`` (run 41)
   * - V5
     - The plan's figures for the room left east-west (58.55 for 60.60 um),
       the distances to the nearest ``VDD_SW`` bump on 1.0 (45 and 38 for 75
       and 33 um), the band and corner heights and the bump rule's wording
       did not match the layout or the scripts.
     - minor
     - Corrected in the plan. The strip row's pads reaching 0.57 um past the
       south edge, as on 1.0, is stated.
     - none (documents)
   * - V6
     - The plan expected shorter paths, but the placement and global-route
       wire is 7 to 8% longer than on 1.0.
     - minor
     - The plan gives the measured wire and timing in place of the claim.
     - runs 40 and 41
   * - V7
     - 12 of 20 switched spare groups of run 40 stood in the channels, four
       of them at the pin face of the west window column.
     - minor
     - Kept as on 1.3, where nothing outside a channel reaches the cells
       along it, and stated in the plan with the four at the pin face.
     - ``make compact-check``
   * - V8
     - The README did not mention release 1.5 or its starting utilization.
     - minor
     - The release history has a section for 1.5 with its utilization, and
       the README states that 1.5 does not keep 52%.
     - none (documents)
   * - V9
     - The plan took the M5 strap share of a channel for the macros too,
       whose own grid adds M5 straps at a 2.0 um pitch.
     - minor
     - Corrected (about 19% over a macro).
     - none (documents)

Review of the compact 1 GHz grade of release 1.6
------------------------------------------------

The plan of the compact grade was read against the requirements, the locked
limits, the earlier sections and the records of 1.2, 1.3 and 1.5 by a
reviewer with no part in it, which gave H1 to H6. All were taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - At 1 GHz the 1.79% of 1.5 scales to about 2.2% on ``VDD_SW``. The
       plan's last mend widened M8 and M9 on the same centres, but both are
       already 2.0 um, the widest that M8 takes, packed at the 1.0 um
       wide-metal spacing on a 6.0 um pitch.
     - serious
     - M8 and M9 stay as in 1.5. The mend was sized first by the sign-off
       drop check on 1.5's routed layout with the grade's power (2.21%, run
       45), then drawn as one more ``VDD_SW`` strap in each 5.4 um pitch on
       M7 (x 77 to 158 um) and M6 (y 20 to 70 um), with the tracks that they
       take counted in the plan: 1.74% on the trial (run 46).
     - runs 45 and 46, the sign-off ``ir`` check with both maps on run 47
   * - H2
     - The synthesis, placement, clock-tree, routing and ECO scripts are
       stamped into the builds of 1.0 to 1.5, and 1.1 and 1.4 are built on
       1.0 and 1.3, so a change in a shared script rebuilds every release.
     - serious
     - Every difference of 1.6 is read from ``flow/compact_1ghz.tcl``, whose
       absence gives today's output: the mend straps default to none and the
       always-on buffers to zero. 1.5 and 1.0 were rebuilt with the changed
       scripts and gave their recorded DEF hashes, and the release run
       compares the final DEFs of all six earlier releases.
     - the rebuilds after runs 47 and 48, the release run's DEF hashes
   * - H3
     - Every register on a port path must stand within 50 ps of the mean
       arrival at every corner, and these include the clamp-enable flop on
       the always-on branch, the ready and valid registers and the scan chain
       ends. Branches that arrive early put them outside the limit, add hold
       buffers at the segment buffers' write data at FF, and cost setup at
       the sequence output register.
     - serious
     - Each class is reported from the mean at SS, TT and FF by the
       project's own script on the sign-off wires, against the design's aim
       of 30 ps. Run 44 put the always-on branch 29.5 ps early, so one
       buffer goes in front of its root.
     - the sign-off ``clocks`` check, ``make compact-1ghz-port-registers``
   * - H4
     - The plan expected +60 to +100 ps from 1.2's +122.7 ps, but 1.2 has no
       spares, and its spare base 1.3 kept +77.2 ps. The same loss on the
       compact die leaves +15 to +55 ps, and a metal-only fix 25 um from its
       cone costs about 30 ps.
     - serious
     - 1.3 is the baseline, the aim is +60 ps or more at SS on the routed
       base with its spares, and the worst slack at global route is recorded
       against repair's margin. Run 47 kept +48.7 ps with repair's margin of
       10 ps; the grade repairs to 60 ps, and run 48 keeps +122.8 ps (+64.1 ps
       at global route).
     - the sign-off ``slack`` check, runs 44, 47 and 48
   * - H5
     - Register duplication mends the bypass fan-out, but on 1.2 unreset
       copies left the equivalence check without a verdict, and the prefix
       adder setting cost 8.4% more cells in a band at 55% density.
     - serious
     - No retiming, no duplication without reset, and a setting that adds
       area is counted against the band's density first. 1.6 uses the
       grade's synthesis unchanged.
     - the equivalence tool on the placed and final netlists
   * - H6
     - The locked limits cap the die at 19,000 um² but do not hold it equal
       to 1.5's.
     - minor
     - The floorplan check holds the die, core rows, strip, pins and bump
       feed points equal to the 1.5 placement, and fails on a copy with one
       pin moved and on a bump listing with one point gone. The abstract
       check holds the outline and pins equal to 1.5's abstract, and the
       sign-off configuration keeps ports, pins, pin order and outline
       frozen against the 1.5 layout.
     - ``signoff lock``, ``make compact-1ghz-check compact-1ghz-check-bad``,
       ``make compact-1ghz-check-views``

After the first routed layouts, a reviewer with no part in the layout read
the section of the plan, the worst paths, the drop maps, the pictures, the
port-register table and the hold-buffer count of run 48 against the
requirements and the plan, redid the figures by script, and found no serious
fault. K1 to K4 came from that reading, and all were taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan said that an early macro clock leaves the macros at least
       171 ps of setup at SS. Sign-off gives +145.3 ps at trace store 0
       (``wd_in[61]``). Both trace-store gates can hang only on the tree's
       first net and stand 75 to 80 ps ahead of the registers' mean, not the
       aimed 25 ps.
     - minor
     - The plan gives the measured figure and the reason. +145 ps covers the
       aim.
     - the sign-off ``slack`` check
   * - K2
     - The routing stage stops before detailed routing at a slack of
       -0.05 x 1250 ps, 5% of the 800 MHz period, in every grade. At 1.0 ns
       it would let a global route through at -62.5 ps, 6.25% of the period.
     - minor
     - The period is a setting, 1,250 ps by default and 1,000 ps in the
       grade's settings, so the gate stays at 5% and the earlier releases
       keep their output.
     - the route log of run 48 and the release run
   * - K3
     - ``LAYOUT_SETTINGS`` exported in the caller's shell reached the builds
       of 1.0 to 1.5: the compact settings, the tree stage and the routing
       stage read it whenever it exists, and no stamp of those releases names
       it, so a rebuild of 1.5 would take the grade's mend straps, margin and
       buffers with no stamp changing.
     - minor
     - The Makefile unexports the variable. The grade's recipes set it on
       their own command lines.
     - ``make -n compact-final`` with the variable exported, and the release
       run's DEF hashes
   * - K4
     - The plan and the run record said that every mend strap stands 0.8 um
       from its neighbours. That holds on M7, but the M6 straps stand 2.0 and
       2.4 um clear. The plan also put the middle ``VDD_SW`` bump at one of
       its feed points, (83.1, 57.4) um, not at its centre (81.54, 57.43) um.
     - minor
     - Corrected. The track counts stand.
     - none (documents)

Review of the power recovery of release 1.7
-------------------------------------------

The plan of the power recovery was read with the requirements, the RTL, the
constraints and the records of 1.6 by a reviewer with no part in it, who
recomputed the figures from the sign-off power report of 1.0 and the final
netlist of 1.6. It gave W1 to W6, all taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``bop_regfile_2p`` has one clock gate, enabled by a write, a read or
       BIST, for both ``wclk`` and ``rclk``. The window is written at almost
       every parsed position but read only for lengths of 11 or more, so
       ``rclk`` toggles in many cycles without a read, on all five window
       macros at 1.345 pJ a transition. The plan took the macro power as
       fixed.
     - serious
     - The breakdown lists every macro clock pin with its duty (run 50):
       ``rclk`` at 0.744 edges a cycle against ``ren_in`` at 0.41, 4.49 mW in
       all. Each window macro gets a read gate and a write gate of its own,
       and the aims are set on the workload power as well.
     - run 50, the sign-off ``power`` check of 1.7 with the macro clock duty
       in the comparison table
   * - W2
     - At FF the candidate input hold from ``cand_data`` is the thinnest
       class of 1.6 (+5.2 ps). Advancing the parse branch (2,304 of 3,837
       sinks) by 30 ps to balance ``rec_data`` to ``slot_data`` moves the
       mean by about 18 ps and leaves the candidates about 12 ps short of
       hold. Thinning the ingress leaves to 50 ps of slew raises the flops'
       hold at FF from 0.7 to 5.0 ps.
     - serious
     - The reader branch (209 registers) is delayed by buffers in front of
       its gate until it stands 10 ps after the parse registers at FF (one
       ``BUFx2`` on the layout of run 55), the parse branch is not moved, and
       the candidate class is aimed at or ahead of the mean at FF. The
       clock-pin slew stays no worse than 1.6's.
     - the sign-off ``slack`` check with the candidate input class,
       ``make low-power-port-registers``
   * - W3
     - The levers were ranked without figures. From 1.0's power report the
       price tables draw about 6% of the standard-cell power with their leaf
       buffers, the scan padding about 1%, and the FIFO slots outrank both.
       Scan links between reader and parse flops were counted under two
       levers.
     - minor
     - The levers are ranked and sized from the breakdown of 1.6 (run 50),
       the FIFO slots are named, and reader-to-parse scan padding is counted
       with the branch delay only.
     - run 50, the plan's lever table
   * - W4
     - In 1.6, 81% of the scan links that cross gate branches are padded
       against 1.3% of those within a branch. A gate of their own for the
       table flops would bring about 175 hold buffers back with today's
       stitch.
     - minor
     - The chains are ordered by gate branch, so the table flops form one
       run.
     - the hold-buffer count by cause on 1.7 (``make low-power-hold-trace``)
   * - W5
     - The plan ordered the chains by the tree's leaves, but the chains are
       stitched at placement, before the tree exists, and the scan check
       reads that listing.
     - minor
     - The stitch orders by the gate that drives each flop and then by
       location, and writes the listing where the checks read it.
     - the scan shift simulation of the final netlist, the hold-buffer count
   * - W6
     - The leakage was given as 7 uW (the TT tables give about 14 uW, 9 uW
       of it SLVT). Side-by-side sign-off runs had no bound, although three
       filled 48 GB in the 1.5 release run. The 30 ps port-register aim named
       no mode, and 1.6's 33.0 ps comes from the shift mode. A table write in
       the first cycle after reset cannot occur.
     - minor
     - Leakage corrected. At most two sign-off runs side by side. The aim
       holds in the functional mode. The test offers a table beat from reset
       into the first cycle that the core accepts.
     - none (plan)

After the first routed layouts, a reviewer with no part in the layout read
the plan's section, the breakdowns of 1.6 and 1.7, the worst setup and hold
paths of sign-off, the port-register and hold-buffer reports, the drop and
the pictures of run 55 against the requirements and the plan, and recomputed
the figures by script. Every aim of the plan is met. X1 to X4 came from that
reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The mean ``clk`` arrival of 1.7 is 68.5 ps later than 1.6's at SS,
       48.5 ps at TT and 36.8 ps at FF. Port delays count from that mean, so
       a chip tree balanced for 1.6 would capture ``cand_data`` about 37 ps
       late at FF, against +6.5 ps of input hold. The first integration notes
       gave only a flow estimate against a trial tree, and said that 1.7
       drops in unchanged. The longer root also raises idle standard-cell
       power from 0.454 to 0.552 mW.
     - serious
     - Taken. The integration notes give the mean arrival at every corner for
       both releases, state that the chip tree must be balanced again from
       the 1.7 views, and give the idle power.
     - the integration notes, ``make low-power-check-views`` on the release
       run
   * - X2
     - The plan bounds clock changes by position against the mean only. On
       port paths no reconvergence credit applies, so variation acts on the
       whole insertion: on candidate input hold at FF that pessimism grew
       from 26.7 to 30.9 ps, and 40 of the 69 candidate hold buffers remain,
       although the candidates stand 5.4 to 9.3 ps ahead of the mean. Port
       setup at SS fell from +135.2 to +97.9 ps on the candidate inputs.
     - minor
     - Recorded as a weakness of 1.7 with its figures. A later tree should
       let the slot-gate branches stand early, since the slots are no port
       class, rather than lengthen every other branch. Not tried in 1.7.
     - the open items, run 55's record
   * - X3
     - The run records ended at run 54, with no record of the recorded
       sign-off and no table of 1.6 against 1.7, and the remaining hold
       buffers were not explained.
     - minor
     - Run 55's record and the comparison tables of the plan and the README
       give the figures and the 122 hold buffers by cause.
     - none (documents)
   * - X4
     - One ``BUFx2`` is the smallest step of the branch delay. It puts the
       reader 15.7 ps after the parse registers at FF (17.9 ps in the flow's
       estimate) and 41.2 ps after the mean at SS, so the reader's own inputs
       take 28 hold buffers (10 on 1.6) and the segment-buffer gate enables
       from ``u_reader.active`` keep +103.3 ps at SS (at least +167.8 ps on
       1.6). Row W2 said two buffers.
     - minor
     - Row W2 and the records give the measured gaps and costs.
     - the tree stage's ``BRANCH DELAY`` lines, the sign-off slack check

