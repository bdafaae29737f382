r16: engine inputs within their slew limit, straight corner bus nets, taps timed on straight wires
==================================================================================================

This run went on in the clone and build folder of run r15 (a fresh clone, ``build/`` linked to an empty cache folder before r15's first call), with four more calls of ``make signoff``.
It fixed the one net that failed ``make bus-routes`` in r15, a slew fault inside the engines that a new check found, and a fault of the top's balance stage that the rebuild showed.
The last call ran to its end; both levels signed off, and two checks of flat timing failed (below), so ``make signoff`` ended with ``Error 1``.

Calls of make signoff
---------------------

Each call took up the stages of the one before whose inputs were unchanged.

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - how it ended
   * - 3
     - 44fab07
     - stopped by hand after the top's ECO stage, which passed with every cluster-bus port net within its limit, to take the engine views' slew limits (below)
   * - 4
     - 0a7e88e
     - stopped at once on its own error: the new view writer found the engine's clock driving an SRAM in the placed views, for which it then had no limit
   * - 5
     - 0feb0d0
     - stopped by hand in the top's route stage, after its balance stage had sized three H-tree legs down to a north-west tap that its global route had sent round (below)
   * - 6
     - dd4ae8c
     - ran to its end: SIGNOFF PASS cone_engine (28 checks), SIGNOFF PASS btag_top, and the project's checks below

Call 6 redid the engine's views and sign-off, and every top stage from synthesis on, since the engine's views changed.

The cluster-bus detour
----------------------

In r15 the ECO's routing of every net took ``clu_in_data[17]`` over M3 to M7 with 23 vias, 19.9 um for 12.4 um straight (limit 19.3 um).
Its pin stands on the die's west edge beside the south-west engine, and its port buffer ``input6037`` 11.8 um below it in the rows under the engine, at nearly the same x; 34 other nets climb the same 2 um at that corner, and 82 nets in all, at the four corners, rise more than they run.
``bus_guides`` gave each of them one run on M6, a horizontal layer, so the router had no vertical layer inside its guides for the rise.
``corner_bus_guides`` (``flow/btag_top/guides.tcl``) adds M5 and M7 over the box from pin to buffer for those 82 nets, in the ECO (commit 44fab07) and in the global-route stage (commit 0a7e88e).

.. list-table::
   :header-rows: 1

   * - ``make bus-routes`` figure
     - r15, call 2 (ECO)
     - r16, call 3 (ECO on r15's routed database)
     - r16, call 6 (final)
   * - ``clu_in_data[17]``
     - 19.9 um, 23 vias (FAIL)
     - 13.1 um, 9 vias
     - 13.9 um, 13 vias
   * - nets over their limit
     - 1 of 1,026
     - 0
     - 0
   * - all 1,026 nets
     - 104,447.7 um, 6,802 vias
     - 104,465.4 um, 6,938 vias
     - see ``make bus-routes`` below

Slew at the engines' inputs
---------------------------

Flat timing now counts every pin over its cell's Liberty slew or capacitance limit, the cells inside the engines included (``flat_slew``, ``flat_capacitance``, commit 3dd8420).
On r15's hand-off views and SPEFs it failed at SS::

   FAIL func SS flat_slew: 18 pins over their cell's max slew, the worst u_engine_nw/hold3511/A (slack -406.2 ps)

All 18 are buffers behind the ``scan_in`` pins of the two north engines (``u_engine_nw`` 8, ``u_engine_ne`` 10).
``scan_in[13]`` of the top was buffered once at the die's south edge (``wire1549``, a BUFx12f at 110.7, 0.9 um) and then ran 258 um up to ``u_engine_nw/scan_in[13]`` at 107.0, 259.4 um: 242.0 ps of wire and 725.9 ps of slew at the engine pin.
No level's check saw it: ``write_timing_model`` gives the view's pins no ``max_transition``, so neither the top's repair nor its sign-off checked the engine's input pins, and the engine's own sign-off drives its inputs with a BUFx4.
The view writer (``write_block_view`` in ``flow/scripts/views.tcl``, commits 3dd8420 and 0feb0d0) now gives each input pin of a view the smallest ``max_transition`` of the cells it drives at the view's corner: 320 ps for the standard cells, 227 ps where the engine's clock still drives its SRAMs in the placed views.
The top's placement then found 700 slew violations where r15's found 652, and in call 6 ``u_engine_nw/scan_in[13]`` is driven by ``place6032``; flat timing reads no pin over its limit at any corner (below).

The balance stage and the H-tree
--------------------------------

In call 5 the balance stage timed the taps on its own global route, which sent ``htree_leg_nw_net`` 50 um round through the spine (38 guides on M6 against 15 in r15)::

   balance: taps at {nw 224.7} {ne 189.4} {sw 190.1} {se 189.7} ps
   balance: htree_leg_ne sized to BUFx3_ASAP7_75t_R, tap 223.6 ps
   balance: htree_leg_sw sized to BUFx3_ASAP7_75t_R, tap 225.6 ps
   balance: htree_leg_se sized to BUFx4_ASAP7_75t_R, tap 225.0 ps

The global-route stage gives the H-tree straight guides on M6 and M7, so the detailed router would have run that leg straight and left the north-west tap about 34 ps early.
Since commit dd4ae8c the taps are timed on the placement estimate with the clock nets at M7's RC, which is what the straight guides build; in call 6 they read 184.5 to 185.0 ps and no leg was sized.
Flat timing read the tap spread at 4.7 ps at SS and 4.6 ps at FF (r15: 16.2 and 9.7).

Engine
------

The engine's stages up to its routed database were those of r15; its views were written again with the input limits (363 of 370 inputs; the two supply pins and five unused bits get none) and are otherwise identical to r15's.
Its sign-off in call 6::

   PASS  drc          3 of 3 items passed, 1786 s
   PASS  gatesim      20 of 20 items passed, 1794 s
   PASS  mutants      2 of 2 items passed, 2077 s
   SIGNOFF PASS cone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top: the stages
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15, call 2
     - r16, call 6
   * - slew violations found by placement's last timing-driven repair
     - 652
     - 700
   * - global route after repair, setup / hold at SS
     - +16.9 / +13.0 ps
     - +17.5 / +11.3 ps
   * - global route after repair, hold at FF
     - -4.3 ps
     - +7.7 ps
   * - detailed route
     - 0 violations
     - 0 violations (2,759 s)
   * - ECO repair, hold at SS / TT / FF after
     - +15.1 / +15.0 / +6.0 ps (stopped at its buffer limit, RSZ-0060)
     - +24.8 / +18.3 / +15.0 ps (1,520 hold buffers)
   * - ECO's hold step on the final wires
     - 3 swaps; +10.1 / +11.5 / +5.1 ps
     - 1 swap (``input6517`` to RVT); +25.1 / +13.7 / +0.1 ps
   * - ECO check, hold at SS / TT / FF
     - +10.1 / +11.5 / +6.0 ps
     - +25.1 / +13.1 / +1.0 ps

The hold step left ``u_station0/out_data[509]$_DFF_P_/D`` at +0.1 ps at FF in its own session: both cells on the path (``input6517`` and ``hold11035``) were RVT already, so no slower flavour was left.
Its port net ``clu_in_data[509]`` is one of the corner nets, now 21.0 um on M7 from its pin to ``input6517``.

Top sign-off
------------

The top's sign-off run of call 6::

   PASS  electrical   13 of 13 items passed, 510 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  gatesim      20 of 20 items passed, 2253 s
   PASS  mutants      2 of 2 items passed, 4830 s
   PASS  drc          3 of 3 items passed, 5391 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS btag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's reports)
     - r15, call 2
     - r16, call 6
   * - setup at SS, func
     - +24.6 ps
     - +24.1 ps
   * - hold, worst over the corners
     - +6.0 ps (FF)
     - +1.0 ps (FF, ``u_station0/out_data[509]``)
   * - worst slew at SS
     - 286.3 ps at ``output7059/A``
     - 288.8 ps at ``output7644/A`` (limit 320); the engines' input pins are now checked too
   * - IR drop, VDD and VSS
     - 1.35% and 1.49%
     - 1.35% and 1.50% (limit 2%)
   * - power
     - 157.9 mW
     - 158.2 mW
   * - cell area
     - 4,964.3 um2
     - 5,033.2 um2

``runs/signoff.csv`` was renewed by both sign-off runs (``--record``); the engine's figures came out unchanged.

Checks of the project
---------------------

The third part of ``make signoff`` ran ``make -k flat-timing targets scan-shift four-state bus-routes clock-layers check-abstract``:

- ``flat-timing``: 110 passed, 6 open, **4 failed**. Setup +9.1 ps at SS, hold +8.6 ps at SS and +1.1 ps at TT; insertion 491.1 ps at SS; tap spread 4.7 ps at SS and 4.6 ps at FF; skew 69.0 ps at FF; no pin over its cell's slew or capacitance limit at any corner, the engines' cells included; hold buffers 6.80%. The six open lines are ``model_edges`` (listed in ``signoff/pending``), at most 52.6 ps of setup at SS. The four failures are two, each in both modes:

  ::

     FAIL func SS flat_skew: skew 103.7 ps over 28979 clk flops (387.4 to 491.1 ps), limit 100 ps
     FAIL func FF flat_hold: hold WNS -6.6 ps, TNS -6.6 ps

- ``targets``: 5 passed (hold buffers 6.80%, SLVT 20.35%, both plain channels 10.8 um, engine starting utilization 53.79%).
- ``scan-shift``: 147 chains passed.
- ``four-state``: 6 passed.
- ``bus-routes``: all 1,026 cluster-bus port nets within 1.15 times their straight distance plus 5 um.
- ``clock-layers``: the 14 H-tree nets 709.9 um, 96.7% on M6 and M7; the 335 upper register-tree nets 6,050.8 um, 90.5% on M6 and M7.
- ``check-abstract``: the engine's LEF passed against its GDS and database.

So ``make signoff`` ended with ``Error 1``.

The skew
~~~~~~~~

The flat skew counts the SRAMs' clock pins, which are the earliest registers: the top's event store at 387.4 ps, the engines' from 389.4 to 396.2 ps, and the first flop at 403.7 ps (all at SS).
The latest were ten flops of ``clknet_4_4__leaf_u_bcast_pipe/seed_centre_clk``, up to 491.1 ps at ``u_bcast_pipe/seed_data[97]``, and ``u_score_collect/g_word[3].upper[7]`` at 487.5 ps.
The balance stage had moved that leaf's driver 75.8 um to its ten flops but left the tree builder's dummy load ``clkload15`` where it stood, 53 um away; that wire (98.4 um in all, 26.7 fF) made the driver take 53.7 ps.
The other late register hangs 36 um from the driver of ``clkbuf_leaf_67_clock_spine_north_free_net``, whose four other flops stand within 3 um of each other.
The top session reads the same arrivals at the top's registers as flat timing (491.1 ps at ``seed_data[97]``).

The hold at FF
~~~~~~~~~~~~~~

The worst flat hold is the cluster-bus input ``clu_in_data[509]`` through ``input6517`` and ``hold11035`` into ``u_station0/out_data[509]``, -6.6 ps at FF, where the top's own sign-off reads +1.0 ps.
The input budget counts from the register nearest the mean clock arrival (``at_mean_arrival``); flat timing picks it among the engines' registers too (``u_engine_sw/u_dispatch/g_queue[0].u_queue/g_entry[1].entry_q[23]`` at 222.7 ps at FF), so every input's hold reads 7.6 ps worse there than in the top alone.
The ECO's repair had left that endpoint at +15 ps or more; the routing of every net took it to -3.5 ps, and the hold step's one swap brought it to +0.1 ps, with no slower flavour left on its path.

Fixes after the call
--------------------

- Commit 7a1e83b: a leaf driver that the balance stage moves takes the tree builder's dummy loads with it. The balance stage run alone on call 6's clock-tree database moved the dummy loads of two leaves.
- The ECO's repair gives the 514 registers behind the cluster-bus inputs 15 ps more hold uncertainty (23 ps against the SDC's 8), in that repair alone (``flow/btag_top/eco.tcl``).
- The ECO's hold step on the final wires first gives the driver of every clock leaf with a top register more than 92 ps after the earliest top register at SS the next faster threshold voltage, which changes no wire; a swap stands only with 10 ps of setup into the leaf's registers and 3 ps of hold through their outputs at every corner (``flow/btag_top/eco_hold.tcl``).

Both ECO changes were tried by hand on a copy of call 6's routed database, as the stage runs them (``eco.tcl``, ``eco_hold.tcl``, then ``eco_check.tcl`` at each corner), and the result timed flat with the engine's views and SPEFs of call 6 (``scripts/flat_timing.sh`` at SS and FF, func mode).
The top's final stage and sign-off were not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - call 6
     - trial
   * - hold buffers of the ECO's repair
     - 1,520
     - 2,405
   * - hold at SS / TT / FF after the routing of every net (top alone)
     - +15.8 / +7.4 / -3.5 ps
     - +23.2 / +17.2 / +10.4 ps
   * - hold step
     - 1 swap; ``u_station0/out_data[509]`` left at +0.1 ps
     - none needed; 4 leaf drivers to SLVT, the latest top register from 490.0 to 482.9 ps
   * - ECO check, hold at SS / TT / FF
     - +25.1 / +13.1 / +1.0 ps
     - +23.2 / +17.2 / +10.4 ps
   * - flat skew at SS / FF
     - 103.7 / 69.0 ps (FAIL at SS)
     - 94.4 / 66.1 ps
   * - flat hold at SS / FF
     - +8.6 / -6.6 ps (FAIL at FF)
     - +10.8 / +5.4 ps
   * - flat setup at SS
     - +9.1 ps
     - +9.1 ps
   * - flat hold-buffer share
     - 6.80%
     - 7.18%
   * - pins over their slew limit, flat
     - 0
     - 0

The whole flow of the commit after this record, with the dummy-load fix in the balance stage, has not run in ``make signoff``.
