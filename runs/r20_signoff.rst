r20: make signoff from a fresh clone with an empty build folder
===============================================================

This run is ``make signoff`` in a fresh clone of main at commit dc1f9f4, with ``build/`` linked to a new, empty cache folder, as one call, from 14:29 to 18:54 UTC on 2026-12-28.
Commit dc1f9f4 holds the flow of commit 0d44bf0, whose ECO hold step lifts the hold paths from the clk input ports to 23 ps for flat timing's reference register (``runs/r19_signoff.rst``); the commit after 0d44bf0 changes only documents.
Nothing was run by hand in the clone.
Beside the call, the changed stages also ran on run r19's build in r19's own clone, moved to commit dc1f9f4: the ECO onward, the top's sign-off without ``drc``, ``mutants``, ``bench``, ``coverage`` and ``function`` (so no sign-off), and the project checks. That early read gave the figures below for every check it ran; it is not part of the call.

It gave **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF PASS btag_top** (29 checks), and every project check that ``make signoff`` runs after them passed: flat timing (114 passed, 6 open on ``model_edges`` as listed in ``signoff/pending``, 0 failed), targets, scan shift, four-state, bus routes, clock layers and check-abstract.
The call ended without an error, 4 h 24 min after it started.
r19's flat hold misses (-0.5 ps at SS, -0.4 ps at FF) read +11.1 ps at SS and +2.9 ps at FF here, the figures of the trial by hand in ``runs/r19_signoff.rst``.

The call
--------

.. list-table::
   :header-rows: 1

   * - stage or check
     - figure
   * - engine (floorplan 33 s, place 215 s, tree 117 s, route 424 s, detailed route 1,436 s, ECO 1,281 s)
     - the engine of r19 built again; **SIGNOFF PASS cone_engine**, 28 checks: setup +9.1 ps, hold +5.4 ps, 32.78 mW, cell area 5,598.1 um2
   * - top tree (211 s)
     - ``sram clock: u_event_store/g_buffer[1] ... at 380.2 ps, 377.4 ps wanted``; ``g_buffer[0]`` 386.7 ps, as in r19
   * - balance (668 s), global route (879 s), detailed route (2,182 s)
     - 160 upper register-tree nets given guides on M6 and M7; setup +11.7 ps, hold +14.5 ps at SS after global route, as in r19
   * - ECO (2,285 s)
     - before repair: setup +7.9 ps, hold -39.1 ps at SS; hold repair stopped at its buffer limit of 15% (RSZ-0060) and kept its buffers; after: setup +8.4 / hold +18.0 ps at SS, hold +4.8 ps at FF; 8,812 nets changed, every net routed again, 0 violations
   * - ECO hold step (123 s)
     - the skew step swapped the same 2 clock buffers as in r19 (top registers from 397.2 to 486.4 ps at SS); the new input-port step: ``eco hold: 26 input port paths under 23.0 ps, 26 cells given a slower flavour``; after: setup +1.9 ps at SS, hold +28.3 / +16.8 / +8.4 ps at SS / TT / FF
   * - ECO checks (37 to 43 s each)
     - SS: setup 1.9 ps, hold 28.0 ps; TT: setup 144.9 ps, hold 16.8 ps; FF: setup 211.9 ps, hold 8.4 ps; no slew violation
   * - top sign-off
     - **SIGNOFF PASS btag_top**, 29 checks: setup +1.9 ps, hold +8.4 ps (+6.9 ps in r19), 158.5 mW, cell area 5,099.5 um2, wire 500,896 um (``runs/signoff.csv``, renewed by this call's ``--record``); ``drc`` 4,487 s on 174 of 868 windows, ``mutants`` 3,908 s
   * - flat timing
     - 114 passed, 6 open (``model_edges``: 20.9 / 15.0 / 11.1 ps at SS / TT / FF), 0 failed; setup +1.9 / +158.9 / +217.2 ps and hold +11.1 / +10.8 / +2.9 ps at SS / TT / FF (hold -0.5 / -0.4 ps at SS / FF in r19); skew 93.6 / 67.3 / 64.0 ps, insertion 486.4 ps, tap spread 6.9 ps at SS; hold buffers 7.12% (26,845); no slew or capacitance miss
   * - targets, scan shift, four-state
     - 5 passed (hold buffers 7.12%, SLVT 20.25%, both channels 10.8 um, engine utilization 53.79%); 147 chains passed; 6 passed
   * - bus routes
     - 1,026 cluster-bus port nets, 0 over 1.15 times their straight distance plus 5 um
   * - clock layers
     - H-tree 96.7% on M6 and M7, upper nets 92.2%
   * - check-abstract
     - passed

The ECO hold step's log names each input-port path that it could not lift to 23 ps with no slower flavour left on the path: 21 paths stay between 9.5 and 20.7 ps in the top alone, 20 of them from ``clu_in_data`` into ``u_station0/out_data`` (9.5 ps at ``clu_in_data[374]`` the lowest) and ``seed_last`` into ``u_seed_queue/in_last_q`` at 20.4 ps.
Its stages up to the ECO repeat r19's figures line for line, as the engine, the top's sources and the thread counts are the same.
The stage times are from the build's ``logs/times.txt``; the engine's sign-off ran beside the top's layout.

``runs/btag_top_routed.png`` is this call's routed top.

What is open
------------

Nothing that ``make signoff`` checks is open. These stand, each passing with little margin or listed:

- The top's setup in sign-off is +1.9 ps at SS; flat timing's worst setup path is ``u_dispatch/head`` into ``u_score_collect/slot_q[410]``.
- Flat hold at FF is +2.9 ps, on the cluster-bus input paths that the ECO hold step could not lift to 23 ps in the top alone (above).
- The ECO's hold repair reaches its buffer limit of 15% (RSZ-0060) and keeps its buffers.
- ``model_edges``, as in ``signoff/pending``.
- The surviving mutants named in the sign-off log are those that the specification's Mutants section lists.
