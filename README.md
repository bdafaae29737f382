# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top routed](runs/btag_top_routed.png)

The design is **not signed off**.
Run r14 rebuilt both levels from the frozen RTL by `make signoff` in a clean checkout, with the top's clock edits moved ahead of global route, the cluster-bus port nets and the H-tree held straight by routing guides, and a timing check that ends the top's ECO.
In its sixth call (commit edc45e1) the engine's sign-off passed, **SIGNOFF PASS cone_engine, 28 checks**, with its die inside the locked outline.
The top's ECO stage then stopped on its own check: routing every net again had moved an untouched scan hop's hold from 21.4 ps to 4.2 ps at TT, against the repair's 15.0 ps.
Keeping the wires of unchanged nets (seventh call) crashed the router, because the ECO extracts in the same session, and the flow was set back to that of the sixth call.
Sign-off's slack and electrical checks, run by hand on the stopped ECO database, read the electrical check met (worst slew 286.3 ps at SS, against 625.6 ps in run r13) and one hold endpoint at -1.3 ps at SS, the same scan hop; the top's last complete sign-off remains that of run r13.
The table below gives the figures, and `signoff/pending` lists each open item.

**RTL freeze is declared at commit fc25c87.**
Its last RTL changes make the assertions of both levels wait for eight reset edges, because gate-level runs from random starts stopped on them (run r12).
Run r13 built both levels from it; no RTL has changed since.

## Targets and results

Figures come from the runs in `runs/`.
Runs r01 to r06 were made on the RTL and scripts of commit de582bb, r07 on commit 39ad59d, and r08 to r10 on the RTL of commit 4811595 with the scripts of commit 78cd8d5 and the one-off database edits that run r09 describes.
Run r11 is an estimate on the placed top of r09 with the grid of commit 37d5c6d, and run r12 built the layouts of the RTL before the freeze.
Run r13 built both levels from the frozen RTL: the engine from commit 644ea31, the top from commit 638a6db; the top's sign-off ran at commit 205437b.
Run r14's sixth call built both levels at commit edc45e1 and signed off the engine, whose stages no later commit changes; the flow of the present commit is that of edc45e1.
Figures marked "by hand" come from runs on a copy of that call's top ECO database, which the ECO's own check stopped: flat timing with `scripts/flat_timing.sh` of commit 351421f, and sign-off's slack and electrical checks.
Paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | engine setup +9.1 ps (signed off); top +24.6 ps, flat +9.1 ps (by hand) | r14 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload`) | r04, r13 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 (an estimate; the locked ceilings are 50,000 an engine and 30,000 for the spine) | 196,483 placed (engines 40,648 each, spine 33,891), 153,332 logic cells; the planned size is corrected to these, see the specification's Cell count section | r13 |
| SLVT share | at most 32% of cells | 20.6% flat | r13 |
| engine starting utilization | 54% | 53.8% | r13 |
| plain channels between engines | at most 12 um | 10.8 um | r13 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6%, top 99.2% and 99.3% | r13 |
| insertion delay | at most 595 ps | 478.1 ps at SS (flat, with 5% derate, by hand) | r14 |
| skew across the hierarchy | at most 100 ps | 91.7 ps at SS, 74.2 ps at FF (flat, by hand) | r14 |
| spread of the four engine taps | within 20 ps | 16.2 ps at SS, 9.7 ps at FF (flat, by hand) | r14 |
| hold buffers | under 10% of cell area | 6.5% of the flat standard-cell area (24,546 buffers, Liberty areas, by hand) | r14 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.47%; top 1.38% VDD, 1.49% VSS | r13 |
| flat timing with parasitics | met | setup +9.1 ps at SS; hold -1.3 ps at SS (one scan hop in the top) and +1.9 ps at FF; hold across the engine edges at least +21.0 ps (by hand) | r14, open |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, frozen at commit fc25c87, the reference model and the testbench
  - mutants and coverage of both levels, in CI
  - the engine to GDS with its grid, clock tree, routing and ECO stages, signed off from the frozen RTL inside the locked outline (r14, sixth call)
  - the top's scripted H-tree, routing, ECO and GDS with the engines merged, and its DRC, LVS, equivalence, gate-level simulation, clocks and IR drop (r13)
  - the top's electrical check: no pin over the slew limit at any corner on run r14's ECO database, by sign-off's own check run by hand
  - the cluster-bus port nets and the H-tree on straight guides: in run r14 every one of the 1,026 port nets runs within 1.15 times its straight distance plus 5 um, and the H-tree's trunk, centre and legs lie 97.6% to 99.7% on M6 and M7
  - the scan shift through all 147 chain copies of both placed levels, and the four-state reset simulation of the top
  - hand-off views of both levels (`make handoff`), the bump pattern of the IR run, flat timing and the layout targets (`make flat-timing targets`), and the check of the engine's LEF against its GDS and database (`make check-abstract`)
- Open, each listed in `signoff/pending` with its figure:
  - the top's hold on one scan hop, -1.3 ps at SS on the stopped ECO database of run r14, with flat hold on the same hop; the ECO routes every net again, which moves untouched nets by up to 17 ps of hold; keeping the other nets' wires failed while the ECO extracted in its own session, and a trial without that extraction kept them until a pin without access point (run r14, Next steps)
  - a clean `make signoff` with both levels at SIGNOFF PASS, which run r14 did not reach
  - the engine's Liberty views against flat timing (`model_edges`): they read hold at the engine edges up to 21 ps better at SS and 11 ps at FF, and setup at the scan pins up to 84 ps better
  - the check of the top's LEF (`make check-abstract-top`), written and not yet run on a routed top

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
