# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top placed](runs/btag_top_placed.png)

The design is **not signed off**.
Both levels are synthesized at full size and placed on their designed floorplans, and the RTL passes its testbench and the mutant bars at both levels.
The engine is routed to GDS with sign-off timing met at SS, TT and FF, and fails sign-off on static IR drop and on eight slew pins (run r07).
The top's clock tree and routing, flat timing and the full sign-off runs have not been run yet.

## Targets and results

Figures come from the runs in `runs/`. Runs r01 to r06 were made on the RTL and scripts of commit de582bb, and r07 on the same RTL with the engine back-end stages of the commit that added its record.
Placed timing is at SS with ideal clocks, and rests on the typical-only SRAM views and, at the top, on the engine abstract, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | placed WNS +2.3 ps (engine), +73.1 ps (top) | r02, r03 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload`) | r04 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 | about 165,000 (engine 35,378, spine 24,079) | r01 to r03, open |
| SLVT share | at most 32% of cells | engine 24.5%, spine 14.4% | r02, r03 |
| engine starting utilization | 54% | 53.8% | r02 |
| plain channels between engines | at most 12 um | 10.8 um | r03 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6%, top 99.2% and 99.3% | r05 |
| setup and hold uncertainty, OCV | 30 ps, 8 ps, 5% | in both levels' SDC, hold not judged yet | r02, r03 |
| insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | engine alone 228 ps from its tap, 46.7 ps skew at SS, top not built | r07 |
| hold buffers | under 10% of cell area | engine 5.5% | r07 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.93%, over its share, top not run | r07, open |
| flat timing with parasitics | met | not run | |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, the reference model and the testbench (ten runs, 17 s)
  - mutants (engine 28 of 30 and 17 of 20, top 28 of 30 and 19 of 20) and coverage, both in CI
  - both levels placed with setup met at SS, and `signoff run --early` passing at both levels
  - the scan shift through all 147 chain copies of both placed levels, and the four-state reset simulation of the top
- Open: the cell count and the die (275 x 309 um against about 248 x 270 um) are over the plan, as listed in `signoff/pending`.
  The engine misses its IR share and the slew limit on eight pins (r07).
  The top's H-tree, hold, routing and GDS, the hand-off views, flat timing, the top's IR drop, gate-level simulation, equivalence, DRC, LVS and the full sign-off runs are not done.
  RTL freeze is not declared.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, and the **`signoff`** command, which is the project's sign-off.

The test command is `make ci`, which CI runs through `.ci/run`.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the engine flow through placement with its fatal checks, `signoff run --early` on the placed engine and on the top floorplan, the floorplan and scan check (`scripts/check_floorplan.tcl`), which must also reject a floorplan with a turned bank, and the four-state reset simulation of the top (`scripts/four_state.sh`), which must also reject a run without the core reset.
`make scan-shift` shifts a pattern through every scan chain of both placed levels (`scripts/scan_shift.sh`, about 4 minutes) and is run outside CI, because CI does not place the top. `doc/checks.rst` gives both simulations and their results.

| command | what it does |
|---|---|
| `make engine-place` | `cone_engine` synthesis, floorplan, grid, scan and placement into `build/cone_engine/` |
| `make engine-abstract` | the engine's LEF and SS, TT and FF Liberty views for the top |
| `make engine-cts engine-route engine-final` | the engine's clock tree, routing, fill, GDS and routed views |
| `make top-place` | `btag_top` synthesis, floorplan, grid, scan and placement into `build/btag_top/` |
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
