r18: make signoff from a fresh clone with an empty build folder
===============================================================

This run is ``make signoff`` in a fresh clone of main at commit 7855717, with ``build/`` linked to a new, empty cache folder.
It is the first ``make signoff`` with the engine views that give each input's setup and hold a table over its slew (commit b18427e), and with the top floorplan's blockages over the open strips of the engines' outlines (commit 7855717), the fix for run r17's one routing violation.
The first call built both levels from nothing; the top's sign-off passed ``routing`` and failed ``clocks`` on five register clock pins of one leaf net.
The second call went on in the same clone and build folder with a fix to the balance stage and a new check in the ECO, and reran the top from its balance stage: **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), and flat timing on its views fails ``flat_skew`` (121.2 ps at SS against 100).

Calls of make signoff
---------------------

Each call took up the stages of the one before whose inputs were unchanged (content stamps).

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - what it ran
     - how it ended
   * - 1
     - 7855717
     - everything from the empty build folder: both levels' synthesis to GDS and views, the engine's sign-off (SIGNOFF PASS, 28 checks), the top's sign-off
     - stopped by hand during the top's sign-off, which had failed ``clocks`` (below), with ``drc`` and ``mutants`` still running
   * - 2
     - 5467aa5
     - the top from its balance stage, the engine's sign-off again, the top's sign-off, the project's checks
     - see `Call 2`_

Commit 5467aa5 changes ``flow/btag_top/clock_balance.tcl`` and ``flow/btag_top/eco_check.tcl`` only.

The routing fix, tried on run r17's database
--------------------------------------------

Run r17 failed sign-off's ``routing`` on one Metal Spacing violation on M2: its ECO ran ``clu_in_data[31]``, whose pin is on M6 at the die's west edge over ``u_engine_sw``, down M3 in the strip between the die edge and the engine's obstruction.
The engine's LEF obstructs M1 to M5 from 0.216 um inside its west edge (x 0.216 to 107.136 um) and 0.517 um inside its south and north edges, and the west engines stand flush with the die's west edge, so that strip is open to the top's router.
The route of r17 went from the pin by M7 (x 0.208 um) to M5 at x 0.108 um, inside the strip, and on M3 at x 0.117 to 0.189 um from 25.8 down to 11.2 um: the net's guides give M5 to M7 in one gcell (x 0 to 0.57 um), M5 there is the strip, and M3 in the strip was cheaper for the router than the M7 tracks of the guide.

Commit 7855717 blocks every strip of an engine's outline that its obstruction leaves open, on the layers it obstructs (``engine_edge_blockages`` in ``flow/btag_top/floorplan.tcl``): three strips on each of the four engines, on M1 to M5, 60 blockages.
The engines' signal pins (M4, x 106.944 to 107.136 um, y 39.9 to 100.4 um in the engine) and supply straps lie inside the obstruction, so no blockage touches a pin.

Trial: r17's ECO database with the 60 blockages added and every net routed again on the ECO's guides (``eco_begin``, ``eco_finish`` with ``straight_guides``, 4 threads).
The router held 26 violations on M5 from its 15th to its 21st stubborn-tiles iteration and ended with none (43 min 44 s).
``clu_in_data[31]`` then ran from its pin on M6 and M7 (x 0.272 to 0.656 um) down to 10.2 um and on M5 at x 0.156 um below the engine to its buffer, out of the strip.

Call 1
------

Engine: the stages of r17 built again from nothing, with the figures of r17 (setup +9.1 ps, hold +5.4 ps, 32.78 mW in sign-off; cell area 5,598.1 um2); SIGNOFF PASS cone_engine with 28 checks passed.
Its views are the first of ``make signoff`` with the slew tables.

Top, stage by stage (6 threads after placement):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - ``engine edges: 60 routing blockages``
   * - balance
     - five leaf drivers of ``u_bcast_pipe/seed_centre_clk`` moved to their sinks (73.7 to 88.1 um), as in r17; taps at 184.5 to 185.0 ps
   * - global route
     - no overflow; after repair setup +13.0 ps and hold +11.0 ps at SS, hold +7.6 ps at FF (r17: setup +7.9 ps)
   * - detailed route
     - 1,825 s, no violation
   * - ECO
     - 2,204 s. Repair: 3,501 hold endpoints, 2,655 hold buffers (r17: 4,010), after it setup +1.7 / +141.5 / +207.7 ps and hold +15.5 / +20.3 / +15.0 ps at SS / TT / FF. The routing of every net ended with no violation; the slew loop found no net over 300 ps
   * - ECO hold step
     - 14 leaf drivers given a faster flavour, top registers then from 396.8 to 488.7 ps at SS; no hold swap; hold +16.1 / +18.4 / +9.8 ps at SS / TT / FF
   * - ECO checks
     - passed at every corner, 0 slew violations

The top's sign-off passed ``routing`` (6 of 6 items), ``electrical``, ``slack``, ``lvs``, ``ir``, ``power`` and ``gatesim``, and failed ``clocks``::

   FAIL  clocks       14 of 16 items passed, 1485 s
         fail slew/func/TT: 68.065 ps (at most 60), u_bcast_pipe/seed_data[62]$_DFF_P_/CLK; 5 of 7008 pins over
         fail slew/shift/TT: 68.065 ps (at most 60), u_bcast_pipe/seed_data[62]$_DFF_P_/CLK; 5 of 7008 pins over

The five pins are flops ``seed_data[59]`` to ``seed_data[63]`` of ``u_bcast_pipe`` (67.1 to 68.1 ps at TT, 70.0 to 71.0 ps at SS), on ``clknet_4_7__leaf_u_bcast_pipe/seed_centre_clk``: six flops at x 158 to 160 um, y 103 to 127 um, driven by ``clkbuf_4_7__f`` (BUFx12f) at 117.4, 131.2 um, 52.6 um from their centre, so the wire sets the slew.
The balance stage moves the driver of a leaf net to its sinks when a register clock pin reads over its limit at TT on the placement estimate; that estimate read this leaf at 49.4 ps against the limit of 50, and left it.
The routed wires read it at 1.38 times the estimate.
The next slowest leaf on the estimate read 35.4 ps (``clknet_4_9__leaf``, 47.3 um).
The ECO checks passed it, since the SDC sets no slew limit on clock pins and sign-off's 60 ps at TT is its own.

Fixes (commit 5467aa5):

- The balance stage moves or sizes leaf drivers from 40 ps at TT on the placement estimate (50 before), which with the ratio of 1.38 leaves about 5 ps under sign-off's 60 for the slowest leaf below it.
- ``eco_check.tcl`` fails at TT on any register clock pin over 60 ps on the final wires. On call 1's final wires it failed on the same five pins, 67.1 to 68.1 ps, where it had passed.

Flat timing on call 1's views (``scripts/flat_timing.sh``, run by hand on copies of the hand-off views after the call was stopped): 114 passed, 6 open (``model_edges``), none failed.
Setup +9.1 ps at SS; hold +9.3 / +10.6 / +5.4 ps at SS / TT / FF; insertion 488.7 ps at SS; skew 95.7 ps at SS (393.0 to 488.7 ps), 74.9 ps at TT, 68.3 ps at FF; tap spread 8.7 ps at SS, 9.8 ps at FF; hold buffers 27,402, 7.25%.
With the tabled views in the run, ``model_edges`` reads 20.9 / 15.0 / 11.1 ps at SS / TT / FF (r17, scalar views: 52.4 / 36.7 / 33.0 ps).

Call 2
------

Call 2 at commit 5467aa5 reran the top from its balance stage, in the same clone and build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - call 1
     - call 2
   * - balance
     - five leaf drivers moved
     - six: ``clkbuf_4_7__f`` too (49.3 ps at TT on the estimate, moved 52.6 um to its six sinks with its dummy load)
   * - global route, after repair
     - setup +13.0 ps, hold +11.0 ps at SS, hold +7.6 ps at FF
     - setup +6.0 ps, hold +12.5 ps at SS, hold +5.3 ps at FF; no overflow
   * - detailed route
     - 1,825 s, no violation
     - 2,810 s, no violation (26 to 33 violations on M5 held from the 5th to the 26th iteration)
   * - ECO repair
     - 2,655 hold buffers; after it hold +15.5 / +20.3 / +15.0 ps
     - 2,780 hold buffers; after it setup +4.6 / +150.2 / +214.7 ps and hold +22.5 / +18.3 / +15.0 ps at SS / TT / FF
   * - ECO routing
     - no violation, no net over 300 ps; 2,204 s for the stage
     - no violation, no net over 300 ps; 3,230 s for the stage
   * - ECO hold step
     - latest register 495.3 ps at SS before the step (12 leaves over its target), 488.7 ps after, 14 leaf drivers faster
     - latest register 523.5 ps at SS before the step (42 leaves over its target of 486.0 ps), 515.1 ps after, 42 leaf drivers faster; hold +26.3 / +13.2 / +3.5 ps at SS / TT / FF
   * - ECO checks
     - passed
     - passed at every corner, with no register clock pin over 60 ps at TT

The latest register is ``u_bcast_pipe/seed_data[18]``, on ``clknet_4_11__leaf_u_bcast_pipe/seed_centre_clk``, whose driver the balance stage moved 79.8 um in both calls.
Its clock path at SS on the ECO's wires (``report_checks -format full_clock_expanded``) has the same buffers in both calls (``clkbuf_4_11__f`` in SLVT in call 2, after the hold step): 1.9 ps later in call 2 at ``htree_centre`` and 6.2 ps later at ``clkbuf_1_1_0`` of the gated tree (1,356.7 against 1,350.5 ps on the 1 ns edge).
The stage from ``clkbuf_3_5_0`` (at 155.9, 162.0 um in the spine) to ``clkbuf_4_11__f`` (at 113.2, 198.5 um) is the difference: that net loaded 26.3 fF against 17.5 fF in call 1, with both buffers where they were in call 1 to within 0.3 um, and ``clkbuf_4_11__f``'s stage took 58.5 ps against 35.5 ps.
The routing of this 80 um upper net of the gated tree, which has no straight guides, came out longer in call 2, and the leaf ended 29 ps later than in call 1.

Flat timing on call 2's views, run by hand on copies while the call's sign-off ran (``scripts/flat_timing.sh``): 110 passed, 6 open (``model_edges``), 4 failed, all ``flat_skew``::

   FAIL func SS flat_skew: skew 121.2 ps over 28979 clk registers (394.0 to 515.1 ps), limit 100 ps
   FAIL func TT flat_skew: skew 100.3 ps over 28979 clk registers (289.5 to 389.8 ps), limit 100 ps

(the same in shift mode); 91.6 ps at FF.
Setup +9.1 ps at SS; hold +9.8 / +10.1 / +3.5 ps at SS / TT / FF; insertion 515.1 ps at SS; tap spread 12.7 ps at SS, 10.3 ps at FF; hold buffers 27,723, 7.32%; no pin over its slew or capacitance limit; ``model_edges`` 20.9 / 15.0 / 11.1 ps.

The fix is not made in this run. The upper nets of the gated trees that the moved leaf drivers hang on run up to 80 um across the spine; like the H-tree's legs, they need straight guides on M6 and M7 in the global-route stage and the ECO, or the balance stage needs to time them on routed wires, so that their routing cannot move a leaf by 29 ps between builds.

The top's sign-off in call 2 passed all its checks, ``clocks`` among them (16 of 16 items; the slowest register clock pin at TT now reads 34.3 ps, ``u_bcast_pipe/seed_data[17]``)::

   PASS  slack        36 of 36 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  routing      6 of 6 items passed, 782 s
   PASS  clocks       16 of 16 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  gatesim      20 of 20 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 4022 s
   PASS  drc          3 of 3 items passed, 4481 s
   figures: ... cell_area_um2=5234.8 wire_length_um=5.0831e+05 power_mw=158.79 period_ns=1 setup_slack_ns=0.023686 hold_slack_ns=0.003489 ...
   SIGNOFF PASS btag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` was renewed by this sign-off (``--record``).
The call's project checks (flat timing and the rest) had started but not ended when this record was written; its flat timing reads the views that the by-hand run above read, and so fails ``flat_skew``, which makes ``make signoff`` end with an error.
The engine's sign-off in call 2 passed its 28 checks again.

The project's checks of call 2 ended after this record's first version: ``flat-timing`` 110 passed, 6 open, 4 failed (``flat_skew``, as above); ``targets`` 5 passed; ``scan-shift`` 147 chains passed; ``four-state`` 6 passed; ``clock-layers`` passed (H-tree 96.7% on M6 and M7, upper nets 89.4%); ``check-abstract`` passed; and ``bus-routes`` **failed**::

   1026 cluster-bus port nets, 5 longer than 1.15 times their straight distance plus 5 um: clu_in_data[18] clu_out_data[17] clu_out_data[18] clu_out_data[32] clu_out_data[6]

These are low bits of the south corner nets, whose port cells stand below the engines; with the engines' edge strips blocked they route round by M7 (the trial's ``clu_in_data[31]``, for one). Not yet traced or fixed. ``make signoff`` ended with ``Error 1``.
