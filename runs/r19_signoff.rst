r19: make signoff from a fresh clone with an empty build folder
===============================================================

This run is ``make signoff`` in a fresh clone of main at commit 842dfe7, with ``build/`` linked to a new, empty cache folder, as one call, from 04:33 to 10:15 UTC (see `The call`_).
Commit 842dfe7 changes four stages of the top's flow to fix the causes of run r18's two failed project checks: flat skew (121.2 ps at SS against 100, call 2) and the detour limit of five cluster-bus port nets.
The trials below ran the changed stages on run r18's databases (clone of r18, call 2) before the call started, and a copy of the new top's stages ran about an hour ahead of the call on r18's engine.

It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), and the project's checks passed flat skew (93.6 ps at SS) and bus routes (none of 1,026 nets over its limit).
Flat timing failed ``flat_hold`` by 0.5 ps at SS and 0.4 ps at FF on two input-port paths, so ``make signoff`` ended with Error 1.
The fix for that, commit 0d44bf0, came after the call's ECO had run; on the same top, run by hand, flat timing then passed (`The new top ahead of the call`_).

Diagnosis on run r18's databases
--------------------------------

Clock arrivals at SS on r18 call 2's final top database, with sign-off's SS parasitics and the flow's SDC (top registers and SRAM clock pins), and from flat timing on its views (the engines' registers):

.. list-table::
   :header-rows: 1

   * - where
     - earliest
     - latest
   * - top
     - 394.0 ps, ``u_event_store/g_buffer[0]`` SRAM clock pin; flops from 421.6 ps
     - 515.1 ps, ``u_bcast_pipe/seed_data[18]`` on ``clknet_4_11__leaf_u_bcast_pipe/seed_centre_clk``; then 497.2 ps, the clock pin of SRAM ``u_event_store/g_buffer[1]``; 493.8 ps on ``clknet_leaf_67_clock_spine_north_free_net``
   * - engines (flat)
     - 395.4 ps, SRAM clock pins of ``u_engine_sw``
     - 471.9 ps

Three causes, each set against its evidence:

- The tree stage put ``sram_clock_buffer_0``, the buffer of SRAM ``g_buffer[1]`` (R0), at the foot of the SRAM's keepout, 49 um below the SRAM's clock pin (x 120.5, y 208.6 um), because a buffer whose point fell inside a keepout always went to the keepout's bottom edge.
  Its net ran 104.9 um (M2 10.8, M3 2.9, M4 42.5, M5 48.2, M6 0.5 um, 13 vias), and the SRAM's clock came 70 ps after the buffer's output: 497.2 ps, against 377.4 ps wanted by the tree stage (423.2 ps already at that stage).
  The other SRAM (MX) has its pin at the bottom of its keepout, where the rule served (394.0 ps).
- The upper net ``clknet_3_5_0_u_bcast_pipe/seed_centre_clk`` runs from ``clkbuf_3_5_0`` (156.6, 162.1 um) to the two leaf drivers that the balance stage moved 79.8 um to their registers (111.2 and 113.2, 198.5 um).
  The global route stage asks for M6 and M7 on clock nets, yet the net's guides held 8 boxes on M4 and 4 on M5, and it was routed 120.3 um long, 18.4% on M6 and M7 (M4 45.1, M5 52.5, M6 6.0, M7 16.1 um, 71 vias).
  Six other upper nets over 30 um ran under 85% on M6 and M7, two of them under 40% (``clknet_1_1_0_u_station1/data_clk``, ``clknet_1_1__leaf_u_bcast_pipe/centre_clk``).
- The ECO's skew step gave the two leaf drivers SLVT and then had nothing more to swap: the latest register went only from 523.5 to 515.1 ps.

Bus routes: the 82 port nets that rise more than they run had guides one or two gcells wide (0.57 um, about nine M7 tracks each) at the die edge, where the engine leaves M7 as the only vertical layer.
35 of them share that band at each south corner.
The router ran them off their guides in steps between M6 and M7: ``clu_out_data[17]`` ran 20.4 um for 12.4 um straight with 29 vias, as far as 1.9 um outside its guide.

Fixes (commit 842dfe7)
----------------------

- ``flow/btag_top/cts.tcl``: a tree buffer whose point falls inside a macro keepout goes to the keepout's nearest edge.
- ``flow/btag_top/guides.tcl`` (``upper_clock_guides``), read by the global-route stage and the ECO: each upper register-tree net whose pins spread over 8 gcells or more gets a comb of guides on M6 and M7, a trunk through the driver's gcell and a tooth to each load, with a drop on every layer at each pin.
- ``flow/btag_top/setup.tcl`` (``bus_guides``): the rising port nets' bands are 4 gcells wider on each side, clipped at the die edge.
- ``flow/btag_top/eco_hold.tcl``: a late leaf whose driver is already at SLVT goes on to its parent buffers up to the clock gate or the H-tree, each swap timed over every register below it; no swap may bring a top register earlier than the earliest of the round; the limit is 90 ps over the earliest top register (92 before).

Trials on run r18's databases
-----------------------------

Each trial ran the changed stage's script on a copy of r18 call 2's database in a folder of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - r18 call 2
     - with the fix
   * - tree stage on ``placed.odb``: ``g_buffer[1]``'s clock at SS (placement estimate)
     - 423.2 ps (377.4 wanted), buffer 49 um from the pin
     - 380.2 ps, buffer 2.4 um from the pin; ``g_buffer[0]`` 386.7 ps (385.3)
   * - global route on ``balanced.odb``
     - setup +6.0 ps, hold +12.5 ps at SS
     - the same; 160 upper nets given guides
   * - detailed route of that
     - 0 violations
     - 0 violations (41 min, 6 threads)
   * - ``clknet_3_5_0`` routed
     - 120.3 um, 18.4% on M6 and M7
     - 117.9 um, 98.9% on M6 and M7
   * - upper register-tree nets on M6 and M7
     - 89.4% (r18 final database)
     - 92.5%
   * - latest register of ``clknet_4_11``, detailed-routed wires extracted, SS
     - 523.2 ps
     - 490.5 ps
   * - latest top register there
     - 523.2 ps
     - 499.4 ps (``clknet_4_4`` and ``4_5`` of the same tree)
   * - cluster-bus port nets over their detour limit (``scripts/routes.py bus``)
     - 5 (final database)
     - 0 (detailed-routed database)
   * - ECO skew step on ``eco.odb``
     - latest top register 515.1 ps
     - 499.5 ps, 29 swaps (setup at SS with scan enable free -11.6 ps before and after)

The detailed-route trial used r18's tree, without the change to ``cts.tcl``.

The new top ahead of the call
-----------------------------

The top's stages from the tree on, at commit 842dfe7, ran by hand on r18's placed top and engine in a folder of their own (4 threads), about an hour ahead of the call.
Their databases match the call's stage for stage (the same SRAM clock and leaf moves in the tree and balance logs, the same ECO figures below), since the engine and the top's placement of r18 and of this call are the same and the stages repeat exactly.
Flat timing on their views (``scripts/flat_timing.sh``, function mode) gave 55 passed, 3 open (``model_edges``), 2 failed::

   PASS func SS flat_skew: skew 93.6 ps over 28979 clk registers (392.8 to 486.4 ps), limit 100 ps
   FAIL func SS flat_hold: hold WNS -0.5 ps, TNS -0.5 ps
   FAIL func FF flat_hold: hold WNS -0.4 ps, TNS -0.5 ps

The skew passes: the latest register is 486.4 ps at SS (``u_bcast_pipe/seed_data[18]``, on the leaf that was the latest in r18 at 515.1 ps), the earliest 392.8 ps (SRAM clock pin of ``u_engine_sw``).
The hold misses are on input ports:

- SS: ``seed_last`` into ``u_seed_queue/in_last_q``, +17.0 ps in the top alone and -0.5 ps flat.
  The input budgets count from the register nearest the mean clock arrival; the top alone picks it among its own registers (early arrival 387.3 ps), flat timing among the engines' too (369.7 ps).
  The ECO lifts hold to 3 ps in the top alone, so an input path at 17 ps had no margin left for that difference.
- FF: ``clu_in_data[374]`` into ``u_station0/out_data[374]``, -0.4 ps flat, although the ECO's repair gives the cluster-bus input registers 15 ps of extra hold uncertainty for the same reason; the routing of every net after the repair took that margin.

Fix (commit 0d44bf0): the ECO's hold step (``eco_hold.tcl``) lifts every hold path from a clk input port, scan left out, to 23 ps at every corner (its target of 3 ps and 20 ps for the reference register), by its threshold-voltage swaps on that path's cells, with its setup guard of 10 ps.
A first version put the 20 ps on the port registers' clock pins; it swapped 224 cells, most of them on scan hops into those registers, and was replaced.
Trial on the new top's ECO database, in two passes (the first without the cluster-bus ports): 26 cells swapped; ``seed_last`` to +20.4 ps at SS alone and ``clu_in_data[374]`` to +9.5 ps at FF alone, both still under 23 ps with no slower cell left; the three one-corner ECO checks passed; flat timing on the views written from it::

   PASS func SS flat_hold: hold WNS 11.1 ps, TNS 0.0 ps
   PASS func TT flat_hold: hold WNS 10.8 ps, TNS 0.0 ps
   PASS func FF flat_hold: hold WNS 2.9 ps, TNS 0.0 ps
   114 passed, 6 open, 0 failed

That trial ran the stage by hand; the call below ran at commit 842dfe7, before the fix, and its ECO had ended before the fix was known.

The call
--------

One ``make signoff`` at commit 842dfe7 from the empty build folder; nothing was run by hand in the clone.

.. list-table::
   :header-rows: 1

   * - stage or check
     - figure
   * - engine
     - the stages of r18 built again, with its figures; **SIGNOFF PASS cone_engine**, 28 checks
   * - top tree (243 s)
     - ``sram clock: u_event_store/g_buffer[1] ... at 380.2 ps, 377.4 ps wanted`` (423.2 ps in r18); ``g_buffer[0]`` 386.7 ps
   * - balance (766 s)
     - six leaf drivers of the ``seed_centre`` tree moved 52.6 to 88.1 um to their registers, as in r18
   * - global route (1,365 s)
     - 160 upper register-tree nets given guides on M6 and M7; 82 rising bus nets given the wider bands; setup +11.7 ps, hold +14.5 ps at SS (+6.0 / +12.5 in r18)
   * - detailed route (2,873 s)
     - 0 violations
   * - ECO (2,546 s)
     - before repair: setup +7.9 ps, hold -39.1 ps at SS; hold repair stopped at its buffer limit of 15% (RSZ-0060) and kept its buffers; after: setup +8.4 / hold +18.0 ps at SS, hold +4.8 ps at FF; every net routed again, 0 violations
   * - ECO hold step (102 s)
     - ``eco skew: 2 clock buffers given a faster flavour; top registers from 397.2 ps ... to 486.4 ps ... at SS``; no hold swap; setup +1.9 ps at SS with scan enable free (-11.6 ps in r18 call 2)
   * - ECO checks
     - SS, TT and FF passed (FF: setup 211.9 ps, hold 6.9 ps)
   * - top sign-off
     - **SIGNOFF PASS btag_top**, 29 checks: setup +1.9 ps, hold +6.9 ps, 158.5 mW, cell area 5,099.5 um2, wire 500,896 um (``runs/signoff.csv``, renewed by this call's ``--record``); ``drc`` 5,004 s, ``mutants`` 4,327 s
   * - flat timing
     - 110 passed, 6 open (``model_edges``: 20.9 / 15.0 / 11.1 ps at SS / TT / FF), 4 failed (``flat_hold`` at SS and FF, in both modes); skew 93.6 / 67.3 / 64.0 ps, insertion 486.4 ps, tap spread 6.9 ps at SS, hold buffers 7.12%, no slew or capacitance miss
   * - targets, scan shift, four-state
     - 5 passed; every chain passed; 6 passed
   * - bus routes
     - 1,026 cluster-bus port nets, 0 over 1.15 times their straight distance plus 5 um
   * - clock layers
     - H-tree 96.7% on M6 and M7, upper nets 92.2% (89.4% in r18)
   * - check-abstract
     - passed

``runs/btag_top_routed.png`` is this call's routed top.

What is open
------------

- A fresh ``make signoff`` at commit 0d44bf0 or later, as one call; the flat hold fix has only been run by hand.
- The top's setup in sign-off is +1.9 ps at SS; flat timing's worst setup path is ``u_dispatch/head`` into ``u_score_collect/slot_q[410]``.
- The ECO's hold repair reaches its buffer limit of 15%.
- ``model_edges``, as in ``signoff/pending``.
