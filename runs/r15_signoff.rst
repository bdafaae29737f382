r15: both levels signed off, make signoff from a clean checkout
================================================================

This run rebuilt both levels from the frozen RTL (commit fc25c87) in a fresh clone with an empty build folder, through ``make signoff``, after the top's ECO gained a hold step on its final wires (``flow/btag_top/eco_hold.tcl``).
It closes the one hold endpoint that run r14 left at -1.3 ps at SS.

Calls of make signoff
---------------------

Both calls were made in one clone of the repository with ``build/`` linked to a new, empty cache folder.
Each stage is redone only when the content of its inputs changes, so the second call took up the stages of the first whose scripts were unchanged.

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - how it ended
   * - 1
     - 4986105
     - stopped by hand once the engine's routed views were written (the engine's sign-off and the top's clock-tree stage had just started), to take the ECO's hold step of commit 1e25c89 before the top's ECO was reached
   * - 2
     - 1e25c89
     - ran to its end: SIGNOFF PASS cone_engine, SIGNOFF PASS btag_top, and the project's checks (below)

Call 2 redid nothing of the engine up to its views and nothing of the top up to placement; it ran the engine's sign-off and every top stage from the clock tree on.
Commit 1e25c89 differs from 4986105 only in the top's ECO stage (``eco_hold.tcl`` new, ``eco.tcl`` and ``eco_check.tcl`` in comments, the stage's recipe) and in ``signoff/pending``.

Engine
------

The engine's stages gave the results of run r14's sixth call, setup +9.1 ps at SS, and its views were identical in size to those of r14.
Its sign-off in call 2::

   PASS  slack        36 of 36 items passed, 993 s
   PASS  drc          3 of 3 items passed, 2360 s
   PASS  mutants      2 of 2 items passed, 2676 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top: the stages up to the ECO
-----------------------------

The top's stages repeated those of run r14's sixth call figure for figure, at six threads: the balance stage (taps at 191.4, 190.4, 191.5 and 190.9 ps on its global route, 85 cluster-bus port buffers sized), the global-route stage (setup +16.9 ps and hold +13.0 ps at SS, hold -4.3 ps at FF after repair) and the detailed route (0 violations).
The ECO's repair also repeated r14's::

   eco ss: setup 4.9 ps, hold -17.9 ps before
   eco ff: setup 201.8 ps, hold -22.6 ps before
   [INFO RSZ-0046] Found 2666 endpoints with hold violations.
   eco: hold repair stopped: RSZ-0060
   eco ss: setup 36.2 ps, hold 15.1 ps after
   eco tt: setup 153.3 ps, hold 15.0 ps after
   eco ff: setup 201.8 ps, hold 6.0 ps after
   eco: 6214 nets changed, every net routed again

Top: hold on the final wires
----------------------------

Routing every net again moved the hold of untouched nets, as in r14.
The new step read the routed database with the wires extracted after that routing, found three endpoints under its 3 ps target, and gave one cell on each path the next slower threshold voltage; cells keep their footprint and pins, so no wire changed::

   eco hold ss: setup -16.0 ps, hold -1.3 ps before
   eco hold tt: setup 139.1 ps, hold 4.2 ps before
   eco hold ff: setup 203.0 ps, hold 1.2 ps before
   eco hold: round 1, 3 endpoints under 3.0 ps
   eco hold: u_seed_queue/g_slot[1].g_entry[1].entry_q[6]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_bcast_pipe/beat_data[63]$_DFF_P_/SI
   eco hold: input6170 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_station0/out_data[29]$_DFF_P_/D
   eco hold: input6182 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_station0/out_data[30]$_DFF_P_/D
   eco hold: 3 cells given a slower flavour
   eco hold ss: setup -16.0 ps, hold 10.1 ps after
   eco hold tt: setup 139.1 ps, hold 11.5 ps after
   eco hold ff: setup 203.0 ps, hold 5.1 ps after
   eco check ff: setup 204.1 ps (repair 203.0), hold 6.0 ps (repair 5.1), 0 slew violations
   eco check tt: setup 139.1 ps (repair 139.1), hold 11.5 ps (repair 11.5), 0 slew violations
   eco check ss: setup -11.4 ps (repair -16.0), hold 10.1 ps (repair 10.1), 0 slew violations

The setup figure at SS in the ECO's own sessions (-16.0 ps with three corners loaded, -11.4 ps with one) is not sign-off's +24.6 ps, and the difference that run r14 left untraced is now traced: the ECO's sessions lift the case analysis on ``scan_en`` under the func SDC, so that both modes are repaired, and the worst setup endpoints are then the scan-enable pins of ``u_score_collect/score_data[*]`` (``score_data[11]/SE`` at -11.38 ps in ``eco_check_ss_setup.rpt``), timed against the func budget of ``scan_en``.
Sign-off times scan enable only in the shift mode with its own SDC, where the worst setup is +513.9 ps.
The step's setup guard (10 ps through the swapped cell's output at every corner) reads the same sessions, so it only errs on the cautious side.

Top sign-off
------------

The top's sign-off run of call 2::

   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  ir           2 of 2 items passed, 2299 s
   PASS  gatesim      20 of 20 items passed, 2724 s
   PASS  mutants      2 of 2 items passed, 5403 s
   PASS  drc          3 of 3 items passed, 5967 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS btag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's reports)
     - r14, call 6 ECO database (by hand)
     - r15, call 2
   * - setup at SS, func
     - +24.6 ps
     - +24.6 ps
   * - hold at SS, TT, FF
     - -1.3, +4.2, +2.1 ps
     - +10.1, +11.5, +6.0 ps
   * - worst hold endpoint at SS
     - ``u_bcast_pipe/beat_data[63]/SI``
     - ``u_bcast_pipe/read_data_q[60]/SI``, a scan hop from ``u_seed_queue``
   * - worst slew at SS
     - 286.3 ps at ``output7059/A``
     - 286.3 ps at ``output7059/A`` (limit 320)
   * - IR drop, VDD and VSS
     - not run
     - 1.35% and 1.49% (engine 0.47%)
   * - die
     - 84,657.9 um2
     - 84,657.9 um2 (locked 84,700)

``runs/signoff.csv`` was renewed by both sign-off runs (``--record``); the engine's figures came out unchanged.

Checks of the project
---------------------

The third part of ``make signoff`` ran ``make -k flat-timing targets scan-shift four-state bus-routes clock-layers check-abstract``:

- ``flat-timing``: 102 passed, 6 open, 0 failed. Setup +9.1 ps at SS (func), hold +5.7 ps at SS and +5.4 ps at FF, insertion 478.1 ps, skew 91.7 ps at SS and 74.2 ps at FF, tap spread 16.2 ps at SS and 9.7 ps at FF, hold across every engine edge at least +21.0 ps, hold buffers 6.54% of the flat standard-cell area. The six open lines are ``model_edges`` (listed in ``signoff/pending``), at most 83.5 ps at SS and 87.1 ps at FF, both setup at ``scan_*`` of ``u_engine_nw``. Excerpts are in ``r15_flat_timing.txt``, and ``doc/engine_edges.rst`` was generated again from these reports.
- ``targets``: 5 passed (hold buffers 6.54%, SLVT 20.45%, both plain channels 10.8 um, engine starting utilization 53.79%).
- ``scan-shift``: 147 chains passed (24 of the engine, 123 of the top).
- ``four-state``: 6 passed.
- ``clock-layers``: the 14 H-tree nets 734.0 um, 96.9% on M6 and M7; the 291 upper register-tree nets 6,091.4 um, 89.5% on M6 and M7.
- ``check-abstract``: the engine's LEF passed against its GDS and database.
- ``bus-routes``: **failed**. 1,025 of the 1,026 cluster-bus port nets run within 1.15 times their straight distance plus 5 um; ``clu_in_data[17]`` runs 19.9 um against 12.4 um straight (limit 19.3 um), on M3 to M7 with 23 vias, to its port buffer ``input6037``. The ECO routes every net again, and this short net came back with a jog over five layers, as in run r14's sixth call. Its slew is inside the limit (the electrical check passed), but the check fails, so ``make signoff`` ended with ``Error 1``.

The same script on the call's routed database, before the ECO, passes all 1,026 nets; there ``clu_in_data[17]`` ran 14.3 um (0.7 on M2, 6.8 on M3, 2.8 on M5, 1.8 on M6, 2.1 on M7, 17 vias).
The net is one of the shortest (its pin lies 12.4 um from its buffer), so its straight guide is little more than the drop at the buffer, and the router's second pass over the whole block put 5.6 um more on M6 and M7 and 6 more vias.
Run r14's sixth call gave the same 19.9 um after its ECO.

So both levels are at SIGNOFF PASS from one ``make signoff`` call, and the project's checks pass except ``bus-routes`` on one net.
Holding that net to its straight guide through the ECO's routing needs another ECO stage run and sign-off (about three hours), which did not fit in this session.

The top's LEF against its GDS and database
------------------------------------------

``make check-abstract-top-fault`` (which first runs ``make check-abstract-top``) was run in the same clone after the top's views were written, beside the top's sign-off run.
It passed on the routed top in 447 s (peak 4.6 GB): the LEF SIZE, the database and the GDS cell all measure 274.320 x 308.610 um, its 1,690 pins (662 signal pins on M5, the 1,026 cluster-bus pins on M6, the supply pins on M1, M2, M8 and M9) match the database's terminals, and the obstruction covers M1 to M9 and every shape of the GDS outside the pins, the engines' LEF shapes and the SRAMs' included.
Its fault case, the LEF without the pin ``clu_in_data[0]``, failed with ``FAIL pins: terminal clu_in_data[0] has no LEF pin``.

Trials on the databases of run r14
----------------------------------

Both trials ran by hand on copies of run r14's databases and are not stages of a make call.

Keeping the wires of unchanged nets once more, with the extraction in a session of its own and, on ``DRT-1231``, the pin's net taken off and the router started again in the same session: the router reached 284 violations in two passes and stopped on ``u_bcast_pipe/beat_data\[115\]$_DFF_P_/SE``; with ``net1666`` taken off it started again from its last state (285 violations), came to 288 after four passes, then ran twelve more passes of 2 s each at 288 without working on them, and stopped on ``[ERROR DRT-0206] checkConnectivity error``.
This was the fourth way of keeping the wires that failed on this block (r14 calls 7, the six-net trial, the SPEF-from-file trial, and this one), so the ECO routes every net again and lifts hold afterwards without touching wires.

The engine's SS view written with the SDC's derates in force (0.95 early, 1.05 late, 10% on the SRAMs) came out identical, line for line after its header, to the view written without them; the top timed with it read every engine edge as before (``bc_*`` hold of ``u_engine_sw`` 96.6 ps in the view, 75.5 ps flat, on r14's routed top).
So ``write_timing_model`` leaves on-chip variation out of the view, and ``model_edges`` stays open.

Attempts at the top's hold
--------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what it did
     - result
   * - r13
     - the ECO moved clock leaves after its extraction
     - -6.4 ps at FF in sign-off
   * - r14, call 6
     - every clock edit before global route; the ECO repairs and routes every net again
     - -1.3 ps at SS on one untouched hop; stopped by the ECO's check
   * - r14, call 7, and trials
     - the ECO keeps the wires of unchanged nets
     - the router broke nets and stopped, each time
   * - r15, call 2
     - after the routing of every net, threshold-voltage swaps on the final wires
     - +10.1, +11.5 and +6.0 ps at SS, TT and FF in sign-off
