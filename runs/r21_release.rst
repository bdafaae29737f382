r21: release 1.0's build, and the release bars of the engine
=============================================================

This run is ``make signoff`` in a fresh clone of main at commit bc11aaf (release 1.0, tag ``v1.0``), with ``build/`` linked to a new, empty cache folder, as one call started at 02:47 UTC on 2026-12-29, and ``signoff run --release`` on its engine with an ``--out`` folder of its own.
The flow of bc11aaf is that of commit 0d44bf0, which run r20 built at commit dc1f9f4.

The machine ran every stage 1.7 to 2.3 times slower than in run r20 (engine placement 489 s against 215 s, detailed routing 2,475 s against 1,436 s; the top's clock tree 385 s against 211 s, detailed routing 4,474 s against 2,182 s), so the call could not end within the session: at 07:27 UTC, 4 h 40 min in, the engine was built and signed off and the top had finished detailed routing (4,474 s) and was in its ECO stage; the session's end stops the call there.
The top's sign-off run and ``signoff run --release`` of the top were therefore not run, and release 1.0 has no release verdict at the top yet.

The engine
----------

.. list-table::
   :header-rows: 1

   * - stage or run
     - figure
   * - engine (floorplan 69 s, place 489 s, tree 237 s, route 977 s, detailed route 2,475 s, ECO 2,764 s, final 68 s, views 89 to 109 s a corner)
     - the engine of r20 built again, figure for figure
   * - the engine's sign-off run in ``make signoff`` (``--record``)
     - **SIGNOFF PASS cone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**; setup +9.1 ps, hold +5.4 ps, 32.78 mW, cell area 5,598.1 um2, wire 204,850 um, IR drop 0.47%, lines 98.5% and branches 98.6% covered, mutants 93.3% (control 85.0%); ``drc`` 2,950 s, ``mutants`` 3,341 s
   * - ``signoff run signoff/cone_engine.toml --release --out build/signoff/cone_engine_release -j 3``
     - **SIGNOFF PASS cone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**; the same figures, and ``record`` passed (15 of 15 figures within 2% of ``runs/signoff.csv``)

The last lines of the engine's ``--release`` run::

    PASS  mutants      2 of 2 items passed, 3391 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_event_cycles=257 synth_cells=35669 die_area_um2=15042 core_area_um2=14866 cell_area_um2=5598.1 wire_length_um=2.0485e+05 power_mw=32.783 period_ns=1 setup_slack_ns=0.009062 hold_slack_ns=0.005362 timed_endpoints=23008 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The surviving mutants that the run names (3, 28, 95, 100 and 107, all in ``bank_xbar`` and ``engine_input``) are those that the specification's Mutants section lists.
``runs/cone_engine_routed.png`` is drawn from this engine, with the new legend.

The top
-------

The top's stages of the call so far: floorplan 76 s, placement 619 s, clock tree 385 s, balance 1,214 s, global route 1,685 s, detailed route 4,474 s.
Its ECO, fill, views, sign-off run and ``--release`` run, and the project checks after them, were not reached.

The views check, by hand on this database
-----------------------------------------

The top's views were written from the top after detailed routing (``routed.odb``, before its ECO) by ``flow/btag_top/views.tcl`` in a trial folder, one session a corner (about 4 minutes), and ``scripts/view_check.py`` ran on them with the engine's views, netlist and SPEFs of this run: 6 flat sessions, then 12 view sessions, about 6 minutes on 7 threads.
It ran twice: with release 1.0's SDC, and with the engine derate of the commits after it (``engine_view`` sessions again, on the same flat and top-view reports).
These are figures of a database that no sign-off run has judged.

.. list-table::
   :header-rows: 1

   * - check (func; shift gives the same)
     - SS
     - TT
     - FF
   * - ``model_edges``, release 1.0's SDC
     - 32.4 ps better (hold, ``u_engine_ne/scan_out[18]``); 232 checks over 5 ps
     - 22.6 ps; 232 over
     - 16.8 ps; 232 over
   * - ``model_edges``, with the engine derate (0.875 / 0.882 / 0.885)
     - 4.8 ps (hold, ``u_engine_ne/scan_out[7]``); passed
     - 3.9 ps; passed
     - 3.7 ps (setup, ``u_engine_se/scan_out[18]``); passed
   * - ``model_edges_pessimism`` (functional engine pins, either SDC)
     - 13.2 ps worse (setup, ``u_engine_nw/bc_data[126]``)
     - 8.9 ps
     - 15.4 ps (setup, ``u_engine_sw/seed_valid``)
   * - ``top_views``
     - 386.9 ps better (setup, ``rst_n``); 756 over 5 ps
     - 288.5 ps; 706 over
     - 231.4 ps; 706 over
   * - ``top_views_pessimism``
     - 33.6 ps worse (setup, ``clu_in_data[133]``); 6 over 30 ps
     - 25.9 ps
     - 20.6 ps

The largest differences by group, with release 1.0's SDC, at SS: engine hold at ``scan_out`` 32.4 ps, ``score_data`` 26.6, ``bc_ready`` 21.0, ``score_valid`` 19.4 ps; top setup at ``rst_n`` 386.9 and ``ctl_rst_n`` 43.9 ps, hold at ``seed_ready`` 89.3, ``trk_ready`` 88.6, ``scan_out`` 48.9, ``clu_out_data`` 35.1, ``score_valid`` 34.5, ``score_data`` 32.2, ``clu_out_valid`` 29.4, ``ctl_ack`` 17.5 and ``ctl_rdata`` 16.1 ps.

Before the derate, ``scripts/view_ratio.tcl`` read the engine alone at each corner: its early arrival at each output over the view's arc of the same edge is 0.882 to 0.916 at SS, 0.887 to 0.918 at TT and 0.888 to 0.921 at FF, and its late arrival is 1.050 times the arc at every output.
A first derate of 0.880 / 0.885 / 0.885 left three checks at 6.4 ps at SS (``scan_out`` of ``u_engine_ne``) and 4.6 ps at TT; the SDC takes 0.875 / 0.882 / 0.885.

The fault case, ``make check-views-fault`` on the derate's run: the SS view's arc at ``score_data[7]`` made 60 ps faster; the check failed with ``FAIL func SS model_edges: ... the view reads at most 56.2 ps better (u_engine_se score_data[7] setup ...); 4 over 5 ps``, that pin in all four copies.

A flat session with the SDC's own ``-reference_pin`` (func, SS) gave the same slack as the absolute budgets at all 3,366 pins. A first version of the check had added the reference arrival to the output budgets too; both sessions carried the same offset, so no difference moved, and the figures above are from the corrected check.
