# PAVANE-BOP backward optimal parser engine

`bop_engine` is the backward optimal parser of one engine of a storage offload
chip's Zstandard-class compressor. It takes one 128-bit match record per input
byte, prices up to five candidates per position against bit-cost tables, walks
each 512-position segment from its end to find the cheapest parse, and sends the
chosen literals and matches as 64-bit sequence beats.

It is built in ASAP7 with a 200 MHz register clock, 12 SRAM macros at the chosen
size (`LANES` = 5) and its core on an externally switched rail behind always-on
clamps. The core clock is 800 MHz in releases 1.0, 1.1 and 1.5 and 1 GHz in
1.2 to 1.4, 1.6 and 1.7. Release 1.6 is the 1 GHz grade on the compact outline
of 1.5, and release 1.7 is 1.6 with its workload power recovered by clock gates
on the cost-window ports, the code price tables and the output FIFO slots, on
the die, pins, bumps and grid of 1.6. Nothing is on the pending list. The
history of each release is in [doc/releases.rst](doc/releases.rst).

![Placed cells of release 1.7, coloured by unit](doc/images/bop_engine_low_power_units.png)

Release 1.7, 163.08 x 116.10 um. Records enter into the segment buffers (blue,
west). Lanes are orange, the cost windows green around the recurrence (red),
the trace stores purple and the traceback pink. The always-on strip is
outlined along the south edge.

## Targets and results

Limits are the specification's. Figures of 1.7 are those of run 55, and of 1.6
those of run 48, which the release run of 1.7 (run 56) reproduced.

| target | limit | release 1.7 (run 55) | release 1.6 (run 48) |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C), 5% OCV | 1.25 ns (1.0 ns for the 1 GHz grades) | +74.4 ps at 1.0 ns, TNS 0 | +122.8 ps at 1.0 ns, TNS 0 |
| hold at SS, TT and FF | no violation | +6.5 ps (FF) | +5.2 ps (FF) |
| register clock, scan shift | 5 ns, 10 ns | met at SS, TT and FF | met |
| uncertainty | 38 ps core, 150 ps register, 10 ps hold | in every slack above | the same |
| port budgets | 500 ps in, 560 ps out (400, 448 ps at 1 GHz), 2.5 ns register port | met in both modes | met |
| port registers from the mean clock arrival | 5% of the period (50 ps at 1 GHz) | each class within 27.7 ps in `func` | within 27.2 ps in `func` |
| SLVT share | at most 25% of instances | 2.07% (473 of 22,859) | 2.56% (591 of 23,064) |
| signal layers | M1 to M7 | M2 to M7, no router marker | the same |
| static drop at the workload's power | 2.4% per rail (3% at 1.25 times) | 1.52% `VDD_SW`, 0.19% `VDD_AO` | 1.74%, 0.15% |
| idle standard-cell power | at most 15% of full load | 6.5% (0.552 of 8.561 mW) | 4.8% (0.454 of 9.411 mW) |
| outline, always-on strip | 1.4:1 wider east-west, strip at most 12% | core 160.92 x 113.94 um (1.412), strip 11.1% | the same |
| starting utilization | 52% | **62.0% by design, not 52%**, 65% routed | **61.2%**, 65.2% routed |
| scan | full scan, each chain in one domain | 10 chains, every chain shifts | the same |
| throughput | 540 cycles per segment | 516 | 516 |
| cells | at most 40,000 | 20,200 synthesized, 22,847 placed | 19,908, 23,052 |
| acceptance on the final netlist | rail off, restore, clamps, BIST, reset | 9 of 9 checks pass | 9 of 9 |
| DRC and LVS | no error beyond a stock block's | LVS passes, no judged DRC marker in 81 of 204 windows (run 55 and two draws) | the same, 80 of 204 windows |

Macro paths, power and drop rest on typical-only macro views with a 10% derate
and on stated macro power, so they are estimates.

## Power of 1.7 against 1.6

The sign-off power check at the same workload and annotation (TT), broken down
by `make low-power-breakdown`. The plan's section on the power recovery has the
whole table.

| item | 1.6 (run 48) | 1.7 (run 55) |
|---|---|---|
| workload power | 56.35 mW | 51.13 mW (-9.3%, aim -5%) |
| standard-cell power | 9.41 mW | 8.56 mW (-9.0%, aim -8%) |
| macro clock pins; window `rclk` edges a cycle | 28.21 mW; 0.744 | 23.83 mW; 0.414 to 0.422 |
| clock tree, gates, register clock pins | 2.08, 0.03, 3.02 mW | 1.96, 0.04, 2.48 mW |
| register data, logic and other buffers | 1.25, 2.91 mW | 1.20, 2.86 mW |
| units: parse with the price tables, FIFO, clock root | 1.31, 0.41, 0.21 mW | 0.68, 0.18, 0.31 mW |
| hold buffers (candidates, other data, `rec_data`, macros, scan) | 796 (69, 67, 112, 10, 539) | 122 (40, 32, 1, 0, 50) |
| setup at SS; hold at FF, candidate input class | +122.8 ps; +5.2, +5.1 ps | +74.4 ps; +6.5, +6.2 ps |
| port registers by class (clamp, ready/valid, candidates, sequences, scan ends) | 17.3, 24.9, 4.1, 2.8, 27.2 ps | 12.2, 11.4, 13.9, 10.2, 27.7 ps |
| mean `clk` arrival at SS, TT, FF | 323.7, 231.2, 178.5 ps | 392.2, 279.7, 215.3 ps |
| clock-pin slew at TT; routed wire | 26.5 ps; 227,695 um | 26.3 ps; 225,973 um |
| drop `VDD_SW`, `VDD_AO`; idle share; SLVT | 1.74%, 0.15%; 4.8%; 2.56% | 1.52%, 0.19%; 6.5%; 2.07% |
| cells placed; spares | 23,052; 375 in 25 groups | 22,847; 390 in 26 groups |

## Releases

The RTL is frozen from commit `fe983d5`. Later releases change it only by the
patches in `eco/` and `grade/`, which make applies to copies of the sources.

| release | what it is | commit | layout run / release run | verdict |
|---|---|---|---|---|
| 1.0 | 800 MHz, die 175.34 x 126.90 um | `9511035` | 20 / 22 | SIGNOFF PASS |
| 1.1 | 1.0 with the `bad_index` ECO | `8d46254` | 25 / 26 | SIGNOFF PASS |
| 1.2 | 1 GHz grade of 1.1 on its die and pins | `65e49f2` | 31 / 32 | SIGNOFF PASS |
| 1.3 | 1.2 with 34 spare groups, tapeout base | `57b3646` | 35 / 36 | SIGNOFF PASS |
| 1.4 | metal-only `table_cut` fix on 1.3 | `9fe4ed9` | 38 / 39 | SIGNOFF PASS |
| 1.5 | 1.4 at 800 MHz on a compact outline (18,934 um²) | `49320c5` | 42 / 43 | SIGNOFF PASS |
| 1.6 | 1 GHz grade of the compact part | `f28299d` | 48 / 49 | SIGNOFF PASS |
| 1.7 | 1.6 with its workload power recovered | `414737a` | 55 / 56 | SIGNOFF PASS |

## Open items

- The release run of 1.7 (run 56) built the views of 1.5 to 1.7 only. Those of
  1.0 to 1.4, whose layouts rebuilt byte for byte, passed their checks in run
  49 and were not built again, to keep the run inside one session.
- Mutant draw 91 (`commit_now` held at 1 in the load of `u_ingress.tbl_price`)
  survives on 1.7. No test can catch it, and the sign-off command set it aside
  on 1.6 but could not model the FIFO slots of 1.7 (a memory written on eight
  clocks) to do so again.
- The clock tree of 1.7 is 68.5 ps longer than that of 1.6 at SS and 36.8 ps
  at FF, because the FIFO slot gates add a gate level that the tree balances
  every branch to. The chip tree must balance each engine's `clk` pin again
  from the 1.7 views, and the longer root adds 0.1 mW when both streams idle.
  On port paths the variation on that insertion takes most of what the
  candidates' earlier place gained: 40 of their 69 hold buffers remain and
  their input hold at FF is +6.2 ps. A tree with the slot branches early was
  not tried.
- The window write gates of 1.7 save nothing measurable, since the window is
  written in every cycle in which the parse gate is open. The read gates save
  4.38 mW.
- The reader branch of 1.7 stands 15.7 ps after the parse registers at FF,
  one buffer being the smallest step, so the reader's own inputs take 28 hold
  buffers and the segment-buffer gate enables keep +103.3 ps at SS.
- The sign-off RTL check read the width of `beat_count[0] - 1'b1` in the
  traceback's frame-flag index wider than synthesis did and failed nine
  registers of 1.7. The 1.7 patch casts the index to one bit, which changes
  no netlist. The sources of 1.0 to 1.6 keep the uncast index.
- Releases 1.5 and 1.6 start at 61.2% and 1.7 at 62.0%, not 52%, since the
  twelve macros alone take 8,544 um² of their 18,934 um². Their floorplan
  checks hold them to it.
- The port-register skew of sign-off, 33.0 ps on 1.6 and 45.8 ps on 1.7, comes
  from the shift mode, where every scan flop is a port register (1.7: the
  reader's `read_select[0]`). In `func` every class is within the 30 ps aim,
  the nearest the scan chain ends at 27.2 ps (1.6, FF) and 27.7 ps (1.7, SS).
- The always-on branch buffer of 1.6 was set from the routed layout (the tree
  stage estimated 4.5 ps early, sign-off 29 ps). A change of the tree or the
  strip needs it read again.
- The macros of 1.6 are aimed 25 ps ahead of the registers' mean, but both
  trace stores can hang only on the tree's first net and stand 75 to 80 ps
  ahead. Setup into trace store 0 keeps +145.3 ps at SS.
- About 550 of the 796 hold buffers of 1.6 pad scan shift and about 116 sit
  on `rec_data` to `slot_data`. Release 1.7 mends both (122 in all); 1.0 to
  1.6 are left as signed off.
- The `VSS` drop of 1.6 (1.34%, at window macro 2) is left as on 1.5.
- The congestion pictures of 1.6 read full over macros, because the router
  gives no blockage per gcell.
- The `rtl` check of 1.5, 1.6 and 1.7 is not a full proof: 7 of about 13,400
  compare points (`u_core.u_ctrl.stat_data[25]` and up, always 0) rest on
  20,000 random cycles, as 9 did on 1.0.
- 16 of the 29 switched spare groups of 1.3 and 13 of the 21 of 1.5 stand in
  macro channels, four of 1.5's at the pin face of the west window column.
- On 1.0 the drain does not wait for a status transfer to end, so the clamps
  can be set during one. A capture by the shell at the very `reg_clk` edge
  where the clamp lands can then be applied with a snapshot cut by the clamp,
  where the synchronizer of `core_on` resolves late. From 1.1 the drain waits
  for the transfer. This was found by reading the RTL; no run shows it.
- With one macro's chip enable tied low in a copy of the 1.0 netlist, BIST
  ended with code 0 and an empty fail mask, which the check fails but which
  does not name the macro.
- DRC with no judged marker has covered 80 of 204 windows on 1.6 and 82 on
  1.5 (91 of the rest lie over macros, 16 in the strip's row), 136 and 134 of
  234 on 1.3 and 1.2 in seven draws each, and 191 on 1.1 in 24 draws. The
  other 43 of 1.1 lie under macros or in filler rows, drawn about once in 60
  runs. Markers in 15 rules that stock blocks break (71,994 in run 26, most
  V7.M8.AUX.2) are not judged ([DRC coverage](runs/drc_coverage.rst)).
- No metal fill is inserted, and the deck's density rules are off.
- Four mutants of 1.1 survive. Three show only inside the engine, and draw 95
  changes nothing that a port can show. Draw 15 of 1.0 is proved equal by
  `make formal` ([mutants](runs/mutants.rst)).
- The 800 MHz releases were synthesized without the grade's exclusion of the
  clamp-enable net, aimed about 195 ps late, and are left as signed off.
- The 800 MHz scan multicycles also cover the ports of `reg_clk` chain 8
  (15 ns), wider than their reason but harmless.
- The chip team must bound `rst_n` and `reg_rst_n` itself
  ([views](runs/views.rst)). The views, UPF and power netlist were not tried
  at chip level, in a power-aware simulation or in a chip LVS.
- The final netlist of 1.4 is proved against the patched RTL only through that
  RTL's synthesis (`make tc-equiv`).
- The fix of 1.4 finds its cones under random patterns, so two replaced nets
  and two endpoints rest on the sign-off proofs.
- After 1.4 no strip group has a free `AND2x2`, and the read of `ERROR` bit 5
  spans three strip groups with about 200 um of wire. Unused spare flops are
  never clocked, so their `QN` is unknown in simulation.
- The base of 1.3 keeps +77.2 ps and +5.8 ps against +122.7 ps and +8.8 ps on
  1.2, from the course of repair ([spares](runs/spares_1ghz.rst)). A fix 25 um
  from its cone costs about 30 ps at SS.
- The final-netlist simulations have no delays and no scan capture.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

`make final`, `make views`, `make check-views` and `make check-final` build and
check release 1.0, and the prefixes `eco-`, `grade-`, `spares-`, `tc-`,
`compact-`, `compact-1ghz-` and `low-power-` do the same for 1.1 to 1.7.
`make signoff` rebuilds all eight layouts and then runs the sign-off command
and the project's own checks on two releases at a time. `make formal` runs
outside CI. With release 1.7 the benches of 1.1, 1.2 and 1.4 (`eco-bench`,
`grade-bench`, `tc-bench`) left CI, whose run had grown to 26 minutes, since
their sources have not changed since those releases and each sign-off run of
`make signoff` runs them. CI then ran 42 steps in 15 minutes 18 seconds on an
idle machine (commit `a584ca2`). With the check that the gate bench's BIST
decision run fails on a planted fault it runs 43 steps, in 13 minutes 38
seconds on commit `b547377`. Results land under `build/`, best a link
to a cache folder. The release runs used `THREADS=8`, and a build should
keep one thread count, since it is part of every stage's stamp.

The flow needs the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
the sign-off command `signoff`, OpenROAD (for pictures), Verilator, Yosys
with SBY (for `make formal`), `patch`, and Python 3 with pytest and NumPy.
The synthesis, place-and-route, simulation and equivalence tools, with their
versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst), the specification
- [doc/interface.rst](doc/interface.rst), ports and registers
- [doc/integration.rst](doc/integration.rst), integration notes
- [doc/design_review.rst](doc/design_review.rst), review table
- [doc/releases.rst](doc/releases.rst), release history and targets
- [runs/README.rst](runs/README.rst), run table and records
