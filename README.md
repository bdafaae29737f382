# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top routed](runs/btag_top_routed.png)

**Both levels are signed off by one `make signoff` call.** Run r20 is one call in a fresh clone with an empty build folder at commit dc1f9f4 (`runs/r20_signoff.rst`). It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks; setup +1.9 ps, hold +8.4 ps, 158.5 mW), and every project check after them passed: flat timing (setup +1.9 ps at SS, hold +11.1 / +10.8 / +2.9 ps at SS / TT / FF, skew 93.6 ps at SS), the layout targets, the scan shift of every chain, the four-state reset run, the cluster-bus routes, the clock layers and the engine's LEF check. The flat hold misses of run r19 (-0.5 ps at SS, -0.4 ps at FF) are fixed by the ECO's hold step, which lifts the hold paths from the clk input ports to 23 ps (commit 0d44bf0).
`signoff/pending` lists the engine views' difference from flat timing (`model_edges`); the open items below list the rest, each passing or listed.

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
Run r16 went on in r15's clone: its call 6 at commit dd4ae8c rebuilt the engine's views and the whole top and signed off both levels.
Run r17 is `make signoff` from a fresh clone with an empty build folder: call 1 at commit bd29d7c built everything, calls 2 and 3 reran the top's ECO and the stages after it, and every r17 figure below comes from call 3, at commit 90ff0b3. The commits after it change the ECO's router check (2d2cbc4), the engine views' input checks (b18427e, measured on r17's layout with flat timing, not run in `make signoff`) and documents.
Run r18 is `make signoff` from another fresh clone: call 1 at commit 7855717 built everything, call 2 at commit 5467aa5 reran the top from its balance stage.
Run r19 is one `make signoff` call from a fresh clone at commit 842dfe7.
Run r20 is one `make signoff` call from a fresh clone at commit dc1f9f4, whose flow is that of commit 0d44bf0; the commits after dc1f9f4 change only documents. The table holds r20's figures where r20 measured them.
Paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | engine setup +9.1 ps, top +1.9 ps (both signed off); flat +1.9 ps | r20 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload`) | r04, r13 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 (an estimate; the locked ceilings are 50,000 an engine and 30,000 for the spine) | 196,483 placed (engines 40,648 each, spine 33,891), 153,332 logic cells; the planned size is corrected to these, see the specification's Cell count section | r13 |
| SLVT share | at most 32% of cells | 20.25% flat | r20 |
| engine starting utilization | 54% | 53.8% | r13 |
| plain channels between engines | at most 12 um | 10.8 um | r13 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6%, top 99.2% and 99.3% | r13 |
| insertion delay | at most 595 ps | 486.4 ps at SS (flat, with 5% derate) | r20 |
| skew across the hierarchy | at most 100 ps | 93.6 ps at SS, 67.3 ps at TT, 64.0 ps at FF (flat; the SRAMs' clock pins included) | r20 |
| spread of the four engine taps | within 20 ps | 6.9 ps at SS, 5.7 ps at FF (flat) | r20 |
| hold buffers | under 10% of cell area | 7.12% of the flat standard-cell area (26,845 buffers, Liberty areas) | r20 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.47% (r15); top 1.39% VDD, 1.50% VSS | r17 |
| flat timing with parasitics | met | setup +1.9 ps at SS; hold +11.1 ps at SS, +10.8 ps at TT, +2.9 ps at FF (-0.5 / -0.4 ps at SS / FF in r19); no pin over its slew or capacitance limit, the engines' cells included | r20 |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, frozen at commit fc25c87, the reference model and the testbench
  - mutants and coverage of both levels, in CI
  - both levels to GDS from the frozen RTL inside the locked outline, passed by the sign-off command in one `make signoff` call from a fresh clone (run r20, as in r19): SIGNOFF PASS cone_engine (28 checks) and SIGNOFF PASS btag_top (29 checks, drc, LVS, IR drop, gate-level simulation and mutants included), with every project check of that call passing
  - flat hold: +11.1 / +10.8 / +2.9 ps at SS / TT / FF in r20 (-0.5 ps at SS and -0.4 ps at FF in r19). The ECO's hold step lifts the hold paths from the clk input ports to 23 ps, since flat timing picks the input budgets' reference register among the engines' registers, which arrive up to 17.6 ps earlier than the top's own
  - flat skew across the hierarchy: 93.6 ps at SS in r19 and r20 (121.2 ps in r18 call 2). The SRAM clock buffer of `u_event_store/g_buffer[1]` now stands at its pin, and the upper register-tree nets have guides on M6 and M7. The ECO's skew step now goes on to parent buffers
  - the cluster-bus port nets, all 1,026 within their detour limit in r19 and r20 (`make bus-routes`; five were over it in r18)
  - the layout targets, the scan shift of every chain, the four-state reset run, the H-tree and upper clock nets on M6 and M7, and the LEF checks of the engine and of the routed top (`make check-abstract`, `make check-abstract-top`, the latter on r15's top); r20's figures are in its record
  - hand-off views of both levels (`make handoff`) and release 1.0 (below)
- Open:
  - the top's setup in sign-off is +1.9 ps at SS in r19 and r20 (+23.7 ps in r18 call 2). It passes with little margin; the worst path in flat timing is `u_dispatch/head` into `u_score_collect/slot_q[410]`
  - the ECO's hold repair reached its buffer limit of 15% in r19 and r20 (RSZ-0060); it kept its buffers and the stage's checks passed
  - flat hold at FF is +2.9 ps in r20, on cluster-bus input paths that the ECO's hold step could not lift to 23 ps in the top alone (20 paths from `clu_in_data` into `u_station0` stay between 9.5 and 20.7 ps there, with no slower flavour left on them)
  - the flow's own timing with `scan_en` free: +1.9 ps at SS in r19 and r20 (-12.2 ps in r18 call 2); neither sign-off mode has such a path (`scan_en` is held in both, and shift runs at 10 ns)
  - the engine's Liberty views against flat timing (`model_edges`, in `signoff/pending`): up to 52.4 ps of setup better than flat at SS in r17. The view writer now gives each input's setup and hold a table over its slew with the SDC's derates (commit b18427e), and on r17's layout the largest difference fell to 20.9 ps at SS, 14.9 at TT and 11.0 at FF, all on the engine outputs, whose clock-to-output arcs `write_timing_model` takes from the late path alone; sign-off reads one view a corner, so flat timing is the reference at the engine edges (`doc/integration.rst`). Run r18 is the first `make signoff` with the tabled views; flat timing on the views of both its calls read 20.9, 15.0 and 11.1 ps at SS, TT and FF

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
