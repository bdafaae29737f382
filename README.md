# Ciezar-BTAG

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
Four hardened cone engines, placed as mirrored pairs beside the spine, each take one jet seed a round, keep the tracks inside the jet's cone, look up b and light log-densities for each track's impact-parameter significances in four template banks, and sum the log-ratios into a jet score.
The top `btag_top` holds the spine, the event store and the four stations of the calorimeter trigger's cluster bus, and `cone_engine` is the hardened partition.

![btag_top routed (run r22): the four engines and the event-store SRAMs as hard macros in dark grey, the spine's units in colour](runs/btag_top_routed.png)

## Sign-off

**Release 1.0: both levels are signed off by one `make signoff` call.**
Run r20 is one call in a fresh clone with an empty build folder at commit dc1f9f4, whose flow is that of commit 0d44bf0 (`runs/r20_signoff.rst`).
It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), and every project check after them passed: flat timing across both levels, the layout targets, the scan shift of every chain, the four-state reset run, the cluster-bus routes, the clock layers and the engine's LEF check.
`signoff/pending` lists the views' differences from flat timing (`model_edges`, `top_views`, `top_views_pessimism`), which the project checks report as open.
The RTL is frozen at commit fc25c87 and has not changed since.

These verdicts are release 1.0's (commit bc11aaf, tag `v1.0`, below).

Run r22 built main again in one `make signoff` call from a fresh clone at commit 82319d7, moved to d205e95 during the call (`runs/r22_signoff.rst`). Its top's SDC adds the engine view's early derate and gives the engines' SRAMs the engine SDC's 10% in flat timing; its hand-off writes plain SDCs. The layout came out as r20's, figure for figure. It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks). Flat timing with the SRAMs at 10%, the hand-off SDC check, the views check and every other project check passed or stayed open only as listed in `signoff/pending`; those checks ran by hand in the clone, on the call's databases, beside the top's sign-off run.

## Targets and results

Each figure names the run that measured it; `runs/runs.rst` lists every run with its commit, and each run's record is in `runs/`.
The figures of run r20 come from commit dc1f9f4, whose flow is that of release 1.0 (commit bc11aaf).
Paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | engine setup +9.1 ps, top +1.9 ps (both signed off); flat +1.9 ps | r20 |
| throughput | one 256-track, 16-jet event per 300 cycles | 257 cycles (bench `workload` in the sign-off runs of both levels, `runs/signoff.csv`) | r20 |
| read to engine port | at most 4 cycles, equal | 4, equal (RTL assertion) | bench |
| last match to score | at most 16 cycles without conflicts | 12 by the stage count, at most 16 asserted in the RTL | bench |
| cells | about 115,000 (an estimate; the locked ceilings are 50,000 an engine and 30,000 for the spine) | 196,483 placed (engines 40,648 each, spine 33,891), 153,332 logic cells; the planned size is corrected to these, see the specification's Cell count section | r13 |
| SLVT share | at most 32% of cells | 20.25% flat | r20 |
| engine starting utilization | 54% | 53.79% (`make targets`) | r20 |
| plain channels between engines | at most 12 um | 10.8 um, both channels (`make targets`) | r20 |
| scan chains | at most 300 flops | engine 230, spine 266 | r02, r03 |
| coverage | 90% of lines and branches | engine 98.5% and 98.6% (r21, its sign-off run), top 99.2% and 99.3% (r13) | r21, r13 |
| insertion delay | at most 595 ps | 486.4 ps at SS (flat, with 5% derate) | r20 |
| skew across the hierarchy | at most 100 ps | 93.6 ps at SS, 67.3 ps at TT, 64.0 ps at FF (flat; the SRAMs' clock pins included) | r20 |
| spread of the four engine taps | within 20 ps | 6.9 ps at SS, 5.7 ps at FF (flat) | r20 |
| hold buffers | under 10% of cell area | 7.12% of the flat standard-cell area (26,845 buffers, Liberty areas) | r20 |
| static IR drop | 2.5% per rail (0.5% engine, 2.0% top) | engine 0.47% (r21, its sign-off run); top 1.39% VDD, 1.50% VSS (r17) | r21, r17 |
| flat timing with parasitics | met | setup +1.9 ps at SS; hold +11.1 ps at SS, +10.8 ps at TT, +2.9 ps at FF; the engines' SRAMs at the engine SDC's 10% (r22); no pin over its slew or capacitance limit, the engines' cells included | r20, r22 |

## What is closed and what is open

- Closed:
  - the specification, the interface note and the design review table
  - the RTL of both levels, frozen at commit fc25c87, the reference model and the testbench; mutants and coverage of both levels, in CI
  - both levels to GDS inside the locked outline, signed off in one `make signoff` call from a fresh clone (run r20): SIGNOFF PASS cone_engine (28 checks) and SIGNOFF PASS btag_top (29 checks, drc, LVS, IR drop, gate-level simulation and mutants included)
  - flat timing across both levels at SS, TT and FF (run r20): setup +1.9 ps at SS, hold +11.1 / +10.8 / +2.9 ps, skew 93.6 ps, tap spread 6.9 ps, hold buffers 7.12%, no slew or capacitance miss
  - the layout targets, the scan shift of all 147 chains, the four-state reset run, the cluster-bus port routes (1,026 nets within their detour limit), the H-tree and upper clock nets on M6 and M7, and the engine's LEF check, all in run r20; the top's LEF check (`make check-abstract-top`) on run r15's top
  - the hand-off views of both levels (`make handoff`, `doc/integration.rst`)
- Open:
  - the top's setup in sign-off is +1.9 ps at SS (run r20): it passes with little margin; the worst path in flat timing is `u_dispatch/head` into `u_score_collect/slot_q[410]`
  - flat hold at FF is +2.9 ps (run r20), on cluster-bus input paths from `clu_in_data` into `u_station0` that the ECO's hold step can't lift to 23 ps in the top alone, with no slower flavour left on them
  - the ECO's hold repair reaches its buffer limit of 15% (RSZ-0060) and keeps its buffers; the stage's checks pass
  - the flow's own timing with `scan_en` free is +1.9 ps at SS; neither sign-off mode has such a path (`scan_en` is held in both, and shift runs at 10 ns)
  - `model_edges`: per pin the engine's views read within 4.8 / 3.9 / 2.6 ps of flat timing at SS / TT / FF (`make check-views`, run r22, passed), but flat timing's per-interface comparison reads 16.4 ps at SS, where its two sessions count the port budgets from different reference registers; listed in `signoff/pending`
  - the top's Liberty views read its ports better than flat timing, up to 387.4 ps of setup at `rst_n` and 88.6 ps of hold at `trk_ready` (`top_views`), and setup at seven `clu_in_data` inputs up to 33.9 ps worse (`top_views_pessimism`), run r22; they are not yet fixed
  - `signoff run --release` of the top has not been run on a build of the release commit (see Release 1.0)

## Release 1.0

Release 1.0 is commit bc11aaf, tagged `v1.0`.
Its flow is that of commit 0d44bf0; the two commits after 0d44bf0 change only documents.
Run r20 built it (at commit dc1f9f4, whose flow is the same) in one `make signoff` call from a fresh clone, with the verdicts above.

- Contents: nothing built is committed. `make signoff` builds both levels, their sign-off runs and the project's checks, and `make handoff` writes the hand-off views of both levels into `build/handoff/`: GDS (the top's with the engine merged), abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, and an SDC for each mode and corner whose port budgets are plain delays, so that it reads in any STA without the sign-off install. `doc/integration.rst` lists each view, its make target and how it was checked.
- Checked with: the two sign-off runs of `make signoff` and its project checks (run r20).
- Release bars: `signoff run --release` passed at the engine on run r21, a fresh `make signoff` call at bc11aaf: **SIGNOFF PASS cone_engine: 29 passed** (`runs/r21_release.rst`). At the top it has not been run: r21's call ran about twice as slow as r20's and had reached the top's ECO when its session ended, so release 1.0 stands with the top's release bars open.
- Open: the items listed above.
- To build it again: `git checkout v1.0`, link `build/` to an empty folder, then `make signoff` and `make handoff`. On 15 cores the call took 4 h 24 min in run r20; on run r21's machine, about twice as slow, it had reached the top's ECO after 4 h 40 min and could not end within its session.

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
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, and SDC of each mode and corner of both levels into `build/handoff/` |
| `make check-handoff-sdc` | each hand-off SDC read alone in plain `sta`, against the slack at every port that the source SDC gives, with `make check-handoff-sdc-fault` for its bad input |
| `make signoff` | both levels to GDS, the sign-off run of the engine (beside the top's layout) and then of the top, and the project checks: flat timing, the layout targets, scan shift, four-state, bus routes, clock layers, the engine's LEF, the views and the hand-off SDCs |
| `make signoff-cone_engine`, `make signoff-btag_top` | one level's whole sign-off run, with its figures recorded in `runs/signoff.csv` |
| `make flat-timing`, `make targets` | flat timing across both levels in `sta`, and the layout targets, each with a `-fault` target for its bad inputs |
| `make check-views` | both levels' Liberty views against flat timing, pin by pin, at SS, TT and FF in both modes, with `make check-views-fault` for its bad input |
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
