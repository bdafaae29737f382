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
