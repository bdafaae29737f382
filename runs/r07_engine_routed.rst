r07: engine routed to GDS
=========================

The placed engine of r02 was taken through the clock tree, repair, global and detailed routing, fill and GDS (``make engine-cts engine-route engine-final``, 6 threads, about 30 minutes), and then through ``signoff run signoff/cone_engine.toml --only timing,layout``.

.. code-block:: text

   SIGNOFF FAIL cone_engine (not signed off): 12 passed; failed: ir, electrical; not applicable: antenna
   FAIL  electrical  slew/func/SS: 8 pins over; worst place1713/A 0.3704 ns (at most 0.32)
   FAIL  ir          drop/VDD: 0.91229 % (at most 0.5), 6.39 mV at u_vertex/u_sram/u_macro (80.593, 134.88)
   PASS  slack 36/36, clocks 10/10, routing 6/6, placement, grid, parasitics, corners, exceptions, constrained, sdc, power
   figures: setup_slack_ns=0.0187 hold_slack_ns=0.003947 clock_latency_ns=0.2279 clock_skew_ns=0.0467

.. list-table::
   :header-rows: 1

   * - figure
     - placed (r02)
     - routed, sign-off extraction
   * - setup WNS at SS / TT / FF
     - +2.3 ps (ideal clock)
     - +18.7 / +250.0 / +360.5 ps
   * - hold WNS at SS / TT / FF
     -
     - +14.1 / +8.0 / +3.9 ps
   * - insertion from the tap at SS / FF
     -
     - 228 / 136 ps
   * - skew at SS
     -
     - 46.7 ps
   * - port registers from the mean arrival
     -
     - at most 11.9 ps
   * - cells, SLVT share
     - 35,378, 24.5%
     - 40,808, 21.6%
   * - hold buffers
     -
     - 4,253, 5.5% of cell area
   * - global-route overflow, DRC
     - 0, not routed
     - 0, 0
   * - power on the workload
     -
     - 32.8 mW, 27.1 mW of it in the SRAMs

Causes met on the way:

- The first SRAM clock buffer sat at the tree driver and gave 126 ps of slew at the SRAM clock pin, so the SRAMs clocked late, hold at ``wd_in`` read -48 ps and repair added 3,779 buffers.
  A buffer beside each SRAM clock pin fixed it.
- Detailed routing stopped on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated`` and threw away a nine-minute global route, so global and detailed routing are now stages of their own.
- The first routed reports extracted parasitics without reading them back, so ``place1713/A`` read 40 ps of slew where sign-off reads 370 ps.
  The reports now read the SPEF back and match sign-off.

Open, listed in ``signoff/pending``:

- Eight pins of the long template write-data nets from ``u_cfg`` to the banks (126 um) are over the 320 ps slew limit, because placement estimated them at 287 ps and no repair ran on them after routing.
  A slew margin in ``repair_design`` at global route is the planned fix and is untested.
- The static drop is 0.93% against the engine's 0.5%, at the vertex table on the north edge, far from the M5 straps over the banks.
- One clock buffer reads 67.6 ps of slew at TT, over the 60 ps of the specification, while sign-off's own check reads only register clock pins (27.8 ps).

Not run: DRC and LVS decks, equivalence, gate-level simulation, and flat timing with the top, which still reads the placed views.
