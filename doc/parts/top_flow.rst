Top-level floorplan and flow
----------------------------

The top ``btag_top`` is a vertical spine of shared logic between four placed copies of the ``cone_engine`` abstract.
Synthesis runs through OpenROAD-flow-scripts with the engine as a black box known by its abstract's Liberty view.
Floorplan, grid, scan and placement are the project's own OpenROAD stages (``make top-synth``, ``top-floorplan``, ``top-place``).
Every size below is derived in ``flow/btag_top/floorplan.tcl`` from the engine outline that the abstract gives, so the die follows the engine when it changes.

Die size
~~~~~~~~

Macro corners sit on a grid of 0.432 um in x and 2.16 um in y.
These are the least common multiples of the site width with the M5 pitch and of the row height with the M4 pitch, so the R0 and MY copies of the engine and both SRAMs have their pins on tracks and their edges on rows.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - value
   * - engine outline
     - from the abstract
     - 107.568 x 140.400 um
   * - spine width
     - 60 um on the x grid
     - 60.048 um
   * - south band
     - 10 um on the y grid, for the south pins and their registers
     - 10.800 um
   * - channel between engine rows
     - largest step on the y grid that keeps it at most 12 um
     - 10.800 um
   * - north band
     - at least 6 um, rounded up to a row
     - 6.210 um
   * - die width
     - 2 engines + spine
     - 275.184 um
   * - die height
     - south band + 2 engines + channel + north band
     - 308.610 um

The plan assumed an engine of about 92 x 120 um and a die of about 248 x 270 um.
The engine came out at 35,400 cells against the 25,000 planned, which widened its outline, and the die grew with it.
The core stops one row short of the south and north die edges, because a rail on the die edge loses its vias.

Macros
~~~~~~

- The engines fill the four quadrants flush with the die edges.
  The west copies are placed R0 and the east copies MY, so every engine's pin band and clock tap face the spine.
- The event store (two ``fakeram7_64x256``) is stacked about the centre band, centred in x in the spine, with its pins facing west.
  The lower SRAM is flipped north to south (MX), so that both read-data rows (the lowest 12 um of each SRAM's pin edge) meet at the centre channel.
  That channel, 12.6 um tall, holds the second broadcast stage, ``dispatch`` and the H-tree centre.
- Rows stop 1 um short of every macro, which keeps the pin edges free for the router.
- The channels between the engine rows outside the spine have no rows.
  They carry the H-tree and the routing only.

The spine is wide enough for the event store (33.25 um) and a channel of 13.4 um on each side.
Each side channel holds the engine-facing registers beside its two engines and two cluster-bus station columns.
The read and write logic of the event store sits in the west channel at the SRAMs' pins.

Units in the spine
~~~~~~~~~~~~~~~~~~

We place the four cluster stations by script before global placement, and leave the rest to the timing-driven placer.

- Every station is a column with one flop per bit, on the row of that bit's pins.
  Stations 0 and 1 stand at 5 and 9 um from the west edge of the spine, stations 2 and 3 at 11 and 7 um from its east edge.
  Every bit thus runs on one row from its west pin through the four stations to its east pin, on M6 over the engines.
- ``track_ingress``, ``seed_queue`` and ``ctl_port`` settle in the south part of the spine, next to their pins.
  ``score_collect`` settles in the north part.
- Each ``engine_port`` settles at the spine edge beside its engine's pin band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - placement
   * - ``clk``
     - south
     - M5
     - spine centre, with 2 um clear on each side
   * - tracks (259 pins)
     - south
     - M5
     - under the spine, split by the clock pin, 0.192 um pitch
   * - seeds (35 pins)
     - south
     - M5
     - west of the tracks
   * - control port and ``rst_n`` (86 pins)
     - south
     - M5
     - west of the seeds
   * - scan (``scan_en`` and 2 x 127 chains)
     - south
     - M5
     - east of the tracks
   * - scores (34 pins)
     - north
     - M5
     - spine centre
   * - ``clu_in_*`` (513 pins)
     - west
     - M6
     - 256 over the south engine row and 257 over the north row, 0.448 um pitch, clear of the centre band
   * - ``clu_out_*`` (513 pins)
     - east
     - M6
     - mirror of ``clu_in_*``, bit for bit on the same row

Power grid
~~~~~~~~~~

- M1 and M2 rails follow the rows, with M5 straps of 0.12 um every 5.4 um in the spine.
- An M8 and M9 mesh of 1.6 um straps every 21.6 um covers the die, and the M9 straps are the top's supply pins.
- A second strap pair sits midway between the base straps over the template banks (the far half of every engine) on M9, and over the event store on M8 and M9.
  These are the blocks that draw the most current.
- Via stacks join M5 to M8 over the engines' M5 supply straps and the spine's M5 straps.
  The event store gets its own M5 straps every 2.16 um over its M4 supply pins.
- All via arrays from M5 up use a cut pitch of 0.114 um, because the generator's default breaks the via spacing rules above M6.

Scan
~~~~

The top passes the engines' chains to ``scan_in`` and ``scan_out`` 0 to 95 (4 x ``ENGINE_SCAN_CHAINS``).
Every other flop of the spine is swapped to SDFH in the floorplan stage, and the chains are stitched after global placement by position along the south edge.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
   * - 26 (``SPINE_SCAN_CHAINS``)
     - 96 to 121
     - ``clk``
     - 6,915, at most 266 a chain
   * - 1 (``CTL_SCAN_CHAINS``)
     - 122
     - ``ctl_clk``
     - 83

The ten synchronizer flops (instances named ``*_sync*``) stay plain flops outside the chains.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the top's registers (``at_mean_arrival``).
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``trk_*``, both ways
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``seed_*``, both ways
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``score_*``, both ways
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``clu_*``, both ways
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ctl_*``, both ways
     - ``ctl_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` 0 to 121
     - ``clk``
     - 200 ps
     - 4 ns
   * - ``scan_in``, ``scan_out`` 122
     - ``ctl_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``
     - ``clk``
     - 0
     - 0

``scan_en`` is held at 0 in func and at 1 in shift.
The flow leaves it free, so that shift paths are timed and repaired with the rest, and gives it the whole core cycle because the tester settles it during slow shift cycles.
The resets ``rst_n`` and ``ctl_rst_n`` enter only through their synchronizers and are bounded by ``set_max_delay -ignore_clock_latency`` of 1 ns with hold cut.
The control handshake crossings between ``clk`` and ``ctl_clk`` have the same bound in both directions.

Placed results
~~~~~~~~~~~~~~

Figures rest on the engine abstract and on the typical-only SRAM view, so they are estimates.
Timing is at SS with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - setup WNS, func
     - no worse than -50 ps
     - +73.1 ps
   * - setup TNS, func
     - 0
     - 0
   * - setup WNS, flow (scan enable free)
     - no worse than -50 ps
     - +1.6 ps
   * - spine cells
     - 15,000 planned
     - 24,079
   * - spine flops
     -
     - 7,008
   * - SLVT share of the spine's cells
     - at most 32%
     - 14.4%
   * - channel between engine rows
     - at most 12 um
     - 10.8 um, both sides
   * - spine width
     - about 60 um
     - 60.048 um

The spine has 60% more cells than planned.
About 5,900 of them are inverters, most at the QN outputs of the flops, because ASAP7 has no scan flop with a Q output.

The worst func path starts at ``score_ready`` (500 ps outside) and ends at the ``score_data`` registers of ``score_collect``.
The worst register path runs from ``head`` in ``dispatch`` to the issued seed in ``seed_queue``, with 88.8 ps of slack.

Open items
~~~~~~~~~~

- The die is 275 x 309 um against the 248 x 270 um of the plan, because the engine outline is larger.
- With scan enable free, as the flow times it, the margin is only 1.6 ps, on the enable tree to the station flops.
- Hold, the clock tree, routing and IR drop are not run yet at the top.
- ``signoff run --early`` on the placed top passes the constrained, exceptions and placement checks.
  Its sdc check fails until the sign-off configuration gives a port budget for the scan ports in both modes and for every port in shift.
