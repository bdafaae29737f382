Integration notes
=================

These notes are for the chip team that places two Ciezar-BTAG blocks, one for each detector half.
Ports, words and registers are in the interface note, and the function in the specification.

Placement and pins
------------------

- The block is 275.2 x 308.6 um, with the track, seed, control-port and scan pins and the clock pin on the south edge, the score pins on the north edge, and the cluster bus on M6 at the west (in) and east (out) edges, bit k of both sides on the same row.
- The block routes M1 to M7.
  Its supply is an M8 and M9 mesh, whose M9 straps are its supply pins.
- The clock pin is the root of the block's own H-tree, so the chip's tree should end at the pin with a single driver.

Timing
------

- Port budgets count from the mean clock arrival at the block's registers: 550 ps for tracks, 450 ps for seeds, 500 ps for scores, 400 ps for the cluster bus and 4 ns for the control port, each way.
  The block's registers on port paths lie within 30 ps of that mean.
- The cluster bus has exactly four register stages from ``clu_in`` to ``clu_out`` and keeps running through a core reset.
  The stations must not be bypassed or duplicated, because the neighbour counts on that latency.
- ``ctl_clk`` is asynchronous to ``clk``, and the control handshake crosses through two-flop synchronizers.

Bring-up
--------

- Both clocks must run during either reset.
  ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ctl_rst_n`` for at least 8 ``ctl_clk`` cycles.
- The engine settings (significance edges, cone radius, template and vertex tables) are not reset.
  They must be loaded through the engine window after power-up, and they survive later core resets.
- After a core reset the track and seed sources restart with the first beat and first seed of the oldest event without complete scores.

Test
----

- ``scan_en`` is held at 0 in functional mode.
  The block has S = 123 scan chains: 96 through the four engines, 26 in the spine on ``clk`` and one on ``ctl_clk``.
- The scan flops have only an inverted output, so data inverts at every flop of a chain.

Hand-off views
--------------

``make handoff`` copies the views of both levels from their final databases into ``build/handoff/cone_engine/`` and ``build/handoff/btag_top/``.
None of them is kept in the repository, so every file below is rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - corner or mode
     - written by
     - how it was checked
   * - ``cone_engine.gds``
     - engine
     -
     - ``make engine-final``
     - DRC and LVS of the engine's sign-off run, and again inside the merged top
   * - ``cone_engine.lef``
     - engine, one abstract for the R0 and MY copies
     -
     - ``make engine-final`` (``views.tcl``)
     - ``make check-abstract`` against the engine's GDS and final database
   * - ``cone_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - engine
     - SS, TT, FF, one OpenROAD session each
     - ``make engine-final`` (``views.tcl``)
     - the top timed with these views against flat timing with both SPEFs (``model_edges`` in ``make flat-timing``)
   * - ``cone_engine.v``
     - engine
     -
     - ``make engine-final``
     - read by flat timing; the engine's sign-off run checks the final database that it is written from (equivalence, gate-level simulation)
   * - ``cone_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - engine
     - SS, TT, FF
     - ``make engine-final``
     - flat timing, which fails on any driven net of an engine copy without parasitics
   * - ``cone_engine.func.sdc``, ``cone_engine.shift.sdc``
     - engine
     - func, shift
     - the sources in ``constraints/``
     - read by the engine's sign-off run in its two modes
   * - ``btag_top.gds``
     - top, with the engine's GDS merged
     -
     - ``make top-final``
     - DRC and LVS of the top's sign-off run
   * - ``btag_top.lef``
     - top
     -
     - ``make top-final`` (``views.tcl``)
     - not checked on its own
   * - ``btag_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - top, with the engine views inside
     - SS, TT, FF, one OpenROAD session each
     - ``make top-final`` (``views.tcl``)
     - not checked on their own
   * - ``btag_top.v``
     - top
     -
     - ``make top-final``
     - read by flat timing; the top's sign-off run checks the final database that it is written from
   * - ``btag_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - top
     - SS, TT, FF
     - ``make top-final``
     - flat timing, which fails on any driven net of the top without parasitics
   * - ``btag_top.func.sdc``, ``btag_top.shift.sdc``
     - top
     - func, shift
     - the sources in ``constraints/``
     - read by the top's sign-off run in its two modes

The Liberty views are written from a copy of the func SDC without its driving cells, because ``write_timing_model`` would count the clock port's driver into every arc.
Uncertainty and derates are taken out of that copy, since the level above applies its own.
Each input pin of a view carries a ``max_transition``: the smallest limit of the cells that the input drives at the view's corner, 320 ps for the standard cells and 227 ps for an SRAM (the engine's clock in its placed views).
``write_timing_model`` writes none, and without them neither the top's repair nor its sign-off checked the slew at the engine's inputs: on the layout of run r15, flat timing read 18 cells inside the two north engines over their limit at SS, the worst ``u_engine_nw/hold3511/A`` at 726.2 ps behind ``scan_in[13]`` (``flat_slew`` in ``make flat-timing``, run r16).

Checks of the views
-------------------

The engine's LEF was held to its GDS and final database by ``make check-abstract`` on the engine of run r14, and it passed.
Its SIZE, the die and the GDS cell all measure 107.136 x 140.400 um.
The 423 pins match the database's terminals in direction, use and shape (421 signal pins on M4, the supply straps on M5), the obstruction covers M1 to M5 and every shape of those layers outside the pins, and no shape lies on M6 to M9, so the top can route M6 and M7 over the engine.
The top's LEF has a check of the same kind (``make check-abstract-top``), run on the routed top of run r15 (call 2): it passed in 447 s at a peak of 4.6 GB.
The LEF SIZE, the database and the GDS cell all measure 274.320 x 308.610 um; the 1,690 pins (662 signal pins on M5, the 1,026 cluster-bus pins on M6, the supply pins on M1, M2, M8 and M9) match the database's terminals; the obstruction covers M1 to M9 and every GDS shape outside the pins, the engines' LEF shapes and the SRAMs' included.
Its fault case (``make check-abstract-top-fault``), the LEF without ``clu_in_data[0]``, failed with ``FAIL pins: terminal clu_in_data[0] has no LEF pin``.

The top was timed with the engine's Liberty views and set against flat timing with both levels' SPEFs, at every interface of the four copies (``model_edges`` in ``make flat-timing``).
On a copy of the top's ECO database of run r14, the views read the engine edges better than flat timing does; ``make flat-timing`` in run r15 (call 2) read the same largest differences (hold 21.0 ps at SS and 11.0 ps at FF, setup 83.5 ps at SS and 87.1 ps at FF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - hold, largest difference
     - 21.0 ps (``bc_*`` of ``u_engine_sw``, 95.8 ps in the view, 74.8 ps flat)
     - 11.0 ps (``score_*`` of ``u_engine_sw``)
   * - setup, largest difference
     - 83.5 ps (``scan_*`` of ``u_engine_nw``)
     - 87.1 ps (``scan_*`` of ``u_engine_nw``)
   * - setup, functional interfaces
     - -5.7 to 48.9 ps (the view is the more pessimistic at ``score_*``)
     - -4.2 to 18.2 ps
   * - worst flat hold at an engine edge
     - 32.8 ps (``score_*`` of ``u_engine_se``)
     - 21.0 ps (``score_*`` of ``u_engine_se``)

The views therefore overstate the margin at the engine edges, and a chip team that times the block with them must allow for that, or time the edges flat.
The views are written with the uncertainty and derates taken out, so the engine's own clock and data paths do not get the 5% derate that the flat run applies.
Setting the derates again before writing does not change that: in a trial on the engine of run r14, an SS view written with the SDC's derates in force (0.95 early, 1.05 late, 10% on the SRAMs) came out identical to the released one, line for line after its header, and the top timed with it read every engine edge as before (``bc_*`` hold of ``u_engine_sw`` 96.6 ps in the view against 75.5 ps flat, on the routed top of that run).
So ``write_timing_model`` leaves on-chip variation out of the arcs inside the view, while the top's derate reaches only its delay arcs, not the setup and hold constraints that hold the engine's own clock insertion.

OpenSTA's source of ``write_timing_model`` (``search/MakeTimingModel.cc``) accounts for that and for two more differences:

- it moves the SDC's derating factors aside while it builds the view, and puts them back afterwards;
- it writes each clock-to-output arc from the late arrival at the output alone, so the top times hold through an engine output on the late path derated by 0.95, where flat timing follows the early path inside the engine: at ``bc_ready`` of ``u_engine_sw`` the view's arc read 323.9 ps in the top's hold path and the flat early path 302.4 ps from the engine's ``clk`` pin, the whole 21.0 ps by which the view read that hold better (95.8 against 74.8 ps, run r15 at SS);
- each input gets one scalar setup and hold value, timed at the input slew of the view's own session, so a slow slew at the top reads no slower: at ``scan_in[13]`` of ``u_engine_nw`` the top's wire brought 725.9 ps of slew, and the view read that setup at 279.9 ps against 166.0 ps flat (run r15 at SS); 13.7 ps of the difference come from the input budget's reference register, which flat timing picks among the engines' registers too, and the rest from the buffers behind the pin, slower at that slew than in the view's session.

The slew limits on the view's inputs now make the top buffer such nets.
The other two differences need early and late views (one Liberty file each), which the top's sign-off cannot take, since it reads one view of the engine a corner; they stay listed as open, and flat timing is the reference at the engine edges.
