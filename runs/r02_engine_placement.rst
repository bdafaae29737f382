r02: engine placed
==================

The engine was floorplanned from r01 at 54% utilization with aspect 1.3 and placed with timing-driven global placement, scan stitching, port buffers, repair and detailed placement (``make engine-place``, 8 threads, about 10 minutes from synthesis).

The outline is 107.6 x 140.4 um with a starting utilization of 53.8%, against the 92 x 120 um of the plan.
Before repair, the ``scan_en`` net, which reaches 5,600 scan-enable pins and is timed free in the flow, was 708 ps late.
Repair split it with buffers and clones, and a second pass of ``repair_design`` cleared the slew violations that this left.

.. code-block:: text

   [INFO RSZ-0094] Found 2729 endpoints with setup violations.
   [INFO RSZ-0059] Removed 19 buffers.
   [INFO RSZ-0051] Resized 59 instances: 7 up, 0 up match, 0 down, 52 VT
   timing check: every endpoint constrained and clocked
   macro check: 5 macros fixed, on grid, inside the core and apart
   placement check: every cell legal
   func_wns_ps 2.3
   slvt_pct 24.5

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - setup WNS / TNS at SS
     - no worse than -50 ps
     - +2.3 ps / 0
   * - SLVT share
     - at most 32%
     - 24.5% (8,664 of 35,378)
   * - utilization
     - 54% at the start
     - 53.5%
   * - scan chains
     - at most 300 flops
     - 24 chains of 229 or 230
   * - global-route overflow
     - 0
     - 0

The worst path runs from a template bank's read data through the bank return in ``bank_xbar`` to the term register of a lane (23 cells, 939 ps).
It relies on the read data being split and subtracted in the cycle after the read, and it gains the 50 ps by which the SRAM clock pins are to be hung ahead of the registers once the tree is built.
If that margin is lost after the clock tree, the lane must register the raw word before the subtract, which the 16-cycle count allows.
Fifteen cells drive nothing, such as the logic of the ``cone_match`` entry fields that ``lane_dispatch`` replaces, because synthesis keeps the module boundaries.
They are listed here until the RTL drops those fields.
Not run: clock tree, hold repair, routing, FF timing and shift-mode timing of the placed block.
