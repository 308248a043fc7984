Bench, gate simulation and mutants
==================================

The testbench has eleven runs and takes about 2.5 s on the RTL in all. The
sign-off command's bench check passes all of them (15 of 15 items) and reads
``segment_cycles`` = 516 and ``table_load_cycles`` = 818 from the workload run.

Stale register reads on the netlist
-----------------------------------

The first gate-level run of the synthesized netlist failed every run at its
second register access::

    fail synth/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL at 171000 ps,
         clk cycle 137: CONFIG after reset: register 01 read b0e00501, expected 0000001f

The netlist itself was right: a small bench that drove the port from a plain
``initial`` block read ID and then CONFIG correctly on the same netlist. The
tests drove ``reg_req`` and the address from a class task, and under the
simulator those writes reached the flattened netlist's logic a cycle late, so
the engine acknowledged the old request again. The register host is now a
process of the bench module that drives the port at the falling edge of
``reg_clk``, and the tests only queue requests for it.

================================  ==============  ==============
runs passing                      before          after
================================  ==============  ==============
RTL                               11 of 11        11 of 11
synthesized netlist, seed 1       1 of 11         11 of 11
================================  ==============  ==============

Literal bytes lost in the mutant front end
------------------------------------------

The mutant check first stopped before drawing any mutant, because the design as
its front end reads it failed the workload with no mutant on::

    error run: with no mutant on, run test=workload of bop_engine_tb does not pass on
    the RTL as Yosys reads it: ... expected 0300000000e92217 ..., got 0300000000000017

Every byte after the first of a literal beat read 0. The RTL passes in the
bench, the synthesized netlist passes in gate simulation, and the equivalence
check proves that netlist equal to the RTL, so the difference lay in how that
front end read one construct. The traceback stored each literal byte through
a part-select indexed by the run count. It now loops over the seven byte slots
with a constant index each, which has the same function. With that change the
check runs and passes.

Survivors
---------

======  ===========================================================  =====================================================
draw    mutant                                                       why no port shows it
======  ===========================================================  =====================================================
14      segment buffer 3 clock-gate enable stuck at 1                the macro is clocked in idle cycles, with ``ce_in`` low
15      ``u_ctrl.u_toggle_sync.stage2`` inverted                     the edge detector compares the stage with its own copy
19      traceback clock-gate enable stuck at 1                       the traceback flops are clocked in idle cycles
23      reset value of ``u_traceback.fetch_valid`` inverted          no run reset the core straight after a segment of one or two records
91      ``pending_done`` inverted in ``events_pending``              the status snapshot is sent more often, with the same content
95      ``index_in_range`` stuck at 1 in the table write enable      an out-of-range index matches no table entry, so nothing changes
======  ===========================================================  =====================================================

In that first run the two groups passed their bars with 26 of 30 (86.7%) and
18 of 20 (90%). Draw 92 in control logic was set aside by the command's rule
(idle RAM pins, unused reads, word order or scan mode) and drawn again. The
reason given for survivor 23 was found later, as the next section explains.

Tests for the survivors
-----------------------

Of the six survivors only draw 23 changes what the ports show, and the bench
now catches it. The other five stay, for the reasons below.

Draw 23 holds ``fetch_valid`` at 1 through a core reset. The traceback's clock
gate closes in the first cycle after the reset, so the 1 stays until the next
segment starts. ``word_valid`` then rises for one cycle while the word register
still holds the last word traced before the reset. The path cursor restarts at
0, so that stale word joins the new path only when its address is 0, which is
the case after a segment of one or two records. In the idle test the last word
traced before its first core reset has address 4, and the survival of draw 23 in the
first run shows that no run reset the core while that address was 0.

The resets test now resets the core twice more at the minimum length: after a
frame of one record, and after a frame of two records whose beat is still held
by ``seq_ready`` low, which the reset must withdraw (Interface of bop_engine,
section Resets). Each time the tables are loaded again and a frame of 20 to 60
records must match the model. In the mutant run of this record draw 23 fails
at the first of them. The beat carries the literal of the frame sent before
the reset, with ``seq_last`` set, and the rest of the new segment never comes
out::

    BENCH FAIL at 38171000 ps, clk cycle 30536: sequence beat 0 of segment 25, taken at
        cycle 30536: expected 0100000000000042 last=0 (literals count 1), got
        0100000000000022 last=1 (literals count 1)

Draws 14, 19, 91 and 95 change no port:

* 14 and 19 leave a clock gate open in idle cycles. Behind the traceback's gate
  every flop then loads the value that it already holds. The segment buffer's
  read data turns undefined after a clock with ``ce_in`` low, but it is only
  used in the cycle after a read.
* 91 makes the core send its status snapshot again whenever the handshake is
  idle. The content is the same, so the shell's copies do not change.
* 95 lets an out-of-range table beat raise ``tbl_we``. That opens the parser's
  clock gate for one cycle and writes nothing, because no table entry matches
  the index.

Each of them shows only inside the engine. In the flat design that the mutant
check simulates, the instances of the kit's clock-gate and clamp cells are the
only internal names left, so we tried checkers bound into those cells on a
scratch build. They required that, while the bench waits in its quiet state,
no clock gate but the candidate watch gate ticks and the core's ``stat_req``
stays low at its clamp, and that a table load of out-of-range entries from a
quiet engine clocks nothing behind the ingress. With the mutant design of the
first run they passed all eleven runs with no mutant on and caught all four::

    14 test=workload: BENCH FAIL at 679000 ps, clk cycle 543: clock gate
       u_core.u_ingress.g_ram[3].u_ram.u_gate.u_icg ran while the engine holds no work
    19 test=workload: BENCH FAIL at 679000 ps, clk cycle 543: clock gate
       u_core.u_traceback.u_gate.u_icg ran while the engine holds no work
    91 test=workload: BENCH FAIL at 709000 ps, clk cycle 567: status snapshot sent
       while nothing in it has changed
    95 test=edges: BENCH FAIL at 14689000 ps, clk cycle 11751: clock gate
       u_core.u_parse.u_gate.u_icg ran for a table beat that writes nothing

The sign-off command's design check refuses such checkers, because its rule
is that the bench does not reach inside the design. On the scratch build it
failed with the following (the file named there was not kept)::

    fail bench/inside: 2 places where the bench reaches inside the design:
        tb/bop_idle_watch.sv:51 bind ICGx1_ASAP7_75t_R, tb/bop_idle_watch.sv:52 bind AND2x2_ASAP7_75t_R

A bench that fails that check cannot sign off, so the checkers are not part of
the bench, and draws 14, 19, 91 and 95 remain survivors.

Draw 15 inverts the second stage of the BIST-start synchronizer in
``u_ctrl``. Its only reader is the edge detector, and the detector's copy
``toggle_seen`` is loaded from the same inverted output in every cycle of a
core reset. After the first reset both sides of the comparison are inverted
together, so ``bist_request`` is unchanged. The mutant differs only before
any core reset, where the bench judges no output. We proved this in SBY with
abc pdr on a miter of ``bop_core_ctl`` and a copy carrying the mutant, with
every register starting at 0 and the reset asserted in the first cycle. All
four outputs (``stat_req``, ``stat_data``, ``lane_enable`` and
``bist_request``) stay equal in every cycle::

    SBY  3:07:29 [proof] summary: engine_0 (abc pdr) returned PASS

The same miter fails without the reset in the first cycle, and with the stage
inverted in the ``stat_ack`` synchronizer instead, so the proof can fail. No
test can catch this draw. That scratch miter was not kept. The miter that
``make formal`` now runs starts both copies from the same free state rather
than from 0 (Proof of mutant draw 15, section Miter).

======  =====================================================  =============  ==========  =================================================
draw    mutant                                                 caught before  caught now  by, or why not
======  =====================================================  =============  ==========  =================================================
14      segment buffer 3 clock-gate enable stuck at 1          no             no          internal only, and the bench may not reach inside
15      ``u_ctrl.u_toggle_sync.stage2`` inverted               no             no          equal at every output after a core reset (proof)
19      traceback clock-gate enable stuck at 1                 no             no          internal only, and the bench may not reach inside
23      reset value of ``u_traceback.fetch_valid`` inverted    no             yes         resets run, core reset after a one-record frame
91      ``pending_done`` inverted in ``events_pending``        no             no          internal only, and the bench may not reach inside
95      ``index_in_range`` stuck at 1 in ``tbl_we``            no             no          internal only, and the bench may not reach inside
======  =====================================================  =============  ==========  =================================================

The draw is unchanged, since it comes from the RTL. The run was ``signoff run
signoff/bop_engine.toml --only lock,design,bench,coverage,mutants``, and its
mutant check reports::

    PASS  mutants      2 of 2 items passed, 214 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent); see .../mutants.csv
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside); see .../mutants.csv
            note: survivor 14 (all): rtl/bop_sram_sp.sv:54: u_core.u_ingress.g_ram[3].u_ram.ram_ce stuck at 1 in 'ram_ce | gate_open', ...

=====================  ===============  =========================
group                  first run        mutant run of this record
=====================  ===============  =========================
all modules (bar 85%)  26 of 30, 86.7%  27 of 30, 90%
control (bar 70%)      18 of 20, 90%    18 of 20, 90%
=====================  ===============  =========================

In the same run lock, design, bench and coverage pass. The eleven bench runs
take 2.6 s of simulation in all, and coverage is 98.6% of lines (825 of 837)
and 97.5% of branches (345 of 354). The gate-level check, run afterwards on the
synthesized and final netlists as they stood, passes all 22 items
(``PASS  gatesim      22 of 22 items passed, 153 s``).

Not checked
-----------

* Draws 14 and 19 would raise the idle power. The idle power check (Checks on
  the final netlist, section Idle power) runs on the final netlist alone and
  not on mutants.
* The reasons for draws 14, 19, 91 and 95 come from reading the RTL and from
  the scratch runs above. No proof was run on them.
* The bound checkers were run on the RTL and on the first run's mutant design in
  a scratch build only. Of the sign-off command's checks, only the design check
  saw them.
* Coverage was not measured before this change, so no before figure is given.

Release 1.1
-----------

The mutant check of the patched design (runs/eco_bad_index.rst, section Mutants of the
patched design) catches 27 of 30 and 19 of 20 in control. Draw 21 there, the clear of
``pending_bad_index`` held off, is caught by ``+test=bad_index``. The fault of 1.0's draw
91 (``pending_done`` inverted in ``events_pending``) is draw 92 there, and ``+test=power``
catches it, because the power-down of 1.1 waits until no event is pending. Draws 14, 15
and 19 survive as in 1.0. Draw 95 again holds ``index_in_range`` at 1 in the table write
enable and survives for the reason above. The same range test held at 1 where
``bad_index`` reads it fails four bench runs.

A start decided twice
---------------------

With the update of ``bist_decided`` in ``bop_core`` replaced by an empty statement, the flag
never sets. ``bist_request`` falls one cycle after the decision, so a start is then seen and
decided a second time two cycles after the first. A refused start is accepted at the second
decision when the core's last held work ends between the two, and the test then runs although
``BIST_RESULT`` reads refused. An accepted start can't be held again, since ``cand_ready`` is
low, unless a power-down raises the drain in those two cycles. With the fault in copies of the
sources of commit ``4f96513``, the eleven runs of the locked bench (1.0 sources) and the eleven
earlier runs of the gate bench (1.7 sources) all pass, run by hand at seed 1, since none ends
the engine's work within those two cycles. The fault does reach a port in the gate bench's
``+test=bist``: after the start refused during traffic, ``cand_ready`` returns one cycle
later, because the second sight of the start holds it low for a cycle more. The interface
specification bounds when ``cand_ready`` falls for a decision but not when it returns, so no
run checks that cycle, and the digest comparison sees the same fault in 1.6 and 1.7.

The gate bench now has a twelfth run, ``+test=bist_decision``. The one sequence beat of a
one-record frame waits on ``seq_ready`` while ``BIST_CTRL`` is written, and ``seq_ready``
returns 0 to 39 ``clk`` cycles after ``reg_req`` rose. Both clocks keep their phase at every
``reg_clk`` edge at a period of 1.0 or 1.25 ns, so each delay moves the beat one cycle later
against the decision. Each start must end as a pass or a refusal. After a refusal ``STATUS``
must show the tables loaded and no test running, ``BIST_RESULT`` must still read refused 16
``reg_clk`` cycles later, and a frame of 20 to 60 records is then parsed against the model
with the same prices. The run fails unless it sees both outcomes, and fails if a start is
accepted at a delay after one was refused. ``make low-power-tests-fault``, a CI step, plants
the fault in a copy of the 1.7 sources and requires the run to fail there.

=============================  ====================================================================
run (simulator, seed 1)        result
=============================  ====================================================================
1.6 and 1.7 sources, 1.0 ns    pass with equal port digests, accepted at delays 0 to 4, refused from 5
1.7 sources, 1.25 ns           pass, accepted at delays 0 to 4, refused from 5
fault on 1.7, 1.0 ns           fails at delay 5: ``STATUS`` reads 0x9 (test running, tables not
                               loaded), 0x7 expected, and ``pwr_idle`` is low
fault on 1.7, 1.25 ns          fails at delay 5 in the same way
=============================  ====================================================================

The runs at 1.25 ns were made by hand. CI runs the bench at 1.0 ns only.

Not checked: a power-down that raises the drain between the two decisions of an accepted
start, which the fault would turn into a refusal of a test already running. The run uses the
bench package of 1.6 and 1.7 and was not run on the sources of 1.0 to 1.5, which take the same
``bop_core`` but an older package. The locked bench is unchanged, and the sign-off mutant check
was not run again, since no source changed.
