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
