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

``make handoff`` copies the views of both levels from their final databases into ``build/handoff/cone_engine/`` and ``build/handoff/btag_top/``, and writes their SDCs.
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
     - the top timed with these views against flat timing with both SPEFs, per interface (``model_edges`` in ``make flat-timing``) and per pin (``make check-views``; on run r21's top before its ECO, within 4.8 ps with the SDC's engine derate, below)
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
   * - ``cone_engine.func.ss.sdc`` to ``cone_engine.shift.ff.sdc``
     - engine
     - func and shift at SS, TT and FF
     - ``make handoff`` (``scripts/handoff_sdc.sh``)
     - ``make check-handoff-sdc`` (below)
   * - ``btag_top.gds``
     - top, with the engine's GDS merged
     -
     - ``make top-final``
     - DRC and LVS of the top's sign-off run
   * - ``btag_top.lef``
     - top
     -
     - ``make top-final`` (``views.tcl``)
     - ``make check-abstract-top`` against the top's GDS and final database, on the routed top of run r15 (call 2): passed (below)
   * - ``btag_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - top, with the engine views inside
     - SS, TT, FF, one OpenROAD session each
     - ``make top-final`` (``views.tcl``)
     - ``make check-views`` on run r21's top before its ECO: up to 386.9 ps better than flat timing (``top_views``, open; below)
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
   * - ``btag_top.func.ss.sdc`` to ``btag_top.shift.ff.sdc``
     - top
     - func and shift at SS, TT and FF
     - ``make handoff`` (``scripts/handoff_sdc.sh``)
     - ``make check-handoff-sdc`` (below)

The SDCs in ``constraints/`` count each port budget from the clock arrival at a reference register, which ``at_mean_arrival`` finds in the layout through a procedure of the sign-off install, so they read only where that install is.
The hand-off SDCs are written from them, one a mode and corner, in an OpenROAD session of the level's final database with its SPEF (``scripts/handoff_sdc.tcl``).
Each budget becomes a plain delay against the clock's edge: the reference register's late arrival is added to an input's ``-max`` budget and taken from an output's, and its early arrival likewise for ``-min``.
Every other line is OpenSTA's ``write_sdc`` of the source, with the clocks propagated.
So the SDC of a corner must be read with that corner's Liberty and SPEF.
``make check-handoff-sdc`` reads each written SDC in a plain ``sta`` session with the hand-off netlist, Liberty and SPEF of its corner, where sourcing any file is an error.
It fails on any message while the SDC is read, and unless the worst setup and hold slack and the slack at every port agree within 0.1 ps with a session that reads the source SDC on the final database as sign-off does.
Its fault case (``make check-handoff-sdc-fault``) gives it the source SDCs, which stop at their line ``source /opt/signoff/sdc.tcl``.

The Liberty views are written from a copy of the func SDC without its driving cells, because ``write_timing_model`` would count the clock port's driver into every arc.
Uncertainty is taken out of that copy, since the level above applies its own.
``write_timing_model`` gives each input one setup and one hold value, timed at an input slew of 0 with the SDC's derates set aside, while the level above derates only the view's delay arcs.
The view writer (``write_block_view`` in ``flow/scripts/views.tcl``) therefore turns each of those values into a table over the input's slew (5, 40, 80, 160 and 320 ps): it reads the setup and hold slack of every timed input on each data edge with the SDC's derates at each of those slews, and again without derates at 0, and adds the difference to the written value.
The slacks are the ports' slack properties after a full timing update; every 40th input is checked against its worst path, and an input under case analysis (``scan_en``), which has no timed path, is left out.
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

The views therefore overstated the margin at the engine edges.
OpenSTA's source of ``write_timing_model`` (``search/MakeTimingModel.cc``) accounts for three causes:

- it moves the SDC's derating factors aside while it builds the view, and puts them back afterwards, and the top's derate reaches only the view's delay arcs, not the setup and hold values that hold the engine's own data paths and clock insertion (an SS view written with the derates in force came out identical to the released one, in a trial on the engine of run r14);
- it writes each clock-to-output arc from the late arrival at the output alone, so the top times hold through an engine output on the late path derated by 0.95, where flat timing follows the early path inside the engine: at ``bc_ready`` of ``u_engine_sw`` the view's arc read 323.9 ps in the top's hold path and the flat early path 302.4 ps from the engine's ``clk`` pin, the whole 21.0 ps by which the view read that hold better (95.8 against 74.8 ps, run r15 at SS);
- each input gets one scalar setup and hold value, timed at the input slew of the view's own session (0 ps), so a slow slew at the top reads no slower; in the top's session of run r16 the engines' data inputs saw 17 to 168 ps at SS (median about 44 ps) and the scan inputs 29 to 274 ps.

The slew tables of the inputs take the first and third causes out of the inputs' checks.
Trial on run r16's layout (call 6): the engine's views written again from its final database with the tables, and ``scripts/flat_timing.sh`` (func mode) run on the top's hand-off netlist and SPEFs of that call with them (``ENGINE_VIEWS``); the flat sessions are those of the call.

.. list-table:: largest difference by which the view reads an engine edge better than flat timing (``model_edges``, limit 10 ps)
   :header-rows: 1

   * - views
     - SS
     - TT
     - FF
   * - as written in r16
     - 52.6 ps, setup at ``seed_*`` of ``u_engine_nw``
     - 38.1 ps, setup at ``scan_*`` of ``u_engine_ne``
     - 32.3 ps, setup at ``scan_*`` of ``u_engine_ne``
   * - scalar values with the derates' offset at slew 0
     - 25.8 ps, setup at ``seed_*`` of ``u_engine_nw``
     - 19.9 ps, setup at ``scan_*`` of ``u_engine_ne``
     - 17.8 ps, setup at ``scan_*`` of ``u_engine_ne``
   * - tables over the input slew, with the derates
     - 20.9 ps, hold at ``bc_*`` of ``u_engine_sw``
     - 15.1 ps, hold at ``bc_*`` of ``u_engine_sw``
     - 11.1 ps, hold at ``score_*`` of ``u_engine_sw``

The same views written from the engine of run r17 and timed on that run's top (the hand-off views of ``make signoff`` call 2, whose ECO call 3 repeated) read 20.9 ps at SS (hold at ``bc_*`` of ``u_engine_sw``), 14.9 ps at TT and 11.0 ps at FF, where the views of the call read 52.4, 36.7 and 33.0 ps.
With the tables, every functional input group reads setup and hold within 5 ps of flat timing or more pessimistically; the view is up to 13 ps pessimistic in setup at ``bc_*`` at SS and 38.6 ps at ``scan_*`` of the two east engines.
What is left is on the output side: hold at ``score_*`` and at ``bc_*`` (whose ``bc_ready`` is an output), 19.6 to 20.9 ps at SS, 14 to 15 ps at TT and 11 ps at FF, the late-path clock-to-output arcs above, and setup at ``scan_*`` of the two west engines, 18.5 ps at SS, where the groups' inputs read pessimistic and the difference lies at ``scan_out``.
A second ``rising_edge`` arc with the early-path delays does not serve: in a test with OpenSTA, a Liberty cell with two such arcs from ``clk`` to one output was timed on the first for both setup and hold.
With the top's layout of r16 timed by the tabled views, the top's sign-off timing (``signoff run --only slack``, on the trial ECO database of that run below) read the same worst slack as with the views of the call, +25.0 ps of setup and +10.4 ps of hold, since its worst paths do not cross an engine edge.

The slew limits on the view's inputs make the top buffer nets that bring a slower slew than the tables reach.
The output arcs need early and late views (one Liberty file each), which the top's sign-off cannot take, since it reads one view of the engine a corner; ``model_edges`` stays listed as open, and flat timing is the reference at the engine edges.

Views against flat timing, pin by pin
-------------------------------------

``make check-views`` (``scripts/view_check.py``, sessions in ``scripts/view_timing.tcl``) times setup and hold at every pin of both levels' views, at SS, TT and FF in func and shift mode, in three ``sta`` sessions a mode and corner: flat (both levels from their netlists and SPEFs, each engine copy read with ``-path``), the top with its engine copies by their Liberty view, and a wrapper that holds ``btag_top`` by its Liberty view alone.
Each reads the top's SDC of the mode, with the same clocks, uncertainty and derates.
A view may read a pin at most 5 ps better than flat timing; in func mode a functional pin (``bc_*``, ``seed_*``, ``score_*``, ``cfg_*`` at the engine; ``trk_*``, ``seed_*``, ``score_*``, ``clu_*`` and the control port at the top) may read at most 30 ps worse, and the pessimism of the other pins is reported.
Its targets are ``model_edges`` for the engine's pins and ``top_views`` for the top's ports, with ``_pessimism`` for the second bound.
The per-pin tables are ``build/checks/views/compare_LEVEL_MODE_CORNER.txt``.
Its fault case (``make check-views-fault``) makes the SS view's clock-to-output arc of ``score_data[7]``, which is not the worst pin of ``score_*``, 60 ps faster; the check then fails with that pin over the bound in all four copies (run by hand on the trial below: 55.3 to 56.2 ps better than flat).

Port budgets count from the clock arrival at a reference register (``at_mean_arrival`` in the SDC), which flat timing picks among all registers, the engines' included, and a session that holds a level by its view cannot pick.
Every session of the check therefore sets each budget from the same absolute figures: the flat reference register's late clock arrival for ``-max`` and its early arrival for ``-min``, added to an input's budget and taken from an output's, as OpenSTA does with ``-reference_pin`` (a flat session with the SDC's own reference pins gave the same slack at all 3,366 pins, func at SS).
On the trial database below, the reference register of ``clk`` is an engine register at every corner:

.. list-table:: reference arrivals (func and shift), trial on run r21's top before its ECO
   :header-rows: 1

   * - corner
     - ``clk``, early / late
     - ``ctl_clk``, early / late
   * - SS
     - 369.4 / 429.1 ps (``u_engine_sw/g_lane[3].u_lane/accumulator[37]``)
     - 56.9 / 69.1 ps (``u_ctl_port/ctl_rdata[31]``)
   * - TT
     - 278.6 / 320.7 ps (``u_engine_se/g_lane[0].u_lane/z0_product_q[2]``)
     - 41.8 / 50.1 ps (``u_ctl_port/ctl_rdata[11]``)
   * - FF
     - 225.9 / 261.6 ps (``u_engine_se/u_dispatch/g_queue[2].u_queue/g_entry[0].entry_q[19]``)
     - 33.5 / 39.9 ps (``u_ctl_port/ctl_rdata[11]``)

Trial by hand: run r21's engine (the engine of release 1.0) and r21's top after detailed routing, before its ECO, with the top's views written from that database by ``flow/btag_top/views.tcl``; the check ran with release 1.0's SDC, then with the engine derate below.
The figures are of that database, not of a signed-off build.

.. list-table:: largest difference by which a view reads a pin better than flat timing (func; shift gives the same)
   :header-rows: 1

   * - views
     - SS
     - TT
     - FF
   * - engine, release 1.0's SDC
     - 32.4 ps, hold at ``scan_out[18]`` of ``u_engine_ne``; 232 checks over 5 ps (``scan_out``, ``score_*``, ``bc_ready`` hold)
     - 22.6 ps, 232 over 5 ps
     - 16.8 ps, 232 over 5 ps
   * - engine, with the early derate
     - 4.8 ps (``scan_out[7]`` hold); none over 5 ps
     - 3.9 ps; none over
     - 3.7 ps (``scan_out[18]`` setup); none over
   * - top
     - 386.9 ps, setup at ``rst_n``; 756 checks over 5 ps
     - 288.5 ps, 706 over 5 ps
     - 231.4 ps, 706 over 5 ps

With the derate, no functional engine pin reads more than 15.4 ps worse than flat timing (setup at ``seed_valid`` of ``u_engine_sw`` at FF), and the other engine pins at most 14.2 ps (hold at ``scan_out[14]`` of ``u_engine_se`` at SS).

Why the engine views read hold better: ``write_timing_model`` writes each output's clock-to-output arc, for each output edge, from the latest arrival at the output with the SDC's derates set aside, and the level above scales it by its early derate of 0.95.
The engine's early path to an output is 8 to 12% faster than that arc, not 5%: ``scripts/view_ratio.tcl`` reads the engine alone from its netlist and SPEF, and its early arrival over the view's arc of the same edge is 0.882 to 0.916 at SS, 0.887 to 0.918 at TT and 0.888 to 0.921 at FF.
In the engine's own timing of ``score_data[2]`` at SS, for one, the early path reaches the output at 371.9 ps and the late path at 445.4 ps: the clock buffers differ by more than the derates (the leaf buffer 29.9 ps early and 35.2 ps late, 31.5 and 33.5 ps without the derates, at 5.3 and 6.6 fF of load) and the output inverter ``u_sum/_2031_`` switches the fast way on the early path (falling, 58.3 ps) and the slow way on the late one (rising, 87.0 ps).
One Liberty arc cannot hold both, so the late arcs stay, and the top's SDC gives the engine view's cells an early cell-delay derate of 0.875 at SS, 0.882 at TT and 0.885 at FF, the smallest ratio of the corner less a margin found on the trial, in place of 0.95.
Every engine port is registered, so only the clock-to-output arcs carry it.
The SDC takes the corner from the name of the loaded engine library (``cone_engine_ss`` and so on); the top's flow, which loads SS and FF in one session, takes the smaller figure, and the stand-in library of sign-off's early runs, which has no corner in its name, the smallest; a session that reads the engine from its netlist (flat timing) has no such cell and keeps 0.95.
Sign-off, the top's flow, the check's engine-view session and flat timing's model session all read the derate from the SDC.

The top's views are not yet fixed. On the trial they read:

- setup at ``rst_n`` 231 to 387 ps better and at ``ctl_rst_n`` up to 43.9 ps better, since the SDC bounds both resets by ``set_max_delay -ignore_clock_latency``, while the view's setup check against ``clk`` carries the clock's latency;
- hold at ``trk_ready`` and ``seed_ready`` up to 89.3 ps better;
- hold at ``scan_out``, ``clu_out_*``, ``score_*`` and the control port's outputs up to 48.9 ps better: the late-path clock-to-output arcs over the top's own insertion delay of about 490 ps, as at the engine;
- setup at six ``clu_in_data`` inputs up to 33.6 ps worse at SS (``top_views_pessimism``).

``top_views`` and ``top_views_pessimism`` are listed in ``signoff/pending`` with these figures.
