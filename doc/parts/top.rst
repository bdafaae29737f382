Spine micro-architecture
------------------------

The spine is the logic of ``btag_top`` outside the four engines.
It takes tracks and seeds at the south edge, broadcasts each event up to the engines once a round, puts the scores back in jet order for the north edge and runs the control port on its own clock.
Every unit is hand-written RTL in ``rtl/top``, one module a file, and every SRAM, clock gate and synchronizer sits behind its wrapper in ``rtl/lib``.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - place
     - holds
   * - ``track_ingress``
     - ``u_track_ingress``
     - south
     - track port registers, beat count, buffer state, ``trk_ready``
   * - ``event_store``
     - ``u_event_store``
     - centre
     - two ``sram_64x256`` and their port multiplexers
   * - ``seed_queue``
     - ``u_seed_queue``
     - south
     - seed port registers, two slots of 16 jet seeds, the seed issue register
   * - ``dispatch``
     - ``u_dispatch``
     - centre
     - event and round sequencer, read address, context credits
   * - ``bcast_pipe``
     - ``u_bcast_pipe``
     - centre
     - broadcast edges 0 to 2 for beats and seeds
   * - ``engine_port``
     - ``u_port_nw``, ``u_port_ne``, ``u_port_sw``, ``u_port_se``
     - beside each engine
     - every register between the spine and one engine
   * - ``score_collect``
     - ``u_score_collect``
     - north
     - reserved score slots, engine tags, score output register
   * - ``ctl_port``
     - ``u_ctl_port``
     - south
     - control handshake in both clocks, ``ERROR``, ``EVENTS``, ``SCRATCH``
   * - ``cfg_fanout``
     - ``u_cfg_fanout``
     - centre
     - centre stage of the configuration bus
   * - ``cluster_station``
     - ``u_station0`` to ``u_station3``
     - four columns across the spine
     - one 513-bit stage of the cluster bus each

Engine e (0 to 3) is ``u_engine_nw``, ``u_engine_ne``, ``u_engine_sw`` and ``u_engine_se``, and its port unit carries the same suffix.
The floorplan places each ``engine_port`` at the engine's spine-facing pin band and hangs its clock from that engine's leg of the H-tree.

Event store
~~~~~~~~~~~

``track_ingress`` registers the beat at the port and writes it one cycle later to word ``beat`` of buffer ``wr_sel``.
A last beat closes the buffer (``buf_full``) and records the index of the event's last stored beat, 63 for an event that ran past 64 beats.
Beats past the 64th still count for framing but are not written, and each one sets ``ERROR`` bit 0.

Buffers are used in turn, so event k is in buffer k mod 2 and in seed slot k mod 2.
``dispatch`` keeps one pointer (``head``) for both and frees the buffer and the slot together.
A write and a read never meet on one SRAM, because the writer only uses a buffer that is not full and the reader only a full one.
The write owns a buffer's address multiplexer only in the cycle it writes.

``trk_ready`` is a register and is gated by the synchronized core reset.
It is computed from the buffer state after this edge plus a last beat taken in this cycle, because that beat closes its buffer only two edges later.
``seed_ready`` follows the same rule for the seed slots.

Broadcast stages
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - beat registers
     - seed registers
     - place
   * - 0
     - SRAM address and enable, ``issue_valid_q``, ``issue_last_q``, ``issue_sel_q``
     - ``issue_seed_q`` in ``seed_queue``
     - centre (seeds south)
   * - 1
     - ``read_valid_q``, ``read_last_q``, ``read_data_q``
     - ``seed_read_q``
     - beside the SRAMs
   * - 2
     - ``centre_valid_q``, ``centre_last_q``, ``centre_data_q``
     - ``seed_centre_q``
     - spine centre
   * - 3
     - ``bc_valid_q``, ``bc_last_q``, ``bc_data_q`` in each ``engine_port``
     - ``seed_data_q`` in each ``engine_port``
     - beside the engine
   * - 4
     - engine input register
     - engine seed register
     - inside the engine

A read issued in cycle c is at all four engines' ``bc_*`` pins in cycle c + 4.
The valid and last flags are reset flops clocked every cycle, and the last flag is cleared whenever its valid is low.
The data registers sit behind ``clock_gate`` instances enabled by the valid of the stage before, so they hold their word between beats and never load the unknown output of an idle SRAM.
The assertions ``a_bc_valid_latency``, ``a_bc_no_extra_beat``, ``a_bc_last_latency`` and ``a_bc_data_latency`` in ``btag_top`` check this latency, and the equality across engines, on every cycle.

The read of the next beat is issued only while all four registered ``bc_ready`` copies are high.
These copies come from the ``engine_port`` registers, so the path from them to the SRAM enable is the wire from the engine edge to the centre and a few gates.

Dispatch and credits
~~~~~~~~~~~~~~~~~~~~

``dispatch`` is idle until ``buf_full[head]`` and ``slot_done[head]`` are both set.
An event with no jets is then retired in one cycle: it reserves one score slot, frees its buffer and slot, and advances ``head`` and the event number.
Any other event loads its jet count and last beat index and becomes busy.

While busy, a round starts when every engine has a credit and the score queue has room for the round's jets (4, or the remainder in the last round).
In that cycle (``seed_go``) the seed issue register loads four seeds, and the first beat is read in the same cycle if the engines are ready.
Engine e takes jet 4r + e, or an empty seed (only ``empty`` set) past the event's last jet.
Beats follow as ``bc_ready`` allows, and the read of beat N - 1 ends the round.
The round counter then advances, and the next round may start in the next cycle, so full rounds follow without a gap.
The read of the last beat of the last round frees the buffer and the seed slot.

Each engine has a two-bit credit counter, reset to 2.
``seed_go`` takes one from every engine, and the engine's ``score_valid``, registered in its ``engine_port``, gives one back.
The assertion ``a_seed_has_credit`` checks that no seed leaves without a credit, and ``a_credit_returned_once`` that no engine returns more than it holds.

Score ordering
~~~~~~~~~~~~~~

``score_collect`` holds 16 score slots in a ring.
A round start reserves as many slots as the round has jets, from the tail, and at the same time pushes one tag into each engine's two-entry tag queue.
The tag gives the slot (tail + e), the jet index, the event number, the ``last`` flag and whether the engine's seed was a jet.
An engine returns its scores in seed order, so each score pops its engine's oldest tag.
The score is registered with its tag, saturated and written into its slot, and a score of an empty seed is dropped.
An empty event writes its score (``last`` and ``empty`` set) into its reserved slot directly.

The head slot moves to the output register once it is written and the output is free or taken.
Slots are therefore read in reservation order, which is jet order within an event and event order overall, whatever order the engines finish in.
Free slots are counted back when a score moves to the output register, so ``score_ready`` low stops new rounds and never a score.
``a_queue_has_room`` and ``a_slot_written_once`` check that the queue never overflows.
The ``EVENTS`` count rises one cycle after a score with ``last`` set is taken.

The engine's 31-bit sum is kept as the 24-bit ``llr`` when bits 30 to 23 are all zero, or all one with bits 22 to 0 not all zero.
Otherwise it is set to 8388607 or -8388607 by its sign.

Control port
~~~~~~~~~~~~

The ``ctl_clk`` side registers ``ctl_req``, ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` every cycle.
The registered request crosses into ``clk`` through ``u_req_sync``.
The fields cross as qualified data, since the host holds them from before the request until the acknowledge.
The acknowledge level crosses back through ``u_ack_sync``, and ``ctl_ack`` and ``ctl_rdata`` are registers on ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - ``clk`` cycle
     - event
     - registers
   * - s
     - request seen, not acknowledged, no access busy, both resets inactive
     - ``start``
   * - s + 1
     - fields captured, access decoded
     - ``access_q``, ``access_*_q``, ``busy_q``
   * - s + 2
     - register written or read, engine-window write leaves the port
     - ``read_q``, ``SCRATCH``, ``ERROR``, ``cfg_valid_q``
   * - s + 3
     - configuration at the centre stage
     - ``u_cfg_fanout``
   * - s + 4
     - configuration at the engines' ``cfg_*`` pins
     - ``cfg_valid_q`` in each ``engine_port``
   * - s + 5
     - engines have taken the write, done token seen
     - ``done_q[3]``
   * - s + 6
     - acknowledge level and held read data set
     - ``ack_level_q``, ``hold_rdata_q``

A done token runs in ``done_q`` beside the configuration write, so every access (reads included) takes the same path length.
On ``ctl_clk``, ``ctl_ack`` rises two to three cycles after ``ack_level_q``, with ``ctl_rdata`` loaded from ``hold_rdata_q`` in the same cycle.
When the host drops ``ctl_req``, the synchronized request clears ``ack_level_q`` and ``hold_rdata_q``, and ``ctl_ack`` falls after the synchronizer.

The two halves on ``clk`` are reset differently:

- The handshake half (``ack_level_q``, ``hold_rdata_q``) is cleared by the control reset, synchronized to ``clk`` by ``u_ctl_core_reset_sync``, and by the request level.
  The core reset never clears it.
- The access half (``busy_q``, ``access_q``, ``done_q``, the registers and the configuration stages) is cleared by the core reset.

The reset cases follow from that split:

- Core reset before ``start``: ``start`` waits for the reset to end, and the access runs in the first cycles after it.
- Core reset while the access is busy: the token and the access are cleared, ``ack_level_q`` stays low and ``busy_q`` is cleared.
  The request is still seen after the reset, so the access is issued again in full.
  A write that reached an engine before the reset is then written twice with the same data, which has no effect.
- Core reset in the cycle the token arrives: ``ack_level_q`` is set only when ``done`` and the core reset is inactive in the same cycle, so the access is issued again.
- Core reset after ``ack_level_q`` is set: the acknowledge stands, and the access is neither repeated nor lost.
  The read data in ``hold_rdata_q`` survives, though ``SCRATCH`` itself is cleared.
- Control reset: both ``ctl_clk`` registers and the handshake half clear, no acknowledge is given, and an access in flight on ``clk`` runs to its end and is dropped.

The token passes the same spine registers as the configuration write and one more stage for the engine's input register.
An acknowledged write has therefore left every spine register that the core reset clears before that reset could reach it.
The engine's own reset follows the spine's by two cycles (its ``engine_port`` copy and its input register), so the engine has two more edges to commit a write that it has taken.
``a_ack_outside_core_reset`` and ``a_ack_after_done`` check the acknowledge rule.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - source
     - clears
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - every spine register except the cluster stations and the handshake half, and each engine through its ``engine_port`` copy
   * - ``u_ctl_reset_sync``
     - ``ctl_clk``
     - ``ctl_rst_n``
     - the ``ctl_clk`` side of the control port
   * - ``u_ctl_core_reset_sync``
     - ``clk``
     - ``ctl_rst_n``
     - the handshake half of the control port on ``clk``

Each synchronizer delays both edges by two flops of its clock and has no asynchronous reset.
The core reset goes to the spine registers as a synchronous reset and to each engine through ``engine_rst_n_q`` in that engine's ``engine_port``.
The engine registers it once more inside, so the engines leave reset two cycles after the spine.
The spine needs at least seven cycles after its own reset to bring an event to an engine, so nothing reaches an engine still in reset.
``trk_ready`` and ``seed_ready`` are gated by the synchronized core reset, so no beat or seed is taken in a cycle whose edge clears the port registers.

Cluster stations
~~~~~~~~~~~~~~~~

``u_station0`` to ``u_station3`` are chained from the west pins to the east pins, so ``clu_out`` is ``clu_in`` four cycles later.
Each station has a valid flop clocked every cycle and 512 data flops behind a clock gate enabled by the incoming valid.
No station flop has a reset, so the bus runs through either reset.
A station holds a known valid four cycles after ``clu_in_valid`` is known, and the data stays unknown only until the first valid word.

Size
~~~~

A quick Yosys run of the spine alone (engines as black boxes, RVT SS Liberty, no buffering, scan or repair) gave the figures below.
They are estimates, and the flow's own synthesis will add buffers and scan muxes.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - standard cells
     - 13,651
   * - flip-flops
     - 6,965
   * - clock gates
     - 60
   * - flops on ``clk`` in the spine scan chains
     - about 6,870 (24 chains, about 287 each)
   * - flops on ``ctl_clk`` in the control chain
     - 83

The cluster stations (2,052 flops), the engine ports (about 1,480), the seed store (1,024) and the broadcast stages (about 780) make up most of the flops.
