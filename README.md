# PAVANE-BOP backward optimal parser engine

`bop_engine` is the backward optimal parser of one engine of a storage offload
chip's Zstandard-class compressor. It takes one 128-bit match record per input
byte, prices up to five candidates per position against bit-cost tables, walks
each 512-position segment from its end to find the cheapest parse, and sends the
chosen literals and matches as 64-bit sequence beats. It is built in ASAP7 for
an 800 MHz core clock, with a 200 MHz register clock, 12 SRAM macros at the
chosen size (`LANES` = 5) and its core on an externally switched rail behind
always-on clamps.

![Routed layout of bop_engine](doc/images/bop_engine_layout.png)

The routed layout: segment buffers in the north-west, the five cost-window
macros and the literal price macro in two columns around the recurrence
channel, the trace stores on the east edge, and the always-on strip along the
south edge. The static drop maps of both rails are in
[doc/images](doc/images/ir_vdd_sw.png).

## Status

The design is signed off. Run 18, a `make signoff` from a clean checkout of
commit `fe983d5`, rebuilt the layout from the RTL and gave `SIGNOFF PASS`
(29 checks passed, 5 not applicable: frozen, antenna, rebuilt, levels,
faults), and all 8 of the project's own final-netlist checks passed. The
record of the run is [runs/signoff_full.rst](runs/signoff_full.rst).

The RTL is frozen from commit `fe983d5`. Figures below come from run 18, a
`make signoff` from a clean checkout of that commit, unless a row says
otherwise. Run numbers refer to [runs/README.rst](runs/README.rst).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | +127.6 ps slack, TNS 0 | sign-off slack check |
| hold at SS, TT and FF | 10 ps uncertainty | +5.2 ps slack (FF) | sign-off slack check |
| register clock and shift mode | 5 ns and 10 ns | met in both modes at SS, TT and FF | sign-off slack check |
| throughput | 540 cycles per segment | 516 (`segment_cycles`) | bench `+test=workload` |
| table load stall | derived in the plan | 818 cycles (`table_load_cycles`) | bench `+test=workload` |
| port registers from the mean clock arrival | 62.5 ps | 41.8 ps | sign-off clocks check |
| clock-pin slew at TT | 60 ps | 25.3 ps | sign-off clocks check |
| outline | 1.4:1, wider east-west | core 173.18 x 124.74 um (1.388), die 175.34 x 126.90 um | floorplan check |
| starting utilization | 52% | 52.5% at the floorplan, 55.1% routed | floorplan check, sign-off placement |
| always-on strip | at most 12% of the core | 10.3% | floorplan check |
| signal layers | M1 to M7 | M2 to M7, no router marker | sign-off routing check |
| SLVT share | at most 25% of instances | 1.7% | `scripts/check_vt.py` on the routed netlist |
| static IR drop at the workload's power | 2.4% per rail | 2.18% `VDD_SW`, 0.31% `VDD_AO` | sign-off drop check |
| idle standard-cell power | at most 15% of full load | 5.1% (0.379 of 7.448 mW) | `make check-power` |
| DRC | no error beyond a stock block's | 0 judged markers | sign-off DRC check |
| LVS | every pin on its net | passes | sign-off LVS check |
| coverage | 90% of lines and branches | 98.6% and 97.5% | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90.0% | sign-off mutants check |
| scan, reset, rail off, restore, clamps, BIST | the requirements' acceptance | all pass | `make check-final` |

Every figure that rests on the macros' typical-only timing views or on their
stated power is an estimate, as the sign-off command notes.

## Open items and known weaknesses

- The design is far smaller than the requirements' estimate of 48,000 placed
  instances: 19,515 synthesized and 22,491 placed cells at the largest allowed
  `LANES`. [runs/size.rst](runs/size.rst) gives the count per unit.
- Six mutants survive although both bars pass. Five change only power or
  internal traffic. The sixth, the reset value of the traceback's fetch flag,
  has no better test yet. See [runs/mutants.rst](runs/mutants.rst).
- No metal fill is inserted. The kit's deck that the sign-off command runs has
  its density rules off, and only filler cells fill the rows.
- The `VDD_SW` drop leaves 0.22% of margin, and it rests on the macros'
  estimated power.
- The final-netlist simulations have no delays, so glitches are not covered,
  and scan capture is not simulated.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command on the design
description, the testbench, coverage and mutants, synthesis, floorplan and
global placement, equivalence of the synthesized and placed netlists with the
RTL, the early sign-off on the placed layout, and the floorplan, scan and SLVT
checks. `make final` continues through the clock tree, routing and the GDS.
`make signoff` rebuilds everything, runs the whole sign-off command and then
the project's own final-netlist checks (`make check-final`). Results land under
`build/`, which is best made a link to a cache folder outside the checkout.

The flow needs the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
the sign-off command `signoff`, OpenROAD (for pictures), Verilator, Yosys and
Python 3 with pytest and NumPy. The synthesis, place-and-route, simulation and
equivalence tools, with their versions and the step each one runs, are listed
in [tools/README.rst](tools/README.rst).

## Hand-off views

`make final` writes the GDS, the routed DEF and netlist under `build/final/`.
`make views` then writes the abstract LEF, the SDC and, for each of SS, TT and
FF, a timing view (Liberty) and the extracted SPEF under `build/views/`, one
corner a session and without the ports' driving cells. The constraints are
`constraints/bop_engine.sdc` and the power intent `upf/bop_engine.upf`. The
integration notes in `doc/integration.rst` give the ports, clocks, resets,
power handshake and bump assignment. The timing views are not yet compared
with flat timing of the block in a chip-level run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the regfile model in `rtl/macros/` |
| `tb/` | self-checking testbench and behavioural models of kit cells for the project's own runs |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, directed case files and the final-netlist bench |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `upf/` | power intent for both domains |
| `doc/` | plan, interface specification, integration notes, review table, pictures |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool layer: make include, synthesis script, tool versions |
