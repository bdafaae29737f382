Runs
====

Every run below was made from the commit named in the README at the time it landed:

- Runs r01 to r06 were made on the RTL and scripts of commit de582bb, r07 on commit 39ad59d, and r08 to r10 on the RTL of commit 4811595 with the scripts of commit 78cd8d5 and the one-off database edits that run r09 describes.
- Run r11 is an estimate on the placed top of r09 with the grid of commit 37d5c6d, and run r12 built the layouts of the RTL before the freeze.
- Run r13 built both levels from the frozen RTL (commit fc25c87): the engine from commit 644ea31, the top from commit 638a6db; the top's sign-off ran at commit 205437b.
- Run r14's sixth call built both levels at commit edc45e1 and signed off the engine.
- Run r15 built and signed off both levels by ``make signoff`` at commit 1e25c89 (call 2).
- Run r16 went on in r15's clone: its call 6 at commit dd4ae8c rebuilt the engine's views and the whole top and signed off both levels.
- Run r17 is ``make signoff`` from a fresh clone with an empty build folder: call 1 at commit bd29d7c built everything, calls 2 and 3 reran the top's ECO and the stages after it, and its figures come from call 3, at commit 90ff0b3. The commits after it change the ECO's router check (2d2cbc4), the engine views' input checks (b18427e, measured on r17's layout with flat timing, not run in ``make signoff``) and documents.
- Run r18 is ``make signoff`` from another fresh clone: call 1 at commit 7855717 built everything, call 2 at commit 5467aa5 reran the top from its balance stage.
- Run r19 is one ``make signoff`` call from a fresh clone at commit 842dfe7.
- Run r20 is one ``make signoff`` call from a fresh clone at commit dc1f9f4, whose flow is that of commit 0d44bf0.
- Run r21 is release 1.0's build: one ``make signoff`` call from a fresh clone at commit bc11aaf (tag ``v1.0``), whose flow is that of commit 0d44bf0, which reached the top's ECO within its session, ``signoff run --release`` on its engine, and the views check by hand on its top before the ECO.

Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAM views and 30 ps setup uncertainty, with ideal clocks up to placement, so every figure that rests on the typical-only SRAM view or on the engine abstract is an estimate.
Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - cone_engine
     - synthesis
     -
     -
     -
     -
     -
     - 35,970 cells, 4,729 um2 of cells
     - ``r01_engine_synthesis.rst``
   * - r02
     - cone_engine
     - placement
     - +2.3
     - 0
     - +17.5 (ideal clock)
     - 0
     - not routed
     - 35,378 cells, 5,090 um2, 53.5%
     - ``r02_engine_placement.rst``
   * - r03
     - btag_top
     - placement
     - +73.1
     - 0
     - not judged
     - not run
     - not routed
     - 24,079 spine cells, 3,970 um2
     - ``r03_top_placement.rst``
   * - r04
     - both
     - mutants
     -
     -
     -
     -
     -
     - engine 24 then 28 of 30, top 28 of 30
     - ``r04_mutants.rst``
   * - r05
     - both
     - coverage
     -
     -
     -
     -
     -
     - lines and branches: engine 98.5% and 98.6%, top 99.2% and 99.3%
     - this table
   * - r06
     - both
     - scan shift, four-state reset
     -
     -
     -
     -
     -
     - 147 of 147 chain copies at their stitched lengths, control outputs known after reset
     - ``doc/checks.rst``
   * - r07
     - cone_engine
     - GDS, sign-off timing and layout
     - +18.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 40,808 cells, 5,616 um2, 57.0%
     - ``r07_engine_routed.rst``
   * - r08
     - cone_engine
     - GDS after grid change and ECO
     - +25.8
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 41,037 cells, 5,636 um2, 57.2%, IR 0.47%
     - ``r08_engine_grid_eco.rst``
   * - r09
     - btag_top
     - H-tree, routing and GDS with the engines merged
     - +6.1 (global route)
     - 0
     - +3.0 (FF, global route)
     - 0
     - 0
     - 34,154 spine cells, 4,971 um2
     - ``r09_top_routed.rst``
   * - r10
     - both
     - sign-off runs, flat timing, layout targets
     - -2.4 (flat)
     - -2.4 (flat)
     - -10.5 (flat, FF)
     - 0
     - 0
     - 198,334 cells flat, engine sign-off OPEN
     - ``r10_signoff_flat.rst``
   * - r11
     - btag_top
     - grid, bump array and engine pins on the placed top (estimate)
     -
     -
     -
     -
     -
     - IR 1.20% VDD, 1.44% VSS, tallest M6 via pad 0.51 um
     - ``r11_top_grid_bumps.rst``
   * - r12
     - both
     - rebuild, top ECO, sign-off runs, flat timing, layout targets
     - +4.0 (flat); top -0.3
     - 0 (flat)
     - -12.6 (flat, SS); top -10.3 (FF)
     - 0
     - 0
     - engine 40,440 cells, SIGNOFF PASS; top IR 1.40%
     - ``r12_rebuild_signoff.rst``
   * - r13
     - both
     - frozen RTL rebuilt by make signoff from a clean checkout, sign-off runs, flat timing, layout targets
     - +9.1 (flat); top +26.7
     - 0 (flat)
     - -6.4 (flat and top, FF, one scan hop)
     - 0
     - 0
     - engine 40,648 cells, SIGNOFF PASS; top SIGNOFF OPEN (27 pass, slack and electrical open), IR 1.49%
     - ``r13_frozen_rebuild.rst``
   * - r14
     - both
     - clock edits before global route, straight bus and H-tree guides, ECO check; make signoff from a clean checkout: engine signed off, the top's ECO stopped by its check (call 6), its router crashed on kept wires (call 7)
     - +9.1 (engine); top +24.6, flat +9.1 (by hand on the call 6 ECO database)
     - 0
     - -1.3 (top and flat, SS, one scan hop, by hand); ECO check +4.2 (TT), +2.1 (FF)
     - 0
     - 0
     - engine 40,648 cells, SIGNOFF PASS; top slew met (286.3 ps worst), 1,025 of 1,026 bus nets straight
     - ``r14_clean_signoff.rst``
   * - r15
     - both
     - ECO hold step by threshold-voltage swaps on the final wires; make signoff from a clean checkout (call 2 at 1e25c89): both levels signed off
     - +9.1 (engine and flat); top +24.6
     - 0
     - +10.1 (top, SS), +6.0 (top, FF); flat +5.7 (SS), +5.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS cone_engine (28) and btag_top (29); IR 1.49%; bus-routes fails on one net (clu_in_data[17], 0.6 um over)
     - ``r15_signoff.rst``
   * - r16
     - both
     - engine views with the cells' input slew limits, flat slew and capacitance count, corner bus guides, taps timed on straight wires; make signoff calls 3 to 6 in r15's clone (call 6 at dd4ae8c)
     - +9.1 (engine and flat); top +24.1
     - 0
     - +25.1 (top, SS), +1.0 (top, FF); flat +8.6 (SS), -6.6 (FF, one cluster-bus input)
     - 0
     - 0
     - SIGNOFF PASS cone_engine (28) and btag_top (29); bus-routes passes; no pin over its slew limit flat; flat skew 103.7 ps at SS (limit 100) and flat hold -6.6 ps at FF fail
     - ``r16_signoff.rst``
   * - r17
     - both
     - make signoff from a fresh clone with an empty build folder (call 1 at bd29d7c, calls 2 and 3 with ECO fixes, call 3 at 90ff0b3): slew check and split loop on the routed wires (no net split in calls 2 and 3), hold repair completed at 15% buffers, database written before extraction
     - +9.1 (engine and flat); top +20.1
     - 0
     - +11.5 (top, worst corner); flat +4.6 (SS), +5.4 (FF)
     - 0
     - 1 (top, Metal Spacing on M2, clu_in_data[31] beside u_engine_sw)
     - SIGNOFF PASS cone_engine (28), SIGNOFF FAIL btag_top (routing, 1 violation; 28 passed); flat skew 93.4 ps at SS; every project check passed
     - ``r17_signoff.rst``
   * - r18
     - both
     - make signoff from a fresh clone with an empty build folder (call 1 at 7855717): engine edge strips blocked on M1 to M5, engine views with slew tables; call 2 at 5467aa5 from the top's balance stage: leaf drivers moved from 40 ps at TT, ECO check on register clock pins
     - +9.1 (engine and flat)
     - 0
     - +3.5 (top at FF, ECO hold step, call 2); flat +3.5 (FF)
     - 0
     - 0 (sign-off's routing passed in both calls)
     - call 1: SIGNOFF PASS cone_engine (28), top failed ``clocks`` (68.1 ps at TT); call 2: SIGNOFF PASS cone_engine (28) and SIGNOFF PASS btag_top (29; setup +23.7 ps, hold +3.5 ps); flat skew 121.2 ps at SS (failed)
     - ``r18_signoff.rst``
   * - r19
     - both
     - make signoff from a fresh clone with an empty build folder, one call at 842dfe7: SRAM clock buffer at the nearest keepout edge, guides on M6 and M7 for upper register-tree nets, wider guides for the corner bus nets, parent swaps for late leaves
     - +1.9 (top, sign-off); flat +1.9
     - 0
     - +6.9 (top, sign-off); flat -0.5 (SS), -0.4 (FF)
     - 0
     - 0 (sign-off's routing and drc passed)
     - SIGNOFF PASS cone_engine (28) and SIGNOFF PASS btag_top (29; 158.5 mW, cell area 5,099.5 um2); flat skew 93.6 ps at SS; flat hold failed on two input-port paths, fixed in 0d44bf0 and passed in a trial by hand
     - ``r19_signoff.rst``
   * - r20
     - both
     - make signoff from a fresh clone with an empty build folder, one call at dc1f9f4 (flow of 0d44bf0): the ECO hold step lifts the hold paths from the clk input ports to 23 ps
     - +1.9 (top, sign-off); flat +1.9
     - 0
     - +8.4 (top, sign-off); flat +11.1 (SS), +2.9 (FF)
     - 0
     - 0 (sign-off's routing and drc passed)
     - SIGNOFF PASS cone_engine (28) and SIGNOFF PASS btag_top (29; 158.5 mW, cell area 5,099.5 um2); flat timing 114 passed, 6 open (``model_edges``), 0 failed; every project check passed
     - ``r20_signoff.rst``
   * - r21
     - both
     - release 1.0's build: make signoff from a fresh clone with an empty build folder, one call at bc11aaf, on a machine about twice as slow; it reached the top's ECO within its session. Views check by hand on its top after detailed routing
     - +9.1 (engine, sign-off)
     - 0
     - +5.4 (engine, sign-off)
     -
     - 0 (engine)
     - SIGNOFF PASS cone_engine (28) and, with ``--release``, 29; the top's sign-off and release bars not run; views check: engine pins up to 32.4 ps better than flat at SS, within 4.8 ps with the new engine derate; top ports up to 386.9 ps better
     - ``r21_release.rst``
   * - r22
     - both
     - make signoff from a fresh clone with an empty build folder, one call at 82319d7 (the engines' SRAMs at 10% in flat timing, the top's back end on 12 threads), moved to d205e95 during the call (hand-off SDC writer and checks); the project checks by hand beside the top's sign-off
     - +1.9 (top, sign-off); flat +1.9
     - 0
     - +8.4 (top, sign-off); flat +11.1 (SS), +2.9 (FF)
     - 0
     - 0 (sign-off's routing and drc passed)
     - SIGNOFF PASS cone_engine (28) and SIGNOFF PASS btag_top (29; 158.5 mW); flat timing 124 passed, 2 open (``model_edges`` per interface), ``sram_derate`` passed; hand-off SDCs 12 passed; views: ``model_edges`` per pin passed; the layout of r20 figure for figure
     - ``r22_signoff.rst``

Layout pictures of the placed levels: ``cone_engine_placed.png`` and ``btag_top_placed.png``; of the routed levels: ``cone_engine_routed.png`` (r21, the engine of r19 and r20 built again, drawn with the plain legend) and ``btag_top_routed.png`` (r22, the layout of r19 and r20, drawn with the plain legend); of the top's stopped ECO database of run r14: ``btag_top_r14_eco.png``.
