r13: both levels from the frozen RTL, make signoff from a clean checkout
========================================================================

This run rebuilt both levels from the frozen RTL (commit fc25c87) in a clean clone with an empty build folder, through ``make signoff``: layout to GDS, hand-off views, the sign-off run of each level, flat timing and the layout targets.

Clean checkout and make signoff
-------------------------------

- The engine was built by ``make engine-final`` in the clone at commit 644ea31, whose engine inputs (RTL, engine scripts, SDC, shared scripts) are those of every later commit of this run. Its stages were not run again later: their content stamps matched.
- The first ``make signoff`` (commit 5fb182d) stopped at the top's synthesis: ``No rule to make target 'build/cone_engine/abstract/cone_engine_ss.lib'``. Only the abstract's LEF had a rule, and the Liberty views, made with it, were wanted first. Commit 684d07b gives them a rule that names the LEF, and a dry run in a fresh clone with an empty build folder then plans the abstract ahead of the top's synthesis.
- ``make signoff`` at commit 31c6bdc, then 684d07b, built the top through routing. Its ECO stage stopped on ``[ERROR RSZ-0060] Max buffer count reached``: with 20 ps of hold margin the repair found 7,568 endpoints short and reached its limit of 5% new buffers (1,762). The target tried the stage again in each of its three steps and ended with an error.
- ``make signoff`` at commit 638a6db (margin 15 ps, limit 10%, a repair that reaches the limit keeps its buffers) ran the top's ECO, fill, GDS and views, the engine's sign-off (SIGNOFF PASS), the top's sign-off and the flat timing and targets.
- Its top sign-off was stopped after eight minutes, because ``signoff/pending`` still listed ``btag_top:clocks`` while a one-corner check of the rebuilt top read every clock item within its limit, and a listed item that passes fails its check. ``make signoff-btag_top`` was then run again by hand at commit 205437b, which drops the row. So the target as a whole ended with an error, and each of its steps has run to its end on the commits named here.

Engine
------

Synthesis of the frozen RTL gave 35,669 cells (35,583 in run r12, from the assertion enables only).
The engine's sign-off run at commit 638a6db::

   PASS  gatesim      20 of 20 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 1952 s
   SIGNOFF PASS cone_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup WNS at SS
     - +20.9 ps
     - +9.1 ps
   * - hold WNS at FF
     - +5.2 ps
     - +5.4 ps
   * - placed cells
     - 40,440
     - 40,648
   * - clock latency, skew
     -
     - 216.8 ps, 48.8 ps
   * - static IR drop
     - 0.47%
     - 0.47%

Top: what changed before the run
--------------------------------

A trial of the new ECO on the routed top of run r12 (a copy of its routed database, not a result of its own) and the r12 sign-off reports gave the causes:

- Port budgets. The SDC's budgets count from the register nearest the mean clock arrival, and the ECO read the SDC before it extracted the wires. It counted from ``u_bcast_pipe/seed_data[100]`` (250.5 ps at FF), sign-off from ``u_ctl_port/hold_rdata_q[18]`` (230.5 ps), so ``clu_in_data[6]`` to ``u_station0/out_data[6]``, repaired to +9.7 ps, read -10.3 ps in sign-off. The ECO now extracts first, and the route stage reads the SDC after the global-route estimate (commit 688467e).
- Cluster-bus port nets. The tree stage's hold repair had put 424 buffers on the nets from the west pins to their port buffers, and the global-route stage 471; with no row over an engine they sat in the strips above and below it, and the slew repair strung repeaters along the detours (``wire13324/A`` at 537 ps). The 1,026 port nets are now kept out of repair from the tree stage on. In this run's tree database no port net has a cell other than its port buffer.
- The ECO now delays port registers more than 35 ps early (``u_track_ingress/in_last_q`` was 62.1 ps early at SS), moves the drivers of slow register clock leaves to their sinks (the worst leaf ran 88 um from its BUFx12f to 15 sinks within 4 um, and a BUFx24 there still read 102 ps at TT in the trial), splits long high-fanout nets as the engine's ECO does, repairs slew with repeaters of BUFx4 or larger (the trial's repair left a BUFx2 driving 169 um to ``scan_out[44]``'s buffer, 372 ps), sizes the bus output buffers and repairs hold with 15 ps of margin (the trial read +10.0 ps at FF in the ECO and +1.0 ps in a one-corner session of its own extraction).

Top layout
----------

Global route read +19.7 ps of setup at SS and +7.4 ps of hold at FF.
The tree stage added 93 hold buffers and the global-route stage 140 (4,231 and 429 in run r12), since no hold buffer now goes on a port net.
The ECO log::

   eco: taps at {nw 198.1} {ne 194.4} {sw 205.0} {se 205.6} ps
   eco: taps at {nw 204.6} {ne 205.1} {sw 204.2} {se 204.5} ps
   eco: mean clk arrival ss 410.1 tt 303.8 ff 243.7 ps, 1468 port registers
   eco: u_track_ingress/in_last_q$_DFF_P_/CLK delayed by BUFx4_ASAP7_75t_R from ss 357.7 tt 268.1 ff 218.1 to ss 388.3 tt 286.6 ff 229.2 ps
   eco: leaf clknet_4_4__leaf_u_bcast_pipe\/seed_centre_clk reads 110.9 ps at TT, driver clkbuf_4_4__f_u_bcast_pipe/seed_centre_clk moved 73.2 um to its 11 sinks
   eco: leaf clknet_4_5__leaf_u_bcast_pipe\/seed_centre_clk reads 93.6 ps at TT, driver clkbuf_4_5__f_u_bcast_pipe/seed_centre_clk moved 82.8 um to its 15 sinks
   eco ss: setup -2.8 ps, hold -15.4 ps before
   eco: 96 cluster-bus port buffers sized
   [INFO RSZ-0032] Inserted 2671 hold buffers.
   eco ss: setup 25.7 ps, hold 16.5 ps after
   eco ff: setup 204.4 ps, hold 15.0 ps after
   eco: 5104 nets changed, every net routed again

Top sign-off
------------

The top's sign-off run at commit 205437b::

   PASS  clocks       16 of 16 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1808 s
   PASS  gatesim      20 of 20 items passed, 1847 s
   PASS  mutants      2 of 2 items passed, 3878 s
   PASS  drc          3 of 3 items passed, 4439 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 721 s
   OPEN  slack        32 of 36 items passed, 722 s
   SIGNOFF OPEN btag_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r13
   * - slack
     - setup -0.3 ps (SS), hold -7.3 ps (SS, 3), -10.3 ps (FF, 14), all cluster-bus inputs to ``u_station0``
     - setup +26.7 ps (SS), hold +1.5 ps (SS), -1.0 ps (TT), -6.4 ps (FF), one scan hop inside the top
   * - electrical
     - 52 slew pins at SS, worst 537 ps
     - 18 slew pins at SS, 8 at TT and FF, worst 625.6 ps, every one a cluster-bus port buffer input
   * - clocks
     - port skew 62.1 ps (1 register), leaf slew 104.8 ps at TT (19 pins)
     - pass: port registers within 25.0 ps of the mean, register clock slew at most 43.9 ps at TT
   * - ir
     - 1.40% VDD, 1.51% VSS
     - 1.38% VDD, 1.49% VSS
   * - gatesim
     - final netlist stops from seed 1
     - pass, 20 of 20
   * - levels
     - engine report older than its RTL
     - pass
   * - spine placed cells
     - 31,668
     - 33,891

The cluster-bus inputs, which held every hold miss of run r12, meet hold at every corner.

Flat timing and targets
-----------------------

::

   PASS func SS flat_setup: setup WNS 9.1 ps, TNS 0.0 ps
   PASS func SS flat_hold: hold WNS 1.5 ps, TNS 0.0 ps
   PASS func SS flat_insertion: insertion 474.6 ps at u_port_sw/bc_data[25]$_DFF_P_/CLK, limit 595 ps
   PASS func SS flat_skew: skew 92.6 ps over 28979 clk flops (381.9 to 474.6 ps), limit 100 ps
   PASS func SS flat_tap_spread: taps within 0.6 ps (u_engine_ne 223.7 u_engine_nw 224.2 u_engine_se 223.8 u_engine_sw 224.3), limit 20 ps
   OPEN func FF flat_hold: hold WNS -6.4 ps, TNS -6.4 ps, listed in signoff/pending
   PASS func FF flat_skew: skew 77.1 ps over 28979 clk flops (225.7 to 302.8 ps), limit 100 ps
   PASS func FF flat_tap_spread: taps within 4.1 ps (u_engine_ne 141.8 u_engine_nw 141.8 u_engine_se 145.5 u_engine_sw 145.9), limit 20 ps
   56 passed, 2 open, 0 failed
   PASS hold_buffer_share: hold buffers take 6.28% of the flat standard-cell area, limit under 10%
   PASS slvt_share: SLVT cells are 20.56% of the flat standard cells, limit 32%
   PASS engine_utilization: engine starts at 53.79% (cells 5099.1 um2 and macros 2896.7 um2 in a core of 14866.0 um2), target 54% within 1 point; the cells alone fill 42.60% of the core left by the macros

Hold across every engine edge is met at both corners (at least +19.3 ps), and the flat skew now meets its limit (103.0 ps at SS in run r12): the port register that was earliest is delayed, and the latest flop comes 15.5 ps sooner.
The open flat hold is the top's own hold miss below.

Diagnosis of what is still open
-------------------------------

- Hold, -6.4 ps at FF and -1.0 ps at TT, one endpoint: the scan hop from ``u_bcast_pipe/seed_data[119]`` (QN) to ``u_port_se/bc_data[149]/SI``, which has no cell on it. Its launch clock comes through ``clkbuf_4_4__f_u_bcast_pipe/seed_centre_clk``, the leaf driver that the ECO moved 73.2 um to its sinks. The move came after the extraction that the ECO's repair timed, so the repair saw the old leaf and passed the hop. The leaf moves belong ahead of the extraction (in the tree stage, or the ECO's repair on estimated wires for the moved nets); not tried.
- Slew, 18 pins at SS (8 at TT and FF), every one the input of a cluster-bus port buffer at the west spine edge, the worst ``input6230/A`` (``clu_in_data[353]``) at 625.6 ps: these are port nets that repair now leaves alone, each from its pin across the north-west or south-west engine to its buffer. The final database still has no other cell on any of them, so the slew comes from their wires; their routes were not traced, and the four worst (``clu_in_data[351]`` to ``[353]`` and ``[358]``) have their buffers within 4.1 um of each other (y 209.0 to 213.0 um), which points at a detour there. Holding these nets straight on M6 (a routing guide or a non-default rule) is the next step; not tried.
- The ECO still routes every net again, so whatever it measured before routing moves by a few picoseconds; a repair that only touches the changed nets needs the router to keep the others' wires, which crashed here (run r08).
