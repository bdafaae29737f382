Scan and reset simulations
==========================

Two short simulations cover what the sign-off command does not.
The scan chains of both levels are shifted end to end, and the top is reset from an unknown state to show that its control outputs become known.
Both run in Icarus Verilog with the ASAP7 kit's cell models, read where the platform keeps them, and the SRAM models in ``model/sram/``.
The kit models only the RVT cells, so the scripts rename every LVT and SLVT cell in a copy of the netlist to the RVT cell of the same function and pins.

Scan shift
----------

``scripts/scan_shift.sh`` writes the netlists of the placed, stitched databases of ``cone_engine`` and ``btag_top`` with OpenROAD and simulates each level with ``scan_en`` high.
The top reads the engine netlist for its four ``cone_engine`` copies, so chains 0 to 95 run through the engines' own flops.
Both levels run at the same time.

- Every chain gets its own random pattern of 308 bits (the 300-flop limit and 8 more) with one bit in eight set, and all chains shift together for 616 cycles.
- Only the clock of the chains under test runs.
  The ``clk`` chains shift first with ``ctl_clk`` stopped, and chain 122 then shifts on ``ctl_clk`` with ``clk`` stopped, so a flop on the wrong clock stalls its chain.
- The measured length of a chain is the delay d for which every bit at ``scan_out[k]`` from cycle d on is the bit sent d cycles earlier, inverted when d is odd because each SDFH stage drives only ``QN``.
  An X or Z in that window rules d out.
- A chain passes when its measured length equals the count in the stitch report and is at most 300.

The counts come from ``build/cone_engine/reports/scan_chains.txt`` and the two ``scan_chains_*.txt`` reports of the top.
Top chain k below 96 is engine chain k modulo 24, as in the specification, section Scan.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - measured flops
     - result
   * - ``cone_engine``
     - 0 to 23
     - ``clk``
     - 229 (11 chains) and 230 (13 chains)
     - pass
   * - ``btag_top``
     - 0 to 95
     - ``clk``
     - as the engine, in each of the four copies
     - pass
   * - ``btag_top``
     - 96 to 121
     - ``clk``
     - 265 (chain 96) and 266
     - pass
   * - ``btag_top``
     - 122
     - ``ctl_clk``
     - 83
     - pass

The run gave 147 passed, 0 failed, in 3 min 21 s on two threads, almost all of it in the top.

Four-state reset
----------------

``scripts/four_state.sh`` simulates the top's synthesized netlist together with the engine's synthesized netlist.
Icarus cannot read the RTL's concurrent assertions, so the netlist is used instead of the RTL.
Every flop and SRAM word starts unknown.

- ``clk`` has a period of 1 ns and ``ctl_clk`` of 10 ns, offset by 0.37 ns so that their edges never meet.
- Both resets are low from power-up for their minimum lengths, ``rst_n`` for 16 ``clk`` cycles and ``ctl_rst_n`` for 8 ``ctl_clk`` cycles.
  The later one ends in ``clk`` cycle 80.
- ``trk_valid``, ``seed_valid``, ``score_ready``, ``clu_in_valid``, ``ctl_req`` and ``scan_en`` are low throughout.
  Every data input, ``trk_last``, ``seed_last`` and ``ctl_we`` stay X, so only the valids and resets can make the outputs known.
- The outputs are sampled at every falling edge of ``clk`` until 200 cycles after both resets end.

An output passes when it is 0 or 1 in every sampled cycle from the first one after both resets end.
Registers without reset (the engines' settings, the cluster stations' data) may stay X, and the data outputs are not judged.

.. list-table::
   :header-rows: 1

   * - output
     - known from ``clk`` cycle
     - result
   * - ``trk_ready``
     - 1
     - pass
   * - ``seed_ready``
     - 1
     - pass
   * - ``score_valid``
     - 2
     - pass
   * - ``clu_out_valid``
     - 3
     - pass
   * - ``ctl_ack``
     - 25
     - pass
   * - ``scan_out``
     - 0 (tied low before scan insertion)
     - pass

The run gave 6 passed, 0 failed, in 31 s.

Bad inputs
----------

Each check was run once on an input that it must reject, and the make targets ``scan-shift-fault`` and ``four-state-fault`` repeat this.

- ``tests/cases/break_chains.tcl`` breaks two chains in a copy of a placed database.
  In the first, the flop after the hundredth takes its scan data from the ninety-ninth, so the chain is one flop short.
  In the second, the fiftieth flop shifts in ``scan_en``.
  The engine copy has engine chains 5 and 17 broken, and the top copy chains 100 and 122.
- ``tests/cases/no_core_reset.args`` holds ``rst_n`` high from power-up.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - broken chains
     - 12 failed and 135 passed.
       Engine chain 5 measures 229 flops against 230 stitched, and chain 17 gives nothing back within 308 cycles.
       The top fails the same way in chains 5, 17, 29, 41, 53, 65, 77 and 89 of the engine copies, in chain 100 (265 against 266) and in chain 122.
   * - four-state
     - no core reset
     - ``trk_ready``, ``seed_ready`` and ``score_valid`` stay unknown to the end of the run, so 3 failed and 3 passed

Either script fails when an input file is missing, a tool stops with an error, the simulation runs past its time limit (900 s for scan, 300 s for four-state), the closing line of the testbench is absent or a line of its output cannot be read.

Not covered
-----------

- Scan capture is not simulated, only shift.
- The scan check runs on the placed databases, before the clock tree and hold repair.
  It must be run again on the routed databases once they exist.
- The four-state check runs on the synthesized netlists, before scan insertion.
  It is not run on the placed netlist.
- Both simulations have zero delay, so they say nothing about timing.
- Each reset alone and resets in mid-traffic are left to the testbench.

Flat timing and layout targets
------------------------------

The sign-off command times each level alone, with the engine as an abstract at the top.
Two scripts of our own measure what only the assembled design shows: timing across both levels with every engine copy's own parasitics, and the figures of the statement that are read from the layout.
Both judge against the limits below and exit with an error when a target is missed, unless its key heads a line of ``signoff/pending``.
A missed target that is listed there is reported as OPEN with its figure, and the script passes.
A missing input, a tool error, a time-out or a line of a report that cannot be read always fails.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in the standalone ``sta`` once for each of the modes ``func`` and ``shift`` at SS, TT and FF, and once more for each with the engine's Liberty view in place of its netlist, twelve sessions on one thread each, at most six at a time (``STA_JOBS``).
Each session holds one corner only.

- The ASAP7 standard cells of all three Vt flavours are read first, so that the SDC stays in ps and fF, then the Liberty views of ``fakeram_256x64``, ``fakeram7_64x28`` and ``fakeram7_64x256``.
- The top's netlist (``build/btag_top/views/btag_top.v``) and the engine's (``build/cone_engine/views/cone_engine.v``) are linked flat under ``btag_top``.
- The top SPEF of the corner is read, and the engine SPEF of the corner is read once for every ``cone_engine`` instance found in the netlist, under that instance's path.
- The top SDC of the mode is read with ``::clock_tree_built`` set, so that the clocks are propagated and the port budgets count from the flat mean arrival.
  It gives the engines' template banks and vertex tables the engine SDC's 10% each way, which a session with the engines as Liberty cells does not need.

The ICG cells of the kit carry their fall arc from ``CLK`` to ``GCLK`` only as conditional arcs.
With ``scan_en`` at 1 one condition is true, and OpenSTA (the standalone 3.1 and the one inside OpenROAD alike) then disables the unconditional arc, which also carries the rise.
In the flat design 20,650 of the 28,979 ``clk`` flops lost their rising clock in shift mode that way, every flop behind a clock gate.
The script therefore reads the sequential libraries from a copy without those conditions.
This changes nothing in ``func``, where no condition is true, and every figure counts the flops that have no clock arrival, which must be none.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - limit
     - key
   * - setup WNS and TNS
     - ``worst_slack`` and ``total_negative_slack``
     - WNS at least 0
     - ``flat_setup``
   * - hold WNS and TNS
     - as for setup
     - WNS at least 0
     - ``flat_hold``
   * - insertion delay
     - latest rising arrival from the ``clk`` port at the clock pin of every flop on ``clk``, top and engines, with the SDC's 5% late derate
     - 595 ps
     - ``flat_insertion``
   * - skew across the hierarchy
     - latest minus earliest of those arrivals
     - 100 ps
     - ``flat_skew``
   * - spread of the engine taps
     - arrival at the first cell inside each engine on its ``clk`` net (the clock root buffer), latest minus earliest
     - 20 ps
     - ``flat_tap_spread``
   * - hold across an engine edge
     - worst hold slack of the paths through the input pins (``clk`` left out) and through the output pins of each engine instance
     - at least 0
     - ``flat_edge_hold``
   * - hold-buffer share
     - Liberty area of the cells named ``hold*`` in the top and in every engine copy, over the area of all standard cells of the netlists (the SRAMs left out)
     - under 10%
     - ``flat_hold_buffers``
   * - slew across the levels
     - pins over their Liberty max_transition (``report_check_types -max_slew``), the cells inside every engine copy included, where the top's wires drive them
     - none
     - ``flat_slew``
   * - capacitance across the levels
     - pins over their Liberty max_capacitance, likewise
     - none
     - ``flat_capacitance``
   * - derate of the engines' SRAMs
     - clock-to-output delay of every output edge of each ``fakeram_256x64`` and ``fakeram7_64x28`` inside each engine copy (the cells that the engine SDC's ``sram_cells`` names), read as the arrival at the output less that at ``clk``, over the same delay with the instance's derate set to 1.0; the largest early and the smallest late ratio
     - at most the engine SDC's early figure and at least its late one (0.90 and 1.10), never pending
     - ``sram_derate``
   * - engine view against flat timing
     - for each interface of each engine copy (``bc_*``, ``seed_*``, ``score_*``, ``cfg_*``, ``rst_n``, ``scan_*``), the worst setup and hold slack of the model session (paths to the view's input pins and through its output pins) less that of the flat session (paths through the same pins)
     - at most 10 ps
     - ``model_edges``

Clock gates are latches and are left out; the edge-triggered registers include the 22 SRAMs' clock pins, whose views are edge-triggered, and those are the earliest (387.4 to 396.2 ps at SS against 403.7 ps for the first flop, run r16).
Insertion and skew include the 5% derate, so they read about 5% high.

Every session writes ``build/checks/flat/timing/MODE_CORNER.txt``, one figure a line:

.. list-table::
   :header-rows: 1

   * - line
     - contents
   * - ``flat_timing MODE CORNER``
     - first line
   * - ``engines N``
     - ``cone_engine`` instances in the netlist, which must equal ``ENGINES`` in ``rtl/btag_pkg.sv``
   * - ``unannotated OWNER N``
     - drivers with loads but without parasitics, for ``top`` and each engine instance, which must be 0
   * - ``setup_wns``, ``setup_tns``, ``hold_wns``, ``hold_tns``
     - ps
   * - ``registers N``, ``unclocked N``
     - ``clk`` flops with and without a clock arrival
   * - ``insertion_max``, ``insertion_min``
     - ps and the clock pin
   * - ``skew``, ``tap_spread``
     - ps
   * - ``tap INSTANCE ARRIVAL PIN``
     - one line per engine
   * - ``hold_buffers COUNT AREA TOTAL SHARE``
     - hold buffers, their area and the area of all cells in um2, and the share in percent
   * - ``slew_violations COUNT [SLACK PIN]``, ``capacitance_violations COUNT [SLACK PIN]``
     - pins over their cell's limit and the worst of them (slack in ps or fF); the count must equal the timer's own (``sta::max_slew_violation_count``), since the report is read from a file
   * - ``edge_hold INSTANCE input|output SLACK``, ``edge_setup INSTANCE input|output SLACK``
     - two lines of each per engine
   * - ``interface INSTANCE GROUP SETUP HOLD``
     - worst slack through the pins of one interface, six lines per engine, ``none`` where no path is timed
   * - ``sram_derate COUNT EARLY_LIMIT LATE_LIMIT EARLY LATE EARLY_SRAM LATE_SRAM``
     - the engines' SRAMs, the engine SDC's figures, the largest early and the smallest late ratio and the SRAMs that give them
   * - ``end``
     - last line

The model session writes ``model_MODE_CORNER.txt`` with the slack lines and one ``model_interface INSTANCE GROUP SETUP HOLD`` line per interface and engine.
The driver reads every line against these forms and writes its verdicts to ``summary.txt`` in the same folder.
Each flat session also writes the worst setup and hold path of each clock in full (``MODE_CORNER_paths.txt``), and the driver joins the verdicts, figures and paths of each mode and corner into ``MODE_CORNER.rpt``.
An interface without a timed path fails, except the scan pins in ``func``.
A session gets 1,800 s.
A flat session takes about 2.5 min at 160,000 cells and a model session less than one, and the twelve took 6 min 45 s on four threads.

Layout targets
~~~~~~~~~~~~~~

``scripts/targets.sh`` runs ``scripts/targets.tcl`` in OpenROAD on three databases: the engine's final and floorplan databases and the top's final database.
Standard cells are every instance except the SRAMs, the engine copies, and fill, tap and end-cap cells (``CORE_SPACER`` and ``CORE_WELLTAP`` masters in this kit).
The flat figures add the top's standard cells to those of every engine copy that the top holds.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - limit
     - key
   * - hold-buffer share
     - area of the cells named ``hold*`` (those that ``repair_timing -hold`` inserts) over the flat standard-cell area
     - under 10%
     - ``hold_buffer_share``
   * - SLVT share
     - cells whose master ends in ``_SL`` over the flat standard-cell count
     - at most 32%
     - ``slvt_share``
   * - plain channels
     - gaps between engine outlines that face each other with no placement row of the top in the gap, which leaves out the spine
     - 12 um
     - ``engine_channel``
   * - engine starting utilization
     - standard cells after the scan swap plus the macros, over the core of ``floorplan.odb``
     - 54% within 1 point
     - ``engine_utilization``

The tolerance of one point covers the snap of the engine outline to the 0.432 x 2.16 um grid.
The script also prints the share of the core left free by the macros that the cells take, for reference.

Running them
~~~~~~~~~~~~

``make flat-timing`` and ``make targets`` run the checks on the hand-off views and final databases.
The inputs can be replaced from the environment: ``TOP_NETLIST``, ``ENGINE_NETLIST``, ``TOP_SPEF_SS``, ``TOP_SPEF_TT``, ``TOP_SPEF_FF``, ``ENGINE_SPEF_SS``, ``ENGINE_SPEF_TT``, ``ENGINE_SPEF_FF`` and ``ENGINE_VIEWS`` (the folder of the engine's Liberty views) for flat timing, and ``ENGINE_FINAL_ODB``, ``ENGINE_FLOORPLAN_ODB`` and ``TOP_FINAL_ODB`` for the targets.
``PENDING`` names another pending list, and ``RUN_STA=0`` judges the reports already in the work folder without running ``sta``.

Results
~~~~~~~

On the routed levels of run r13 (both rebuilt from the frozen RTL) the layout targets pass, and flat timing meets every figure but hold at FF, one scan hop inside the top (listed in ``signoff/pending``).
Run r14 did not reach a final top database; the script of commit 351421f was run by hand on a copy of its stopped ECO database, and ``runs/r14_flat_timing.txt`` holds the excerpt (hold -1.3 ps at SS on one scan hop, the engine views up to 21 ps optimistic for hold).
Run r12 is given for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - SS (r13)
     - FF (r13)
     - result
     - SS and FF (r12)
   * - setup WNS, func
     - +9.1 ps
     -
     - pass
     - +4.0 ps
   * - hold WNS
     - +1.5 ps
     - -6.4 ps
     - open
     - -12.6 ps, -5.0 ps
   * - insertion, maximum
     - 474.6 ps
     - 302.8 ps
     - pass
     - 490.1 ps, 316.5 ps
   * - skew
     - 92.6 ps
     - 77.1 ps
     - pass
     - 103.0 ps, 89.9 ps
   * - tap spread
     - 0.6 ps
     - 4.1 ps
     - pass
     - 4.2 ps, 13.5 ps
   * - hold across the engine edges, worst
     - +30.7 ps
     - +19.3 ps
     - pass
     - +15.9 ps, +14.8 ps
   * - hold-buffer share, flat
     - 6.28%
     -
     - pass
     - 5.64%
   * - SLVT share, flat
     - 20.56%
     -
     - pass
     - 18.13%
   * - plain channels
     - 10.800 um
     -
     - pass
     - 10.800 um
   * - engine starting utilization
     - 53.79%
     -
     - pass
     - 53.72%

Every net of the top and of the four engine copies carried parasitics, and all 28,979 ``clk`` flops had a clock arrival in both modes.
The scripts were first brought up on the placed top with parasitics estimated from placement, where every figure was far off because that top had no clock tree.

Bad inputs
~~~~~~~~~~

``make flat-timing-fault`` and ``make targets-fault`` repeat these cases, and each fails when the check passes its bad input or rejects it for another reason.
``tests/cases/flat_report.txt``, ``flat_model_report.txt`` and ``flat_paths.txt`` make a clean set of reports, which must pass before their broken copies are tried.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - ``skew`` figure followed by a unit
     - ``unparsed line`` and ``no skew``
   * - flat timing
     - the ``tap`` line of ``u_engine_se`` removed
     - ``no tap of u_engine_se``, and the tap spread no longer matches the taps
   * - flat timing
     - ``tests/cases/wide_taps.sed``, taps 26 ps apart
     - ``flat_tap_spread`` fails, and is OPEN with ``tests/cases/pending_taps`` as the pending list
   * - flat timing
     - the paths report without its hold path
     - ``lacks the worst setup or hold path``
   * - flat timing
     - ``tests/cases/optimistic_model.sed``, the model's hold at ``bc_*`` of ``u_engine_ne`` 14 ps better than flat
     - ``model_edges`` fails
   * - flat timing
     - ``tests/cases/slow_engine_input.sed``, one hold buffer inside ``u_engine_nw`` 406.2 ps over its slew limit
     - ``flat_slew`` fails
   * - flat timing
     - the ``sram_derate`` line with an early ratio of 0.950
     - ``sram_derate`` fails
   * - flat timing
     - an STA run (func, SS) with the top's SDCs less their engine SRAM lines (``tests/cases/no_engine_sram_derate.sed``)
     - ``sram_derate`` fails at 0.950 early and 1.050 late
   * - flat timing
     - a missing engine SPEF
     - fails on its inputs before ``sta`` starts
   * - flat timing
     - ``tests/cases/thin_spef.awk``, the engine SPEF without every fiftieth net
     - every engine copy has unannotated drivers
   * - layout targets
     - ``tests/cases/add_hold_buffers.tcl``, unconnected ``hold*`` buffers up to 15% of the engine's area
     - hold-buffer share 12.94%
   * - layout targets
     - ``tests/cases/swap_to_slvt.tcl``, every engine cell swapped to SLVT
     - SLVT share 88.99%
   * - layout targets
     - the engine floorplan with the buffers of ``add_hold_buffers.tcl``
     - utilization 59.85%
   * - layout targets
     - ``tests/cases/widen_channel.tcl``, ``u_engine_sw`` moved 2.16 um south
     - channel of 12.960 um between ``u_engine_nw`` and ``u_engine_sw``
   * - layout targets
     - a missing engine floorplan database
     - fails on its inputs

Not covered
~~~~~~~~~~~

- The SRAM arcs rest on their typical-only views at every corner, so the flat figures through them are estimates.
- The engine tap is read at the engine's clock root buffer, a few picoseconds of wire inside the pin.
- Hold across an engine edge covers the data pins and the scan pins, and not the clock pin itself.
- ``ctl_clk`` flops are timed, but are left out of the insertion and skew figures, which are for ``clk``.

Routes and the ECO's final timing
---------------------------------

Three scripts of our own read the routed top.
``make signoff`` runs the first two after flat timing and the targets, and the top's ECO stage runs the third.

- ``scripts/routes.py bus`` (``make bus-routes``) traces every cluster-bus port net from its pin on the die edge to its port buffer, with its wire length on each layer, its vias and its straight distance, into ``build/checks/bus_routes.txt``.
  It fails when a net is longer than 1.15 times its straight distance plus 5 um, when a port net has a cell other than its port buffer or no wire, and when the database has no such net.
- ``scripts/routes.py clock`` (``make clock-layers``) gives the wire length on each layer of every H-tree net (``htree_*``) and every clock net above the register leaves, with their share on M6 and M7, into ``build/checks/clock_layers.txt``.
  It is a report: it fails only when the database has no routed H-tree net or a clock net has no wire.
- ``flow/btag_top/eco_check.tcl`` reads the ECO's routed database with the wires extracted after its routing, one corner a session, and fails when setup or hold reads more than 4 ps worse than the figure that the ECO's last repair (``eco_hold.tcl``, on the same wires) left at that corner, when the repair's figures cannot be read, or when a corner has none.

Seen to fail
~~~~~~~~~~~~

- ``routes.py bus`` on the routed top of run r13 (its ``final.odb``): 786 of the 1,026 port nets were longer than the limit, the worst ``clu_in_data[353]`` at 329.7 um against 109.3 um straight (73.8 um on M2, 57.1 on M3, 23.1 on M4, 8.9 on M5, 109.2 on M6, 57.7 on M7, 69 vias), and the script exited with an error.
- ``eco_check.tcl`` at FF on the routed top of run r13, with its sign-off SPEF as the final wires and a repair figure of +5.0 ps of hold: it read hold -6.4 ps, as sign-off did, and 7 slew violations, and stopped with ``the final wires read more than 4 ps worse than the repair``.
- ``routes.py clock`` on a database in which only the cluster-bus nets were routed (a trial of their guides): it stopped with ``clock net clk has no wire``.

Engine abstract
---------------

``scripts/abstract_check.py`` (``make check-abstract``) holds the engine's LEF to its final database, which ``scripts/abstract_dump.py`` reads in OpenROAD, and to its GDS, which it reads in KLayout with the platform's layer map.
On the engine of run r14 it passed in 60 s: the LEF SIZE, the die and the GDS top cell all measure 107.136 x 140.400 um, and the 423 LEF pins (421 signal pins on M4, ``VDD`` and ``VSS`` on M5) match the 423 terminals in direction, use and shape, the 2,969 pieces of the split supply straps covering the 519 strap boxes of the database with no area left over.
Every pin lies on GDS metal of its layer when the pin datatype (251) is counted as metal, as the sign-off LVS counts it.
The drawn wire reaches only 12 nm into each connected signal pin (6.2% of its area), and the reserved bits ``seed_data[30:26]`` have no wire at all.
The OBS is on M1 to M5 only and covers 99.1% of the die and every shape of those layers outside the pins, with the five SRAMs, whose GDS cells are empty, taken from their LEF shapes.
No shape lies on M6 to M9 or V5 to V8 anywhere in the GDS hierarchy, so the top can route M6 and M7 over the engine.
It rejected each bad input of ``make check-abstract-fault`` with its own FAIL line: a LEF without ``seed_valid``, one without its M5 OBS (465.3 um2 of M5 metal uncovered), ``score_valid`` moved one M4 track (0.048 um), a SIZE one site (0.054 um) too wide, a ``PATH`` statement that the reader does not take, a GDS with one M6 shape in a child cell, and a missing GDS.
The check does not look at the top's wires, so whether they reach the drawn 12 nm of each engine pin is left to the top's LVS.
