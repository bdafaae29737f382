# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top routed](runs/btag_top_routed.png)

Both levels are signed off: **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), from one `make signoff` in a clean checkout (run r15, call 2, commit 1e25c89).
That call took up the stages of a first call at commit 4986105, which was stopped by hand after the engine's views to take the top ECO's new hold step; every stage from the top's clock tree on, and both sign-off runs, ran in call 2.
The top's ECO routes every net again after its repair and then lifts the few hold endpoints that the new wires leave short by threshold-voltage swaps, which change no wire (three cells in run r15); hold at sign-off reads +10.1, +11.5 and +6.0 ps at SS, TT and FF.
The project's own checks in the same call passed (flat timing at SS, TT and FF in both modes, the layout targets, the scan shift of every chain, the four-state reset run, the clock nets by layer and the engine's LEF), except one:
`make bus-routes` fails on one cluster-bus port net, `clu_in_data[17]`, 19.9 um against 12.4 um straight, 0.6 um over its limit of 1.15 times the straight distance plus 5 um, after the ECO's routing of every net; its slew is well inside the limit.
So `make signoff` ended with an error, and the closure is not complete; `signoff/pending` lists the engine views' difference from flat timing (`model_edges`), and the README's open items list both.

Since run r15, flat timing also counts the pins over their cells' slew and capacitance limits across both levels (commit 3dd8420).
On r15's layout it fails at SS: 18 buffers inside the two north engines, behind their `scan_in` pins, see up to 726.2 ps against 320 ps, brought by top wires of up to 258 um from the die's south edge.
Neither sign-off saw them, because `write_timing_model` gives the engine's view no slew limit on its pins, so the top's repair and its sign-off did not check those pins, and the engine's own sign-off drives its inputs with a buffer.
The engine's views now carry the limits of the cells behind each input (commit 0feb0d0), and a new `make signoff` call rebuilds the top with them; until it has run, r15's layout is not electrically clean inside the engines.

**RTL freeze is declared at commit fc25c87.**
Its last RTL changes make the assertions of both levels wait for eight reset edges, because gate-level runs from random starts stopped on them (run r12).
Run r13 built both levels from it; no RTL has changed since.

## Targets and results

Figures come from the runs in `runs/`.
Runs r01 to r06 were made on the RTL and scripts of commit de582bb, r07 on commit 39ad59d, and r08 to r10 on the RTL of commit 4811595 with the scripts of commit 78cd8d5 and the one-off database edits that run r09 describes.
Run r11 is an estimate on the placed top of r09 with the grid of commit 37d5c6d, and run r12 built the layouts of the RTL before the freeze.
Run r13 built both levels from the frozen RTL: the engine from commit 644ea31, the top from commit 638a6db; the top's sign-off ran at commit 205437b.
Run r14's sixth call built both levels at commit edc45e1 and signed off the engine.
Run r15 built and signed off both levels by `make signoff` at commit 1e25c89 (call 2), and every r15 figure below comes from that call; later commits change only documents and run records.
Paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | engine setup +9.1 ps, top +24.6 ps (both signed off); flat +9.1 ps | r15 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload`) | r04, r13 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 (an estimate; the locked ceilings are 50,000 an engine and 30,000 for the spine) | 196,483 placed (engines 40,648 each, spine 33,891), 153,332 logic cells; the planned size is corrected to these, see the specification's Cell count section | r13 |
| SLVT share | at most 32% of cells | 20.45% flat | r15 |
| engine starting utilization | 54% | 53.8% | r13 |
| plain channels between engines | at most 12 um | 10.8 um | r13 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6%, top 99.2% and 99.3% | r13 |
| insertion delay | at most 595 ps | 478.1 ps at SS (flat, with 5% derate) | r15 |
| skew across the hierarchy | at most 100 ps | 91.7 ps at SS, 74.2 ps at FF (flat) | r15 |
| spread of the four engine taps | within 20 ps | 16.2 ps at SS, 9.7 ps at FF (flat) | r15 |
| hold buffers | under 10% of cell area | 6.54% of the flat standard-cell area (24,546 buffers, Liberty areas) | r15 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.47%; top 1.35% VDD, 1.49% VSS | r15 |
| flat timing with parasitics | met | setup +9.1 ps at SS, hold +5.7 ps at SS and +5.4 ps at FF; hold across the engine edges at least +21.0 ps | r15 |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, frozen at commit fc25c87, the reference model and the testbench
  - mutants and coverage of both levels, in CI
  - both levels to GDS from the frozen RTL inside the locked outline, each signed off by `make signoff` in a clean checkout (run r15, call 2): SIGNOFF PASS cone_engine (28 checks) and SIGNOFF PASS btag_top (29 checks)
  - the top's hold on its final wires (the ECO's threshold-voltage step), and its electrical check on its own cells (worst slew 286.3 ps at SS against 320)
  - flat timing across both levels at SS, TT and FF in both modes, the layout targets, the scan shift of every chain, the four-state reset run, the H-tree and upper clock nets on M6 and M7 (96.9% and 89.5%), and the LEF checks of the engine and of the routed top (`make check-abstract`, `make check-abstract-top`)
  - hand-off views of both levels (`make handoff`) and release 1.0 (below)
- Open:
  - slew at the engines' inputs: on r15's layout 18 cells inside the north engines are over their 320 ps limit at SS (worst 726.2 ps at `u_engine_nw/hold3511/A`, behind `scan_in[13]`), found by flat timing's new slew count; the engine views now carry the cells' limits, and the rebuild of the top with them has not finished
  - `make bus-routes` fails on one cluster-bus port net, `clu_in_data[17]`, 19.9 um against 12.4 um straight (limit 19.3 um), routed on six layers with 23 vias by the ECO's routing of every net; the other 1,025 nets pass, and so `make signoff` ended with an error (run r15). Its guide gave the rise from pin to buffer only M6, a horizontal layer; the 82 port nets that rise more than they run now get M5 and M7 too (commit 0a7e88e), and on r15's routed database the ECO then routed it 13.1 um with 9 vias and all 1,026 nets passed, which the new call must confirm
  - the engine's Liberty views against flat timing (`model_edges`, in `signoff/pending`): they read hold at the engine edges up to 21 ps better at SS and 11 ps at FF, and setup at the scan pins up to 87 ps better, because `write_timing_model` leaves the derates out of the view (a trial on run r14's engine); sign-off times the top with these views, so flat timing is the reference at the engine edges, where it reads every edge met with at least 21.0 ps of hold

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
