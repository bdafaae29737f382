# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top routed](runs/btag_top_routed.png)

The sign-off command passes both levels: **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), from `make signoff` in a clean checkout (run r16, call 6, commit dd4ae8c).
That clone and its build folder were made empty for run r15; each later call took up the stages whose inputs had not changed, and call 6 rebuilt the engine's views and sign-off and every top stage from synthesis.
Since r15 the engine's Liberty views carry the slew limit of the cells behind each input, which `write_timing_model` leaves out: on r15's layout a new flat-timing count found 18 cells inside the two north engines over their 320 ps limit at SS (up to 726.2 ps, behind `scan_in` pins that top wires of up to 258 um reached), and in r16 none is over.
The cluster-bus port nets that rise more than they run get vertical layers in their guides, and all 1,026 now pass `make bus-routes`; the balance stage times the H-tree taps on the straight wires that the route stage's guides build (tap spread 4.7 ps at SS).
Two checks of flat timing fail in that call, so `make signoff` ended with an error and the closure is not complete:
skew across the hierarchy is 103.7 ps at SS against 100 (the latest registers hang on a clock leaf whose dummy load the balance stage left 53 um away, fixed since in commit 7a1e83b but not yet run), and hold at FF is -6.6 ps on one cluster-bus input, `clu_in_data[509]` to `u_station0/out_data[509]`, which sign-off's top session reads at +1.0 ps.
`signoff/pending` lists the engine views' difference from flat timing (`model_edges`), and the open items below list all three.

**RTL freeze is declared at commit fc25c87.**
Its last RTL changes make the assertions of both levels wait for eight reset edges, because gate-level runs from random starts stopped on them (run r12).
Run r13 built both levels from it; no RTL has changed since.

## Targets and results

Figures come from the runs in `runs/`.
Runs r01 to r06 were made on the RTL and scripts of commit de582bb, r07 on commit 39ad59d, and r08 to r10 on the RTL of commit 4811595 with the scripts of commit 78cd8d5 and the one-off database edits that run r09 describes.
Run r11 is an estimate on the placed top of r09 with the grid of commit 37d5c6d, and run r12 built the layouts of the RTL before the freeze.
Run r13 built both levels from the frozen RTL: the engine from commit 644ea31, the top from commit 638a6db; the top's sign-off ran at commit 205437b.
Run r14's sixth call built both levels at commit edc45e1 and signed off the engine.
Run r15 built and signed off both levels by `make signoff` at commit 1e25c89 (call 2).
Run r16 went on in r15's clone: its call 6 at commit dd4ae8c rebuilt the engine's views and the whole top and signed off both levels, and every r16 figure below comes from that call; the commits after dd4ae8c change the balance stage, the ECO and documents, and have not been run through `make signoff`.
Paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | engine setup +9.1 ps, top +24.1 ps (both signed off); flat +9.1 ps | r16 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload`) | r04, r13 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 (an estimate; the locked ceilings are 50,000 an engine and 30,000 for the spine) | 196,483 placed (engines 40,648 each, spine 33,891), 153,332 logic cells; the planned size is corrected to these, see the specification's Cell count section | r13 |
| SLVT share | at most 32% of cells | 20.35% flat | r16 |
| engine starting utilization | 54% | 53.8% | r13 |
| plain channels between engines | at most 12 um | 10.8 um | r13 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6%, top 99.2% and 99.3% | r13 |
| insertion delay | at most 595 ps | 491.1 ps at SS (flat, with 5% derate) | r16 |
| skew across the hierarchy | at most 100 ps | **103.7 ps at SS (missed)**, 69.0 ps at FF (flat; the SRAMs' clock pins included) | r16 |
| spread of the four engine taps | within 20 ps | 4.7 ps at SS, 4.6 ps at FF (flat) | r16 |
| hold buffers | under 10% of cell area | 6.80% of the flat standard-cell area (25,562 buffers, Liberty areas) | r16 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.47% (r15); top 1.35% VDD, 1.50% VSS | r16 |
| flat timing with parasitics | met | setup +9.1 ps at SS, hold +8.6 ps at SS and **-6.6 ps at FF (missed, one cluster-bus input)**; no pin over its slew or capacitance limit, the engines' cells included | r16 |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, frozen at commit fc25c87, the reference model and the testbench
  - mutants and coverage of both levels, in CI
  - both levels to GDS from the frozen RTL inside the locked outline, each passed by the sign-off command in `make signoff` from a clean checkout (run r16, call 6): SIGNOFF PASS cone_engine (28 checks) and SIGNOFF PASS btag_top (29 checks)
  - the slew at the engines' inputs: the engine views carry the limits of the cells behind each input, and flat timing counts every pin over its cell's slew or capacitance limit across both levels (none in r16; 18 on r15's layout)
  - the cluster-bus port nets, all 1,026 within their detour limit (`make bus-routes`), the corner nets with vertical layers in their guides
  - the top's hold on its final wires (the ECO's threshold-voltage step) and its electrical check (worst slew 288.8 ps at SS against 320)
  - the layout targets, the scan shift of every chain, the four-state reset run, the H-tree and upper clock nets on M6 and M7 (96.7% and 90.5%), the engine tap spread (4.7 ps), and the LEF checks of the engine and of the routed top (`make check-abstract`, `make check-abstract-top`, the latter on r15's top)
  - hand-off views of both levels (`make handoff`) and release 1.0 (below)
- Open:
  - skew across the hierarchy, 103.7 ps at SS against 100 (run r16): the latest registers hang on a clock leaf whose dummy load the balance stage left 53 um from them (fixed in commit 7a1e83b), and on a leaf with one flop 36 um from its driver; the ECO's hold step now also gives the drivers of late leaves a faster threshold voltage, and on a copy of r16's routed database the ECO then read the flat skew at 94.4 ps (trial by hand, `runs/r16_signoff.rst`); neither fix has run in `make signoff`
  - flat hold at FF, -6.6 ps on `clu_in_data[509]` into `u_station0/out_data[509]`, which the top's sign-off reads at +1.0 ps: flat timing counts the input budgets from an engine register 7.6 ps earlier than the top alone does; the ECO now repairs the 514 registers behind the cluster-bus inputs with 15 ps more hold uncertainty, and in the same trial flat hold read +5.4 ps at FF; not yet run in `make signoff`
  - the engine's Liberty views against flat timing (`model_edges`, in `signoff/pending`): up to 52.6 ps of setup better than flat at SS in r16. The view writer now gives each input's setup and hold a table over its slew with the SDC's derates, and on r16's layout the largest difference fell to 20.9 ps at SS, 15.1 at TT and 11.1 at FF, all now on the engine outputs' hold, whose clock-to-output arcs `write_timing_model` takes from the late path alone; sign-off reads one view a corner, so flat timing is the reference at the engine edges (`doc/integration.rst`). The tabled views have not run in `make signoff`

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that records run r15.
Its flow is that of commit 1e25c89, which built both signed-off databases; the commits after it change only documents and run records.
Nothing built is committed: `make signoff` rebuilds both levels, their sign-off runs and the project's checks from the repository (about five hours on 15 cores), and `make handoff` writes the hand-off views into `build/handoff/` (`doc/integration.rst` lists each view, its make target and its check).
The release carries the two open items above: one port net 0.6 um over the project's own detour limit, and the engine views' optimism against flat timing.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog and KLayout, and the **`signoff`** command, which is the project's sign-off.

The test command is `make ci`, which CI runs through `.ci/run`.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the engine flow through placement with its fatal checks, `signoff run --early` on the placed engine and on the top floorplan, the floorplan and scan check (`scripts/check_floorplan.tcl`), which must also reject a floorplan with a turned bank, the bump pattern check, which must also reject a floorplan without engines, and the four-state reset simulation of the top (`scripts/four_state.sh`), which must also reject a run without the core reset.
`make scan-shift` shifts a pattern through every scan chain of both placed levels (`scripts/scan_shift.sh`, about 4 minutes) and is run outside CI, because CI does not place the top. `doc/checks.rst` gives the simulations, flat timing and layout targets and their results.

| command | what it does |
|---|---|
| `make engine-place` | `cone_engine` synthesis, floorplan, grid, scan and placement into `build/cone_engine/` |
| `make engine-abstract` | the placed engine's LEF and SS, TT and FF Liberty views, which the top reads up to placement |
| `make engine-final` | the engine's clock tree, routing, ECO, fill, GDS and routed views |
| `make top-place` | `btag_top` synthesis, floorplan, grid, scan and placement into `build/btag_top/` |
| `make top-eco` | the top's ECO on the extracted routed database: tap balance, early port registers and slow clock leaves, slew, setup and hold repair, and routing again |
| `make top-final` | the top's H-tree and register trees, routing, ECO, fill, GDS with the engine merged, and its views |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of both levels into `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off run of the engine (beside the top's layout) and then of the top, flat timing and the layout targets |
| `make signoff-cone_engine`, `make signoff-btag_top` | one level's whole sign-off run, with its figures recorded in `runs/signoff.csv` |
| `make flat-timing`, `make targets` | flat timing across both levels in `sta`, and the layout targets, each with a `-fault` target for its bad inputs |
| `make check-abstract`, `make check-abstract-top` | the engine's and the top's LEF against their GDS and final database, each with a `-fault` target |
| `make bus-routes`, `make clock-layers` | the cluster-bus port nets against their straight distance, and the H-tree and upper clock nets by layer, on the routed top |
| `make function-cone_engine`, `make function-btag_top` | sign-off lock, design, bench, coverage and mutants of one level |

Each stage saves its database and is redone only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels for the func and shift modes |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface note, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
