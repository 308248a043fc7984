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
23      reset value of ``u_traceback.fetch_valid`` inverted          not found; no run showed an effect, and a better test is open
91      ``pending_done`` inverted in ``events_pending``              the status snapshot is sent more often, with the same content
95      ``index_in_range`` stuck at 1 in the table write enable      an out-of-range index matches no table entry, so nothing changes
======  ===========================================================  =====================================================

Survivors 14, 15, 19, 91 and 95 change power or internal traffic only, so no
functional test at the ports can see them. Survivor 23 has no such reason yet
and stays open for a better test. The two groups pass their bars with 26 of 30 (86.7%)
and 18 of 20 (90%). 92 draws in control logic were set aside by the command's
rule (idle RAM pins, unused reads, word order or scan mode) and drawn again.

Not checked
-----------

* Survivors 14 and 19 would show in the idle power figure, which is not
  measured yet.
* The reasons in the table come from reading the RTL; no proof was run on them.
