r17: make signoff from a fresh clone with an empty build folder
===============================================================

This run is ``make signoff`` in a fresh clone of main at commit bd29d7c, with ``build/`` linked to a new, empty cache folder.
The first call built both levels from their sources; the top's sign-off then failed its electrical check on one scan-enable net that the ECO's routing had made slow.
The second and third calls went on in the same clone and build folder with fixes to the top's ECO, and reran the ECO and every stage after it.
The last call ran to its end: **SIGNOFF PASS cone_engine** (28 checks) and **SIGNOFF FAIL btag_top**, with 28 checks passed and one failed, ``routing``, on one Metal Spacing violation that the top's ECO left on one cluster-bus port net; every project check passed (flat timing with its ``model_edges`` lines open, as listed in ``signoff/pending``), and ``make signoff`` ended with ``Error 1``.

Calls of make signoff
---------------------

Each call took up the stages of the one before whose inputs were unchanged (content stamps).

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - what it ran
     - how it ended
   * - 1
     - bd29d7c
     - everything from the empty build folder: both levels' synthesis to GDS and views, the engine's sign-off (SIGNOFF PASS, 27 checks, with ``lock`` not applicable: the clone had no lock to compare until the top's sign-off began), the top's sign-off
     - stopped by hand during the top's sign-off, which had failed ``electrical`` (below)
   * - 2
     - afe9094
     - the top's ECO and every stage after it, the engine's sign-off again (SIGNOFF PASS, 28 checks, ``lock`` passed)
     - stopped by hand during the top's sign-off, which had failed ``routing`` (below)
   * - 3
     - 90ff0b3
     - the same again
     - ran to its end: SIGNOFF PASS cone_engine (28), SIGNOFF FAIL btag_top (routing), every project check passed

The commits between them change ``flow/btag_top/eco.tcl`` and ``flow/btag_top/eco_check.tcl`` only.
Commit 4c4b8b3 (the engine views' slew tables, below) landed during call 1 and was reverted by 9003cd9 before call 2, so that the engine's views and every top stage before the ECO kept their content; the clone's tree at each call differs from bd29d7c in those two ECO files alone.

Engine
------

The engine's stages are those of runs r15 and r16, built again from nothing, and their figures came out the same: setup +9.1 ps and hold +14.6 ps at SS in the final report, 0 slew and capacitance violations.
Stage times (8 threads for synthesis to placement, 6 after): place 267 s, CTS 151 s, global route 524 s, detailed route 1,395 s, ECO 1,367 s, final 59 s, views 45 s a corner.

Top: call 1
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - balance
     - taps at 184.5 to 185.0 ps; five leaf drivers moved to their sinks, two of them with their dummy loads (commit 7a1e83b), one port register delayed
   * - global route, after repair
     - setup +7.9 ps and hold +11.5 ps at SS, hold +7.9 ps at FF
   * - detailed route
     - 1,801 s
   * - ECO repair
     - 3,447 hold endpoints; the repair stopped at its limit of 10% (3,550 buffers, RSZ-0060), hold after it +16.2 / +12.8 / -3.7 ps at SS / TT / FF
   * - ECO hold step
     - one late leaf driver to SLVT, no hold swap; setup -86.2 ps at SS on scan-enable pins
   * - ECO check
     - passed, with 6, 18 and 30 slew violations at SS, TT and FF

The top's sign-off failed ``electrical``::

   fail slew/func/FF: 30 pins over; worst clone13674/A 0.3488 ns (at most 0.32), u_seed_queue/slot_done[1]$_SDFF_PN0_/SE 0.3476 ns (at most 0.32)

(6 pins at SS, 18 at TT, in both modes), with ``slack`` passing (36 items).
All the pins are loads of ``net14057``, a scan-enable net of the spine: 92 pins driven by ``wire14084`` (a BUFx24 that the ECO's ``repair_design`` had added on estimated wires), 90.5 um of wire with 246 vias in a box of 10.3 x 21.1 um, 114.4 fF; the wire took 106.8 ps to ``clone13674/A`` at SS and left 320.2 ps of slew there.
The ECO times new and changed nets on estimates and routes every net again afterwards, and the one-corner checks held the final wires only to the hold step's own figures, so the 30 violations passed them.

Fixes (commit afe9094):

- The ECO extracts its routed wires, and while a net of 8 pins or more has a load over 300 ps at any corner, splits it (``split_net``, the far half of the loads to a copy of the buffer) and routes every net again, at most twice; the stage stops if a pin is still over its limit. On call 1's ECO database the count found ``net14057`` alone.
- ``eco_check.tcl`` fails on any pin over its slew limit. On call 1's final wires it failed at FF (30 pins), where it had passed.
- The hold repair may use 15% buffers (10% before).

Top: call 2
-----------

The hold repair completed (4,010 buffers): hold +16.2 / +17.4 / +15.0 ps at SS / TT / FF after it.
After the routing of every net, the slew loop found no net over 300 ps, and the ECO check read 0 slew violations at every corner.
The top's sign-off passed ``electrical`` (13 items) and ``slack`` (36), and failed ``routing``::

   fail rules/Corner_Spacing/M3: 1836 in .../routing/violations.txt: bc_data[113] and net18927 at 109.431 228.321 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

with 216, 1,836, 785, 102, 5 and 9 ``Corner_Spacing`` violations on M2 to M7, where the ECO's router reported one.
The slew loop wrote ``eco.odb`` after extracting the routed wires, and the extraction drops the router's patches.
Commit 90ff0b3 writes the database before each extraction, as the stage did before the loop.

Flat timing, run by hand on call 2's hand-off views while its sign-off ran (``scripts/flat_timing.sh``, both modes), passed 114 checks with the 6 ``model_edges`` lines open and none failed: setup +9.1 ps at SS, hold +4.6 ps at SS and +5.4 ps at FF, skew 93.4 ps at SS, tap spread 5.3 ps at SS, hold buffers 7.21%.
Call 3 is the record of those figures below.

Top: call 3
-----------

The ECO, its hold step and its checks gave the figures of call 2 again, to the tenth of a picosecond: 4,010 hold buffers; no net over 300 ps after the routing of every net; hold +16.7 / +17.7 / +11.5 ps at SS / TT / FF on the final wires, with two late leaf drivers (``clkbuf_4_4__f`` and ``clkbuf_4_5__f`` of ``u_bcast_pipe/seed_centre_clk``) to SLVT, the top's registers then from 398.6 to 489.4 ps at SS; no hold swap; 0 slew violations at every corner.
The ECO's router left one violation, as in call 2 (``reports/eco_drc.rpt``)::

   violation type: Metal Spacing
       srcs: inst:u_engine_sw net:clu_in_data[31]
       bbox = (0.2030, 25.2540) - (0.2160, 25.2720) on Layer M2

and the stage went on, since it checked only that every net was routed.
The top's sign-off:

::

   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  ir           2 of 2 items passed, 994 s
   FAIL  routing      5 of 6 items passed, 1023 s
   PASS  gatesim      20 of 20 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 3124 s
   PASS  drc          3 of 3 items passed, 3555 s
   SIGNOFF FAIL btag_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - r16, call 6
     - r17, call 3
   * - setup at SS
     - +24.1 ps
     - +20.1 ps
   * - hold, worst over the corners
     - +1.0 ps (FF)
     - +11.5 ps
   * - worst slew
     - 288.8 ps at SS
     - 291.3 ps at FF (``u_ctl_port/access_addr_q[14]/SE``; limit 320)
   * - IR drop, VDD and VSS
     - 1.35% and 1.50%
     - 1.39% and 1.50% (limit 2%)
   * - power
     - 158.2 mW
     - 158.6 mW
   * - cell area
     - 5,033.2 um2
     - 5,147.2 um2
   * - wire length
     - 499,385 um
     - 502,422 um

The engine's sign-off in call 3 passed all 28 checks with the figures of r16 (setup +9.1 ps, hold +5.4 ps, 32.8 mW).
``runs/signoff.csv`` was renewed by both sign-off runs of call 3 (``--record``).

The one failed item::

   fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: clu_in_data[31] and inst:u_engine_sw at 0.210 25.263 um

The net
~~~~~~~

``clu_in_data[31]`` has its pin on M6 at the die's west edge (x 0 to 0.192 um, y 26.0 um), over ``u_engine_sw``, which stands flush with that edge (x 0 to 107.136 um, y 10.8 to 151.2 um), and its port buffer ``input6307`` below the engine at 0.108, 7.83 um.
Its guides (the corner bus guides) give it M5, M6 and M7 in one gcell, x 0 to 0.57 um, from 7.41 to 26.22 um, and M1 to M5 at the buffer.
The router took it from the pin down a via stack to M3 at x 0.117 to 0.189 um and ran it on M3 from 25.3 down to 11.2 um, in the sliver between the die edge and the engine's obstruction, outside its guides; the M2 jog at 25.263 um is the violation.
A trial on call 3's ECO database that took off the net's wire and ran ``detailed_route`` (which routes every net again, 929 s on 6 threads) gave the same wire and the same violation.
Why the guided layers did not serve (tracks or the M7 straps in that gcell) has not been traced.
The spacing is to the engine's LEF obstruction: sign-off's deck check of the merged GDS (``drc``) passed.

Commit 2d2cbc4 makes the ECO stop on any violation in its router's report, rather than pass it on to sign-off.
The route itself is not fixed: the corner nets need guides or a blockage that keep them out of the sliver beside an engine that stands at the die's edge, in the global-route stage and the ECO, which means rebuilding the top from global route.

Checks of the project
---------------------

The third part of ``make signoff`` ran ``make -k flat-timing targets scan-shift four-state bus-routes clock-layers check-abstract`` on call 3's databases, and every one passed:

- ``flat-timing``: 114 passed, 6 open (``model_edges``), none failed. Setup +9.1 ps at SS; hold +4.6 ps at SS, +9.1 ps at TT and +5.4 ps at FF; insertion 489.4 ps at SS; skew 93.4 ps at SS (396.0 to 489.4 ps over 28,979 registers, the SRAMs' clock pins included), 71.2 ps at TT and 66.0 ps at FF; tap spread 5.3 ps at SS and 6.4 ps at FF; no pin over its cell's slew or capacitance limit at any corner, the engines' cells included; hold buffers 27,233, 7.21% of the flat standard-cell area.
- ``targets``: 5 passed (hold buffers 7.21%, SLVT 20.19%, both plain channels and the engine's starting utilization as in r16).
- ``scan-shift``: 147 chains passed.
- ``four-state``: 6 passed.
- ``bus-routes``: all 1,026 cluster-bus port nets within 1.15 times their straight distance plus 5 um.
- ``clock-layers``: the 14 H-tree nets 711.4 um, 96.9% on M6 and M7; the 335 upper register-tree nets 6,008.7 um, 91.0% on M6 and M7.
- ``check-abstract``: the engine's LEF passed against its GDS and database (its obstruction covers 99.1% of the die on M1 to M5).

Against r16 (call 6), the two flat-timing failures are gone: skew 103.7 to 93.4 ps at SS, with the dummy loads moved beside their leaf drivers in the balance stage and two late leaf drivers given SLVT in the ECO's hold step, and hold at FF -6.6 to +5.4 ps, with the registers behind the cluster-bus inputs repaired with 23 ps of hold uncertainty.

The flow's own timing, with ``scan_en`` free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO check times both modes at once with ``scan_en`` left free, and so times the scan-enable tree against the 1 ns clock.
It read setup at SS of -57.1 ps in calls 2 and 3 (-86.2 ps in call 1, r16: -28.5 ps), all on scan-enable pins (``u_port_sw/u_seed_gate/u_icg/SE``, ``u_seed_queue/issue_seed[*]/SE``).
Neither sign-off mode has such a path, since ``func`` holds ``scan_en`` at 0 and ``shift`` at 1 with a 10 ns clock; the check compares setup with the hold step's own figure, so this does not stop it.
It is a weakness for any at-speed use of scan enable, which the specification does not ask for.

Engine views against flat timing
--------------------------------

The engine views that this run wrote and signed off with are the scalar ones of commit bd29d7c: ``make flat-timing`` read them up to 52.4 ps of setup at SS (``seed_*`` of ``u_engine_nw``), 36.7 ps at TT and 33.0 ps at FF than flat timing (``model_edges``, in ``signoff/pending``).
The view writer of commit b18427e (each input's setup and hold a table over its slew, with the SDC's derates) was run on this run's engine database, and ``scripts/flat_timing.sh`` (func mode, ``ENGINE_VIEWS``) on call 2's top with those views: the largest difference fell to 20.9 ps at SS (hold at ``bc_*`` of ``u_engine_sw``), 14.9 ps at TT and 11.0 ps at FF, all on the engine outputs (``doc/integration.rst``).
