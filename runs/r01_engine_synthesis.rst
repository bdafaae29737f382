r01: first synthesis of the engine
==================================

The engine was synthesized at full size with ``LANES`` = 4 through the ORFS scripts at SS, with LVT, RVT and SLVT cells, no adder map and no ABC in the generic pass (``make engine-synth``).
The spine was synthesized the same way with the engine as a black box (``make top-synth``).

.. code-block:: text

   === cone_engine ===
       35970 7.56E+03 cells
   Chip area for top module '\cone_engine': 7555.993620
   === design hierarchy (btag_top) ===
       21132 3.78E+04 cells

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - engine cells
     - 25,000
     - 35,970 (5,509 flops, 96 clock gates)
   * - engine standard-cell area, scan flops in
     -
     - 5,130 um2
   * - spine cells
     - 15,000
     - 21,126 (24,079 after placement)
   * - whole design, four engines and spine
     - 115,000
     - about 165,000 after placement

A quick synthesis with ABC mapping and no buffering gave 25,864, 27,378 and 38,293 cells at two, four and six lanes.
Two lanes would come nearest the plan, but save only about 1,500 cells and break the 16-cycle latency for full cones, so we keep four lanes.
The count stays 44% over the engine estimate and 60% over the spine estimate, and the outline and die were derived from it (r02, r03).
About 5,900 of the spine's cells are inverters at flop outputs, because the ASAP7 scan flop has only an inverted output.
The sign-off size bar (1.5 times the locked 50,000 and 30,000 cells) is met at both levels.
