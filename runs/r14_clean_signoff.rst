r14: closure of the top, make signoff from a clean checkout
==========================================================

This run rebuilt both levels from the frozen RTL (commit fc25c87) in a fresh clone with an empty build folder, through ``make signoff``, after the top's flow was changed to close the two checks that run r13 left open (slack and electrical) and to keep the H-tree on M6 and M7.
It also moved the slow-net split loop of the top into the shared ECO script, and checked that the engine stays signed off with it.

Calls of make signoff
---------------------

Every call was made in a clone of the repository with ``build/`` linked to a new, empty cache folder, and was stopped or ended as below.
The first five calls were made in one clone, and stopped for a fault in the flow that each showed.
That clone was lost with its machine during the fifth call, so their logs are not kept, and the figures of those calls in this record come from the notes taken at the time.

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - how it ended
   * - 1
     - f7af130
     - stopped once the engine was routed, because the top's route stage stopped with ``EST-0104`` (parasitics in an inconsistent state) at ``global_route -end_incremental``, after clock edits made in the same session
   * - 2
     - ccd3efc
     - stopped in the top's route stage, to move the clock-leaf moves and delays to a stage of their own before global route (``clock_balance.tcl``)
   * - 3
     - 4ed199f
     - stopped in the top's route stage on ``EST-0104`` again, now from the tap sizing done there; tap and bus output sizing moved into the balance stage
   * - 4
     - 5df98db
     - stopped after the top's first global route, whose west H-tree legs ran 119 and 74 um on M6 beside their 76 um on M7; straight guides for the H-tree followed
   * - 5
     - 2486125
     - engine SIGNOFF PASS (28 checks); the top was in its last detailed-route iterations when the machine was replaced
   * - 6
     - edc45e1
     - engine SIGNOFF PASS (28 checks); the top's ECO stage stopped on its own timing check (below)
   * - 7
     - 1d88233
     - see the end of this record

Engine
------

The engine's stages were rebuilt in call 6 from the frozen RTL with the split loop now in ``flow/scripts/eco.tcl``.
Its ECO found nothing to split (``eco: 0 nets split for slew``) and its final setup slack at SS is +9.1 ps, as in run r13.
Its sign-off run in call 6::

   PASS  gatesim      20 of 20 items passed, 2162 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  mutants      2 of 2 items passed, 2525 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new ``goals`` check holds the die to the locked outline: 15,041.9 um2 against 15,050.

Top: the leaf driver moved after the extraction
-----------------------------------------------

In run r13 the ECO moved four clock-leaf drivers and delayed one port register after the extraction that its hold repair timed, and the scan hop ``u_bcast_pipe/seed_data[119]`` to ``u_port_se/bc_data[149]/SI``, launched through the moved ``clkbuf_4_4__f_u_bcast_pipe/seed_centre_clk``, read -6.4 ps at FF in sign-off.
Every edit that moves a cell or changes the clock now runs in a stage of its own between the tree and global route (``flow/btag_top/clock_balance.tcl``), with the three corners loaded and the wires estimated first from placement and then from a global route of its own.
Global route and the ECO only repair.
The balance stage of call 6::

   balance: mean clk arrival ss 423.5 tt 315.8 ff 254.8 ps, 1468 port registers
   balance: u_track_ingress/in_last_q$_DFF_P_/CLK delayed by BUFx4_ASAP7_75t_R from ss 388.6 tt 293.9 ff 241.1 to ss 407.3 tt 306.2 ff 249.4 ps
   balance: leaf clknet_4_4__leaf_u_bcast_pipe\/seed_centre_clk reads 82.0 ps at TT, driver clkbuf_4_4__f_u_bcast_pipe/seed_centre_clk moved 73.2 um to its 11 sinks
   balance: leaf clknet_4_5__leaf_u_bcast_pipe\/seed_centre_clk reads 103.0 ps at TT, driver clkbuf_4_5__f_u_bcast_pipe/seed_centre_clk moved 83.6 um to its 15 sinks
   balance: taps at {nw 191.4} {ne 190.4} {sw 191.5} {se 190.9} ps
   balance: 85 cluster-bus port buffers sized
   balance ss: setup -25.7 ps, hold 0.7 ps

The ECO ends with ``flow/btag_top/eco_check.tcl``: the routed ECO database is extracted again and timed one corner a session, and the stage stops when setup or hold reads more than 4 ps worse than the repair's own figure at that corner.

Top: the ECO's routing moved hold by 11 ps
------------------------------------------

In call 6 the ECO's repair left these figures, and the check on the final wires stopped the stage at TT::

   eco ss: setup 36.2 ps, hold 15.1 ps after
   eco tt: setup 153.3 ps, hold 15.0 ps after
   eco ff: setup 201.8 ps, hold 6.0 ps after
   eco: 6214 nets changed, every net routed again
   eco check ff: setup 204.1 ps (repair 201.8), hold 2.1 ps (repair 6.0), 0 slew violations
   eco check tt: setup 139.1 ps (repair 153.3), hold 4.2 ps (repair 15.0), 0 slew violations
   Error: eco_check.tcl, 47 eco check tt: the final wires read more than 4 ps worse than the repair

The worst hold endpoint at TT was the scan hop ``u_seed_queue/g_slot[1].g_entry[1].entry_q[6]`` to ``u_bcast_pipe/beat_data[63]/SI``, a net that the ECO did not touch.
Its three pins and its length (58.3 um before, 58.7 um after) were the same, but the ECO had taken off every wire and routed the block again from the guides, and the net came back with 8.0 fF against 13.1 fF, its wire delay fell from 17.7 to 10.2 ps, and its slack at TT from 21.4 to 4.2 ps.
A three-corner session and a one-corner session on the same final wires read the same 4.2 ps, so the difference lies in the wires, not in the analysis.
Flat timing of this database (both netlists and SPEFs, run by hand on a copy) read hold -1.3 ps at SS on the same hop, so sign-off would have failed.
The hold repair had also reached its limit of 10% new buffers (``RSZ-0060``, 3,543 hold buffers), with +6.0 ps left at FF.

The fix (commit 1d88233) takes the wires off only the nets whose pins changed or whose cells were moved or resized, and leaves every other net on the route that the repair timed.
Should the router stop on the kept wires, the stage takes off every wire and routes the block again, and says so.
The edit of ``guides.tcl`` in the same commit, a comment only, changed the route stage's content stamp, so call 7 ran global and detailed routing again as well.

Top: keeping the wires crashed the router
-----------------------------------------

Call 7 ran the ECO with the wires of the unchanged nets kept.
The repair was that of call 6, and the detailed router then broke 210 nets and stopped::

   eco: 6214 nets changed and routed again, the rest keep their wires
   eco: 1036 nets given straight guides
   Error: checkConnectivity break, net port_cfg_data\[9\]
   Error: checkConnectivity break, net scan_in[12]
   Command terminated by signal 11

This is the failure that made the engine's ECO route every net again in run r08.
The router keeps wires around a few new cells, but not around the 3,562 that this repair adds (3,543 hold buffers and 19 repeaters).
The change was taken back (commit d6984b2), so the flow is that of call 6 again.

Sign-off checks on the stopped ECO database
-------------------------------------------

Sign-off's slack and electrical checks were run by hand (``--only slack,electrical``) on a copy of the ECO database of call 6, the one that the ECO's check stopped, to learn where the top stands.
This is not a sign-off of the design::

   FAIL  electrical   13 of 14 items passed, 126 s
         fail pending/*: nothing fails under the pending row btag_top:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 126 s
         fail hold/func/SS: -0.001271 ns (at least 0), u_seed_queue/g_slot[1].g_entry[1].entry_q[6]$_DFF_P_/QN to u_bcast_pipe/beat_data[63]$_DFF_P_/SI; 1 of 15964 endpoints miss

.. list-table::
   :header-rows: 1

   * - check
     - r13 (sign-off)
     - r14, call 6 ECO database (by hand)
   * - setup at SS
     - +26.7 ps
     - +24.6 ps
   * - hold at SS, TT, FF
     - +1.5, -1.0, -6.4 ps
     - -1.3, +4.2, +2.1 ps
   * - worst hold endpoint
     - ``u_port_se/bc_data[149]/SI`` (FF)
     - ``u_bcast_pipe/beat_data[63]/SI`` (SS)
   * - slew at SS
     - 18 pins over 320 ps, worst ``input6230/A`` 625.6 ps
     - none over, worst ``output7059/A`` 286.3 ps
   * - slew at TT and FF
     - 8 pins over at each
     - none over, worst 250.8 and 249.3 ps
   * - capacitance
     - pass
     - pass, worst 19.3 fF against 23.04 fF

The electrical check now passes, so its pending row is dropped.
The slack check fails on one endpoint by 1.3 ps, the scan hop that the ECO's check had flagged at TT.

The placement of that database, by module, is in ``btag_top_r14_eco.png``; the engine's routed picture, ``cone_engine_routed.png``, is made from the engine's final database of call 6 (``scripts/layout_image.tcl``).

Cluster-bus port nets
---------------------

In run r13, 413 of the 512 ``clu_in`` port nets ran longer than 120 um, and the worst, ``clu_in_data[353]``, ran 329.7 um against 109.3 um straight (73.8 um on M2, 57.1 on M3, 23.1 on M4, 8.9 on M5, 109.2 on M6, 57.7 on M7, 69 vias) to its port buffer ``input6230``, whose input read 625.6 ps of slew.
The 18 pins over the limit all lay at the ends of such detours.
Routed alone, with no other net in the block, the 1,026 port nets still took 190,516 um in global route, and the router's capacity map over the engines read 6 of 9 M6 tracks in use against 3 of 9 over the spine, so the detours came from the router's own cost over the engines and not from other nets.
Straight guides on M6 for every port net (``bus_guides``) then gave 104,448 um for the same nets, with no violation.
The r13 database was lost with the first clone, so the length, layers and vias of the other 17 of the 18 nets were not kept.

``scripts/routes.py bus`` on the routed top of run r14 (call 6, before the ECO) read every one of the 1,026 nets within 1.15 times its straight distance plus 5 um.
The four nets that were worst in r13 each ran 109.2 to 109.3 um, 108.7 um of it on M6, with 5 vias.
After the ECO's routing of every net again, one short net went over the limit by 0.6 um: ``clu_in_data[17]``, 19.9 um against 12.4 um straight, on six layers with 23 vias.
Its slew is well inside the limit, but it would fail ``make bus-routes``.

H-tree by layer
---------------

``scripts/routes.py clock`` on the same databases (before the ECO, and after its routing)::

   htree 14 nets, 735.9 um, 97.2% on M6 and M7: M1 0.0 M2 4.6 M3 4.8 M4 9.0 M5 2.1 M6 113.2 M7 602.0
   upper 291 nets, 6091.7 um, 89.6% on M6 and M7: M1 0.0 M2 115.1 M3 170.2 M4 158.9 M5 187.4 M6 1644.0 M7 3816.2
   htree 14 nets, 734.0 um, 96.9% on M6 and M7: M1 0.0 M2 4.7 M3 5.1 M4 11.2 M5 2.1 M6 109.2 M7 601.8

Each leg and trunk net lies 96.2% to 99.7% on M6 and M7 (97.6% for the centre), against legs of 119 and 74 um on M6 in the first global route before the H-tree guides.
The specification's Clock tree section gives the table for each net.
Among the upper register-tree nets, the root of ``u_bcast_pipe/seed_centre_clk`` (45.7 um) runs on M4 and M5, and a few short roots of the seed-queue entry gates run below M6.

Taps and skew
-------------

Flat timing (``scripts/flat_timing.sh`` of commit 351421f, by hand on a copy of the ECO database of call 6 with both levels' SPEFs):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - tap spread
     - 16.2 ps (``u_engine_sw`` 214.2 to ``u_engine_nw`` 230.5)
     - 9.7 ps
     - 20 ps
   * - skew across the hierarchy
     - 91.7 ps
     - 74.2 ps
     - 100 ps
   * - insertion
     - 478.1 ps
     -
     - 595 ps
   * - hold, flat
     - -1.3 ps (the scan hop above)
     - +1.9 ps
     - 0
   * - setup, flat
     - +9.1 ps
     - +203.3 ps
     - 0

The taps read within 1.1 ps on the balance stage's global route, and 16.2 ps apart at SS once extracted after the ECO's routing, so the tap balance on a global route no longer holds to extraction as it did in run r13 (0.6 ps); this is not yet traced.

Engine views against flat timing
--------------------------------

The same flat run set the top timed with the engine's Liberty views against the flat netlists at every engine interface.
The views read hold up to 21.0 ps better at SS (``bc_*`` of ``u_engine_sw``, 95.8 ps against 74.8 ps) and 11.0 ps at FF (``score_*`` of ``u_engine_sw``), and setup up to 83.5 ps better at ``scan_*`` of ``u_engine_nw``.
Sign-off times the top with these views, so its figures at the engine edges are optimistic by as much; flat timing reads every engine edge met with at least 21.0 ps of hold (``score_*`` of ``u_engine_se`` at FF).
The views are written with uncertainty and derates taken out, so the engine's own clock and data paths escape the top's 5% derate, which would account for about 11 ps of hold at SS on a 216 ps engine clock; this was not confirmed, and ``model_edges`` is listed as open.

What is open, and the attempts at the top's hold
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what it did
     - what limited it
   * - r13
     - ECO moved clock leaves after its extraction
     - the hold repair timed the old leaves: -6.4 ps at FF in sign-off
   * - r14, call 6
     - every clock edit before global route; the ECO only repairs, then routes every net again
     - the routing again moved untouched nets: -1.3 ps at SS on one hop, stopped by the ECO's check
   * - r14, call 7
     - the ECO keeps the wires of unchanged nets
     - the router broke 210 nets and crashed around 3,562 new cells

A second, small hold round (trial)
----------------------------------

A trial on a copy of the stopped ECO database of call 6 tried a second ECO round after the routing of every net: extraction, hold repair with 4 ps of margin at the three corners, and routing of only the changed nets with every other wire kept.
Four endpoints were under 4 ps, and the repair changed six nets::

   round2 ss: setup -16.0 hold -1.3 before
   round2 ff: setup 203.0 hold 1.2 before
   round2: 4 endpoint paths under 4.0 ps over the three corners
   round2 ss: setup -16.0 hold 10.1 after repair
   round2 ff: setup 203.0 hold 8.2 after repair
   round2: 6 nets changed and routed again, the rest keep their wires

With only six nets to route, the detailed router's first pass over the kept wires reported more than a million violations (``Completing 90% with 1057586 violations``) and then broke 277 nets (``checkConnectivity break``) and ended, as in call 7.
So the router fails on this block's kept wires whatever the size of the change.

Two more trials on the routed database of call 6, with no edit at all, found the cause.
After ``global_route -start_incremental`` and ``-end_incremental`` (32,890 of 32,896 nets keep their guides), one iteration of ``detailed_route`` over the kept wires ran 7.5 minutes with no violation (``Completing 100% with 0 violations``).
With ``extract_parasitics`` run in the same session before it, the same iteration read 474,752 violations at 40%.
The extraction that the ECO runs in its own session, and not the new cells, makes the router reject the kept wires, and this is likely also what stopped the engine's ECO on kept wires in run r08.
The three-corner session also read setup at SS at -16.0 ps on the rerouted wires, against +24.6 ps in sign-off's one-corner run; that difference was not traced, and it would stop the ECO's check at SS as well.

Next steps
----------

- Extract the routed top in a session of its own and let the ECO read only the SPEF, so that its routing can keep the wires of unchanged nets. A trial of the call 7 ECO that read the SPEF of the routed top from a file, with no extraction in its session, kept the wires: its router went from 3,497 violations after the first iteration to 284 after the second, against 2,327 for the routing of every net. Its third iteration then stopped on ``[ERROR DRT-1231] Pin u_bcast_pipe/beat_data\[115\]$_DFF_P_/SE does not have access point``, and the trial's fallback routed every net again, so it was stopped. The ECO should take the wires off the net of such a pin and run the router again, rather than fall back to routing the whole block.
- Repair hold at global route with enough margin for the shift to extraction (-27.6 ps before repair and -22.6 ps at FF after the first extraction), so that the ECO adds few cells and its routing of every net again moves little.
- Trace the tap spread after the ECO (16.2 ps at SS against 1.1 ps at the balance stage's global route) and the three-corner session's setup at SS (-16.0 ps against +24.6 ps in sign-off).
- Rerun ``make signoff`` from a clean checkout once the top's ECO passes its own check.
