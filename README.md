# PAVANE-BOP backward optimal parser engine

`bop_engine` is the backward optimal parser of one engine of a storage offload
chip's Zstandard-class compressor. It takes one 128-bit match record per input
byte, prices up to five candidates per position against bit-cost tables, walks
each 512-position segment from its end to find the cheapest parse, and sends the
chosen literals and matches as 64-bit sequence beats. It is built in ASAP7 for
an 800 MHz core clock, with a 200 MHz register clock, 12 SRAM macros at the
chosen size (`LANES` = 5) and its core on an externally switched rail behind
always-on clamps.

![Placed cells of bop_engine, coloured by unit](doc/images/bop_engine_units.png)

Records enter on the west edge and are written into the segment buffers
(blue, north-west). The pricing lanes (orange) and their price tables (yellow)
fill the band below them. The cost-window macros (green) stand in two columns
around the recurrence (red), with the literal price macro (yellow) on top of
the east column. The trace stores (purple) hold the east edge, and the
traceback (pink) sits above the east end of the always-on strip (dark grey,
south edge, outlined), next to the sequence pins. Control and BIST are light
blue, and clock, hold and port buffers grey. The layout as drawn is
[doc/images/bop_engine_layout.png](doc/images/bop_engine_layout.png), and the
static drop maps of both rails are
[doc/images/ir_vdd_sw.png](doc/images/ir_vdd_sw.png) and
[doc/images/ir_vdd_ao.png](doc/images/ir_vdd_ao.png).

## Status

Release 1.0 is commit `9511035`, and it is signed off. Its release run
(run 22) was a `make signoff` from a clean checkout of that commit with an
empty build folder, which gave `SIGNOFF PASS` (29 checks passed, 5 not
applicable: frozen, antenna, rebuilt, levels, faults) and passed all 9 of the
project's own final-netlist checks, then `make views` and `make check-views`,
which passed, then `signoff run signoff/bop_engine.toml --release`, which gave
`SIGNOFF PASS` again. Nothing is on the pending list. The record is
[runs/release.rst](runs/release.rst).

The RTL is frozen from commit `fe983d5`. Run numbers refer to
[runs/README.rst](runs/README.rst), and every figure below comes from run 22
on commit `9511035`.

| target | limit | measured | run, commit | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | +83.8 ps slack, TNS 0 | 22, `9511035` | sign-off slack check |
| hold at SS, TT and FF | 10 ps uncertainty | +8.6 ps slack (FF) | 22, `9511035` | sign-off slack check |
| register clock and shift mode | 5 ns and 10 ns | met in both modes at SS, TT and FF | 22, `9511035` | sign-off slack check |
| port budgets | 500 ps in, 560 ps out, 2.5 ns register port | met in both modes | 22, `9511035` | sign-off slack check |
| throughput | 540 cycles per segment | 516 (`segment_cycles`) | 22, `9511035` | bench `+test=workload` |
| table load stall | derived in the plan | 818 cycles (`table_load_cycles`) | 22, `9511035` | bench `+test=workload` |
| port registers from the mean clock arrival | 62.5 ps | 34.7 ps | 22, `9511035` | sign-off clocks check |
| clock-pin slew at TT | 60 ps | 25.3 ps | 22, `9511035` | sign-off clocks check |
| cells | at most 40,000 | 19,515 synthesized, 22,501 placed | 22, `9511035` | sign-off size and placement checks |
| outline | 1.4:1, wider east-west | core 173.18 x 124.74 um (1.388), die 175.34 x 126.90 um | 22, `9511035` | floorplan check |
| die area | at most 22,500 um² | 22,250 um² | 22, `9511035` | sign-off goals check |
| starting utilization | 52% | 52.5% at the floorplan, 55.1% routed | 22, `9511035` | floorplan check, sign-off placement |
| always-on strip | at most 12% of the core | 10.2% of the core rows (10.3% with the fence's extra row) | 22, `9511035` | floorplan check |
| pin sides, scan chains, routing layers | the plan's floorplan | all pass | 22, `9511035` | floorplan check (`make check`) |
| signal layers | M1 to M7 | M2 to M7, no router marker | 22, `9511035` | sign-off routing check |
| SLVT share | at most 25% of instances | 1.94% (436 of 22,513, without fill and taps) | 22, `9511035` | `make check-vt` |
| static drop at the workload's power | 2.4% per rail | 1.20% `VDD_SW`, 0.28% `VDD_AO` | 22, `9511035` | sign-off drop check |
| idle standard-cell power | at most 15% of full load | 5.1% (0.383 of 7.457 mW) | 22, `9511035` | `make check-power` |
| DRC | no error beyond a stock block's | 0 judged markers, 47 of 234 windows checked | 22, `9511035` | sign-off DRC check |
| LVS | every pin on its net | passes | 22, `9511035` | sign-off LVS check |
| coverage | 90% of lines and branches | 98.6% and 97.5% | 22, `9511035` | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | 90.0% and 90.0% | 22, `9511035` | sign-off mutants check |
| scan, reset, rail off, restore, clamps, BIST | the requirements' acceptance | all pass | 22, `9511035` | `make check-final` |
| hand-off views | Liberty and abstract match the layout | 1,818 port lines of both modes within 5 ps (largest 3.2 ps), pins, outline and obstructions match | 22, `9511035` | `make check-views` |

Every figure that rests on the macros' typical-only timing views or on their
stated power is an estimate, as the sign-off command notes: every path that
touches a macro, the workload and idle power, and both drop figures.

## Open items and known weaknesses

- The DRC deck ran on 47 of the die's 234 windows of 10 um, as the sign-off
  command draws them. Two more draws on the release layout also passed, which
  brings the coverage to about 83 windows, a little over a third of the die.
  Its markers in 15 rules that stock blocks break too (71,969 in the release
  run, most of them V7.M8.AUX.2, whose count rises with the number of M7 to M8 via
  cuts) are not judged.
- No metal fill is inserted. The deck that the sign-off command runs has its
  density rules off, and only filler cells fill the rows.
- The macros' timing views are typical-only, with a 10% derate, and their
  power is what their Liberty and the requirements state. Every macro path,
  the power figures and the drop rest on these estimates.
- The design is far smaller than the requirements' first estimate of 48,000
  placed instances: 19,515 synthesized and 22,501 placed cells at the largest
  allowed `LANES`. The locked limits were corrected to a bound of 40,000 cells.
  [runs/size.rst](runs/size.rst) gives the count per unit.
- Five mutants survive, although both bars pass (27 of 30, 18 of 20). Four
  show only inside the engine, where the design check does not let the bench
  reach, and one is equal at every output after a core reset. See
  [runs/mutants.rst](runs/mutants.rst).
- The reset ports' latency-free bounds can't be carried by a timing view, so
  the chip team must bound `rst_n` and `reg_rst_n` itself
  ([runs/views.rst](runs/views.rst)). The views were checked against flat
  timing of the block alone, not in a chip-level run.
- The final-netlist simulations have no delays, so glitches are not covered,
  and scan capture is not simulated.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command on the design
description, the testbench, coverage and mutants, synthesis, floorplan and
global placement, equivalence of the synthesized and placed netlists with the
RTL, the early sign-off on the placed layout, and the floorplan, scan and SLVT
checks. `make final` continues through the clock tree, routing, the hold ECO
and the GDS. `make signoff` rebuilds everything, runs the whole sign-off
command and then the project's own final-netlist checks (`make check-final`).
`make views` writes the hand-off views and `make check-views` checks them.
Results land under `build/`, which is best made a link to a cache folder
outside the checkout. The release run used `THREADS=8` for the layout stages.

The flow needs the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
the sign-off command `signoff`, OpenROAD (for pictures), Verilator, Yosys and
Python 3 with pytest and NumPy. The synthesis, place-and-route, simulation and
equivalence tools, with their versions and the step each one runs, are listed
in [tools/README.rst](tools/README.rst).

## Hand-off views

`make views` writes into `build/views/` the GDS, the final netlist, the routed
DEF, the UPF, the abstract LEF, a Liberty timing view and the SPEF for each of
SS, TT and FF in each mode (one corner a session, without the ports' driving
cells), the SDC
of the `func` and `shift` modes, and the static drop maps of both rails with
each pin's voltage. None of them is committed. The integration notes in
[doc/integration.rst](doc/integration.rst) give the chip team the views, the
power intent and bump assignment, the clocks and resets, the power handshake,
the port budgets and pins, the scan chains and the caveats.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the regfile model in `rtl/macros/` |
| `tb/` | self-checking testbench and behavioural models of kit cells for the project's own runs |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, directed case files and the final-netlist bench |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, hold ECO, views and GDS scripts |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `upf/` | power intent for both domains |
| `doc/` | plan, interface specification, integration notes, review table, pictures |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool layer: make include, synthesis script, tool versions |
