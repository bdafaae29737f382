Engine floorplan and flow
-------------------------

The engine is one hardened block, placed R0 in the west and MY in the east of the spine.
We synthesize it with the ORFS scripts and then run our own OpenROAD stages, so that the outline, the macro and pin places, the grid and the scan chains follow from the data flow below and are rebuilt from the netlist on every run.

Outline
~~~~~~~

The outline comes from the first scan-ready netlist at 54% utilization with the macros counted, and a height of 1.3 times the width.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis
     - 35,970, of which 5,509 flops and 96 clock gates
   * - standard-cell area with the flops as SDFH scan flops
     - 5,130 um2
   * - four ``fakeram_256x64`` and one ``fakeram7_64x28``
     - 2,897 um2
   * - core at 54%
     - 14,870 um2, 106.9 x 139.0 um
   * - die
     - 107.568 x 140.40 um

The core keeps four sites clear at the east and west edges and two rows at the north and south.
A rail that reaches the die edge would become a supply pin of the abstract, and pdngen drops the vias of a rail that lies on the edge.
The die width is a multiple of 0.432 um and its height of 2.16 um, where the site grid meets the M5 and M4 tracks, so the R0 and MY copies at the top land on the same tracks.

The planned figure of 25,000 cells at about 0.09 um2 gave 92 x 120 um.
Synthesis gives 44% more cells, so the engine is 107.6 x 140.4 um and the top's die and H-tree legs must be recomputed from it.

Macros
~~~~~~

The four template banks form a 2 x 2 block on the west edge, centred on mid-height, with their corners on a 2.16 um grid so that the M4 pins fall on M4 tracks.

- The fakeram pins all lie on the macro's left edge.
  The west column is mirrored (MY) so that its pins face east, and the east column stays R0 with its pins facing west.
- Both columns open onto a central channel of 20 um that holds ``bank_xbar`` and the lanes' bank stages.
  Above and below the middle of the block the channel carries about 210 vertical nets (128 read-data nets of two banks, the 64 shared write-data nets and two addresses with their enables).
  M3 and M5 give about 48 vertical tracks per um, and we plan on a quarter of them in the channel because of the pin escapes and the cells there.
  That asks for 18 um, and we take 20.
- The two banks of each column are 12 um apart.
  The tracks and the lane requests reach the channel through the gap in the east column, and returned words go back the same way.
  M2 and M4 give about 570 horizontal tracks in 12 um, and we plan on half of them.
- Rows keep 2 um from every macro, so the bank pins stay reachable from the channel.

The vertex table sits on the north edge over the middle of the field between the banks and the pin edge, mirrored so that its pins face east toward the seed latch in ``engine_input``, which issues its read.
On the north edge it leaves the rows of the field whole.

The placer puts the lanes around the bank block, with ``jet_sum`` north of the west column beside the lane accumulators.
``engine_input``, ``cone_match`` and ``lane_dispatch`` fill the field between the banks and the pins.
The vertex term and the score therefore cross the engine, from registers at both ends, which a cycle covers easily.

Pins
~~~~

Every signal pin and the clock tap are on M4 at the east edge of the R0 copy, three M4 tracks (0.144 um) apart.
The 421 pins form a band of 60.5 um centred on the tap at mid-height (y = 70.188 um), 210 on each side.

.. list-table::
   :header-rows: 1

   * - place in the band, north to south
     - pins
   * - north end
     - ``scan_out`` and ``scan_in`` of chains 23 to 12, ``scan_en``
   * - north
     - ``score_data``, ``score_valid``, ``seed_data``, ``seed_valid``, ``bc_ready``, ``bc_last``, ``bc_valid``
   * - north of the tap
     - ``bc_data[255:140]``
   * - middle
     - ``clk``
   * - south of the tap
     - ``bc_data[139:0]``
   * - south
     - ``rst_n``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``
   * - south end
     - ``scan_in`` and ``scan_out`` of chains 11 to 0

The broadcast slots sit around the tap because they feed the input register and the four ``cone_match`` units in the middle of the field.
The seed pins come next, since the seed is latched beside the input register, and the score and configuration buses, which meet only a few registers each, take the outer places.

Power grid
~~~~~~~~~~

- M1 and M2 rails, 0.018 um wide, on every row boundary.
- M5 straps, 0.12 um wide, as VDD and VSS pairs 0.072 um apart every 5.4 um, 20 of each net, over the full core height and over the macros.
  A rail runs at most 2.7 um to a strap of its net.
- Vias join M1 to M2 and M2 to M5 at every crossing.
- The SRAMs bring their supply as horizontal M4 stripes every 0.768 um, which the straps cross and join through V4.
  Each bank is crossed by three straps of each net.

The engine's supply pins are the M5 straps.
At the top the grid reaches them from M6 with vias only.

Scan
~~~~

The flops are full scan on the K = ``ENGINE_SCAN_CHAINS`` = 24 chains of the engine ports.

- After synthesis every ``DFFHQN`` is rebuilt as the ``SDFH`` of the same drive and Vt, with SE on ``scan_en``, because OpenROAD has no scan replacement for ASAP7.
  The outline is sized after this swap.
- After global placement the 5,509 flops are cut into 24 strips of equal count along the pin edge, 229 or 230 flops each, under the limit of 300.
- A chain leaves the pin edge through the southern half of its strip and comes back through the northern half, so both of its ends lie near its pins.
  Strips are matched to the scan pairs in edge order.
- ``SDFH`` has only ``QN``, so the shifted data inverts at every flop.
- The engine has no synchronizer, so every flop is in a chain.

The chain lengths are written to ``build/cone_engine/reports/scan_chains.txt``.

Clock gates come from the RTL's ``clock_gate`` wrapper (``ICGx1``) with the test enable on ``scan_en``.
The flow keeps ``scan_en`` free, so shift paths are timed and repaired like the rest, and the sign-off modes hold it by case analysis (0 in ``func``, 1 in ``shift``).

Port budgets
~~~~~~~~~~~~

Every engine port is registered inside the engine and in the spine beside the engine, so each port path is one hop between two registers.
The budgets count from the mean clock arrival at the engine's registers and are the same for every interface, scan included.
We take the spine's register as ``SDFHx1`` in LVT with a ``BUFx4`` and up to 20 um of M4 to the pin, and the hop skew target of 15 ps.

.. list-table::
   :header-rows: 1

   * - input, spine to engine
     - late (SS)
     - early (FF)
   * - spine clock to ``QN``, with 5% derate
     - 61 ps
     - 27 ps
   * - buffer and wire to the engine pin, with 5% derate
     - 43 ps
     - 0 ps (no buffer)
   * - hop skew
     - 15 ps
     - -15 ps
   * - sum
     - 119 ps
     - 12 ps
   * - input delay in the SDC
     - 150 ps
     - 10 ps

.. list-table::
   :header-rows: 1

   * - output, engine to spine
     - late (SS)
     - early (FF)
   * - buffer and wire from the engine pin, with 5% derate
     - 43 ps
     - 0 ps
   * - spine setup or hold
     - 30 ps
     - 2 ps
   * - hop skew
     - 15 ps
     - 15 ps
   * - sum
     - 88 ps
     - 17 ps
   * - output delay in the SDC
     - 150 ps
     - -20 ps

The late budgets leave the spine about 30 ps of margin on inputs and 60 ps on outputs, and leave the engine 820 ps from its clock to a pin or from a pin to its register, after the 30 ps of uncertainty.
The placed engine needs about 55 ps from an input pin to its register at SS.
An early output delay of -20 ps asks the engine to hold its output for 20 ps after the edge (28 ps with the hold uncertainty), and its clock to ``QN`` and port buffer at FF give about 40 ps.
The SDC drives every input, the clock tap included, with ``BUFx4_ASAP7_75t_L`` and loads every output with 3.5 fF, the buffer and the register input of the spine beside the engine.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - make target
     - stage
     - database
   * - ``engine-synth``
     - yosys through the ORFS scripts at SS (CORNER = WC), LVT, RVT and SLVT, no adder map, no ABC in the generic pass, hierarchy kept
     - ``build/cone_engine/synth.v``
   * - ``engine-floorplan``
     - scan swap, outline, macros, pins, taps, grid
     - ``build/cone_engine/floorplan.odb``
   * - ``engine-place``
     - timing-driven global placement, scan stitching, port buffers, repair, detailed placement, checks, reports
     - ``build/cone_engine/placed.odb``
   * - ``engine-abstract``
     - LEF and Liberty views for the top
     - ``build/cone_engine/abstract/``

Each stage keeps a hash of its inputs' contents and runs again only when that hash changes, together with every stage after it.
Every stage runs on 8 threads, so a run repeats exactly.

The placement stage stops with an error on an unconstrained endpoint, on an SDC name that matches nothing, on a macro that is not fixed, off the site grid, outside the core or over another macro, on an illegal cell, and on a supply pin that is off the grid nets or that the grid of its net does not reach.

Abstract views
~~~~~~~~~~~~~~

The top reads these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/cone_engine/abstract/cone_engine.lef``
     - outline, signal pins on M4, VDD and VSS pins as the M5 straps, obstruction on M1 to M5 only
   * - ``build/cone_engine/abstract/cone_engine_ss.lib``
     - timing at SS (0.63 V, 100 C)
   * - ``build/cone_engine/abstract/cone_engine_ff.lib``
     - timing at FF (0.77 V, 25 C)

Each Liberty view is written in an OpenROAD session that holds only its own corner, because with both loaded the fast view takes the slow clock-to-output.
The views come from a copy of the func SDC without its driving cells, since ``write_timing_model`` would add the clock driver to every arc.
Uncertainty and derates are taken out as well, because the top applies its own.
The same views serve the R0 and the MY copies.

Until the engine has its clock tree, the views are written from the placed database with an ideal clock, so they hold no insertion delay.
The top should plan for about 200 ps inside the engine until views from the built tree replace them, and every figure that rests on these views is an estimate.
