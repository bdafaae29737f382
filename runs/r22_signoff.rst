r22: make signoff with the engines' SRAM derate in flat timing and the plain hand-off SDCs
=========================================================================================

This run is ``make signoff`` in a fresh clone of main at commit 82319d7, with ``build/`` linked to a new, empty cache folder, as one call started at 17:56 UTC on 2026-12-29.
Commit 82319d7 gives the engines' template banks and vertex tables the engine SDC's 10% each way in the top's SDC, where the engines are timed from their netlists, and runs the top's back-end stages on 12 threads.
During the call the clone was moved to commit 3f68b16 (about 18:05) and then to d205e95 (about 19:25), which add the flat timing check of the SRAM derate and the hand-off SDC writer and check; those commits change no input of any layout stage, so no stage ran twice.
The call's project check list is the one of 82319d7, which lacks ``check-handoff-sdc``, so that check, ``check-handoff-sdc-fault``, ``flat-timing-fault`` and, earlier than the call would, the project checks were run by hand in the clone beside the top's sign-off run.

The layout is that of run r20 figure for figure: the engine's SDC is unchanged, and the top's SDC lines added since release 1.0 (the engine view's early derate and the engine SRAM derate) changed no repair in the top's flow.
It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), at 23:50 UTC.
With the SRAMs of the engines at 10%, flat timing passed with the figures of r20.
The call's own project checks after the top's sign-off had not ended when this record was written; the same checks by hand are below.

The last lines of the top's sign-off run::

    PASS  drc          3 of 3 items passed, 7414 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_event_cycles=257 synth_cells=20901 die_area_um2=84658 core_area_um2=84510 cell_area_um2=5099.5 wire_length_um=5.009e+05 power_mw=158.49 period_ns=1 setup_slack_ns=0.001908 hold_slack_ns=0.008393 timed_endpoints=33444 exceptions=14 excepted_endpoints=348 max_delays_ns=1
    SIGNOFF PASS btag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The call
--------

.. list-table::
   :header-rows: 1

   * - stage or check
     - figure
   * - engine (floorplan 63 s, place 337 s, tree 243 s, route 922 s, detailed route 1,940 s, ECO 1,967 s, final 72 s, views 82 to 85 s a corner)
     - setup +9.1 ps, hold +14.6 ps at SS in its final report, as in r20; **SIGNOFF PASS cone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**
   * - top, on 12 threads (floorplan 79 s, place 622 s, tree 261 s, balance 808 s, global route 1,221 s, detailed route 2,096 s with 0 violations, ECO 2,262 s, hold step 135 s, final 100 s, views 125 to 128 s a corner)
     - hold repair stopped at its limit of 15% (RSZ-0060) as in r20; ``eco hold: 26 input port paths under 23.0 ps, 26 cells given a slower flavour``; ECO checks SS setup 1.9 / hold 28.0 ps, TT 144.9 / 16.8 ps, FF 211.9 / 8.4 ps, no slew violation
   * - hand-off SDCs (``scripts/handoff_sdc.sh write`` in ``make handoff``)
     - 12 written, each level, mode and corner, with the native slack at 420 engine and 1,686 top ports
   * - top sign-off (``--record``)
     - **SIGNOFF PASS btag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record**; setup +1.9 ps, hold +8.4 ps, 158.49 mW, cell area 5,099.5 um2, wire 500,900 um; ``drc`` 7,414 s, ``mutants`` 5,780 s; ``runs/signoff.csv`` unchanged by the record

Flat timing and the hand-off SDCs
---------------------------------

.. list-table::
   :header-rows: 1

   * - check (by hand in the clone, on the call's databases)
     - result
   * - ``make flat-timing``
     - 124 passed, 2 open (``model_edges`` per interface at SS, 16.4 ps, setup at ``scan_*`` of ``u_engine_sw``, listed), 0 failed; ``sram_derate`` passed at every mode and corner: 20 engine SRAMs at 0.900 early and 1.100 late; setup +1.9 / +158.9 / +217.2 ps and hold +11.1 / +10.8 / +2.9 ps at SS / TT / FF, skew 93.6 / 67.3 / 64.0 ps, insertion 486.4 ps, tap spread 6.9 ps, hold buffers 7.12% (26,845), no slew or capacitance miss
   * - ``make flat-timing-fault``
     - every case rejected; the STA run with the top's SDC less its engine SRAM lines: ``FAIL func SS sram_derate: 20 engine SRAMs, clock to output at most 0.950 early and at least 1.050 late``
   * - ``make check-handoff-sdc``
     - 12 passed: each SDC read alone in plain ``sta``, and the slack at all 420 engine and 1,686 top ports and the worst slacks within 0.01 ps of the source SDC's; worst setup / hold of the top 1.91 / 28.30, 144.90 / 16.80 and 211.88 / 8.39 ps at SS / TT / FF (func), of the engine 9.06 / 14.57, 226.93 / 10.22 and 322.45 / 5.36 ps
   * - ``make check-handoff-sdc-fault``
     - the source SDCs rejected: ``Error: cone_engine.func.ss.sdc, 27 the SDC sources /opt/signoff/sdc.tcl``, and likewise the top's
   * - ``make check-views``
     - 11 passed, 7 open: ``model_edges`` per pin passed, 4.8 / 3.9 / 2.6 ps at SS / TT / FF in both modes; ``top_views`` open, 387.4 / 288.9 / 231.9 ps (setup at ``rst_n``); ``top_views_pessimism`` open at SS func, 33.9 ps (7 pins over 30 ps)
   * - ``make targets``, ``bus-routes``, ``clock-layers``, ``check-abstract``, ``scan-shift``, ``four-state``
     - 5 passed (hold buffers 7.12%, SLVT 20.25%, both channels 10.8 um, engine utilization 53.79%); 1,026 port nets, none over their limit; H-tree 96.7% and upper clock nets 92.2% on M6 and M7; engine LEF passed; 147 chains passed; 6 passed

What the SRAM derate changes, in a flat session of func at SS by hand (``find_timing_paths`` through the outputs and to the data inputs of the 20 engine SRAMs):

.. list-table::
   :header-rows: 1

   * - worst slack
     - SRAMs at 5% (before)
     - SRAMs at 10%
   * - setup, out of an SRAM (into ``u_engine_ne/g_lane[3].u_lane/term_q[10]``)
     - +39.0 ps
     - +28.1 ps
   * - hold, out of an SRAM
     - +200.8 ps
     - +189.9 ps
   * - setup and hold into an SRAM
     - +277.9 and +78.0 ps
     - the same (the derate is on the SRAMs' cell delays)

The engine's own sign-off times the same paths at 10% and passed, so no path moved past a limit.
The whole-design worst paths do not pass the engine SRAMs, which is why every flat figure is that of r20.
