r03: top placed
===============

The top was floorplanned around four copies of the engine abstract from r02 (west R0, east MY) and placed (``make top-place``, 4 threads, about 8 minutes from synthesis).
The die follows the engine outline: 275.2 x 308.6 um, against 248 x 270 um in the plan.

.. code-block:: text

   setup wns (SS, ideal clocks)         73.1 ps
   spine cells                         24079
   slvt share                           14.4 %
   channel west (sw to nw)            10.800 um
   channel east (se to ne)            10.800 um
   spine (sw to se)                   60.048 um

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - setup WNS / TNS at SS, func
     - no worse than -50 ps
     - +73.1 ps / 0
   * - setup WNS with scan enable free
     -
     - +1.6 ps, on the enable tree to the station flops
   * - channel between engine rows
     - at most 12 um
     - 10.8 um
   * - SLVT share of the spine
     - at most 32%
     - 14.4%
   * - scan chains
     - at most 300 flops
     - 26 on ``clk`` (at most 266), 1 on ``ctl_clk`` (83)

``signoff run --early`` on the placed top first stopped on the configuration (the engine's Liberty had no typical view) and then failed its sdc check, because no budget was given for the scan ports or for any port in shift mode.
With a typical engine view and those budgets in ``signoff/btag_top.toml`` it passes lock, placement, constrained, exceptions and sdc.
The worst func path starts at ``score_ready`` and ends at the ``score_data`` registers, and the worst register path (+88.8 ps) runs from ``dispatch`` to the issued seed in ``seed_queue``.
The figures rest on an engine abstract with an ideal clock, which holds no insertion delay.
Not run: clock tree, hold, FF corner, routing, IR drop and DRC.
