Ciezar-BTAG specification
=========================

Ciezar-BTAG is the likelihood-ratio b-jet tagger of a collider second-level trigger processor, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
An event of up to 256 tracks is written into a ping-pong event store and broadcast up a vertical spine once for each round of four jets.
In a round each of four cone engines takes one jet seed, keeps the tracks inside the jet's cone, looks up b and light log-densities for each track's impact-parameter significances and sums the log-ratios into a jet score.
The design has two levels, the top ``btag_top`` (spine, event store, cluster-bus stations) and the hardened partition ``cone_engine``, placed four times as ``u_engine_nw``, ``u_engine_ne``, ``u_engine_sw`` and ``u_engine_se`` (engine index 0 to 3).

Ports, word formats and registers are in the interface note.
This note gives the function, the pipeline with its latencies, resets, clocks, test, and the floorplan with the sizes and margins derived from them.

Function
--------

The scores are defined by the arithmetic below.
The reference model (``model/btag_model_pkg.sv``) computes exactly this, and the RTL must match it bit for bit.

Cone match
~~~~~~~~~~

For a track of an event and the seed of a jet:

- ``deta = eta_track - eta_seed``, an 11-bit signed difference.
- ``dphi = (phi_track - phi_seed) mod 1024``, taken as a 10-bit signed value, so the difference wraps.
- The track is within reach when ``-127 <= deta <= 127`` and ``-127 <= dphi <= 127``.
  A cone of radius 0.4 is 65 steps, so the reach check loses nothing and the squarers need only 7 bits.
- The track matches when it is valid, within reach and ``deta^2 + dphi^2 <= r2``.
- The signs travel with the matched track, ``neg_phi = dphi > 0`` and ``neg_eta = deta > 0``.

Impact-parameter significance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Impact parameters are signed against the jet axis, so that tracks of a displaced decay ahead of the primary vertex give a positive value whatever side of the axis they leave on.
A track at positive ``dphi`` from the axis that crosses it ahead of the vertex has a negative ``d0`` in the usual track convention, and likewise for ``z0`` and ``deta``.

- ``sd = (neg_phi ? -d0 : d0) * isd0``, a 22-bit signed product.
- ``sz = (neg_eta ? -z0 : z0) * isz0``, likewise.
- Each is binned by a 32-bin signed quantizer with 15 programmable magnitude edges ``E1`` to ``E15`` of 20 bits (separate sets for d0 and z0).
  The magnitude bin ``m`` is the number of edges with ``|s| >= Ek``, 0 to 15, counted without any order assumed between the edges.
  The bin is ``16 + m`` for ``s >= 0`` and ``15 - m`` for ``s < 0``.
- ``|s|`` never exceeds 4096 x 255, so it fits in 20 bits.

Template lookup
~~~~~~~~~~~~~~~

The bin number is ``bin = {zbin[4:0], dbin[4:0]}``, 1,024 bins.
The template banks are four ``fakeram_256x64``.

- Bank ``{zbin[0], dbin[0]}``, word ``{zbin[4:1], dbin[4:1]}``, so bins next to each other in either direction lie in different banks.
- A word holds ``{b1, l1, b0, l0}``, 16-bit signed log-densities of b and light jets for track-quality classes 1 and 0.
- The track's term is ``b_q - l_q`` of its class ``q``, a 17-bit signed value.

Jet score
~~~~~~~~~

- The vertex-mass table (``fakeram7_64x28``) entry of the seed's ``mass_bin`` holds ``{vb[13:0], vl[13:0]}``, signed.
- The engine's sum is ``sum(b_q - l_q over matched tracks) + (vb - vl)``.
  With at most 256 tracks it lies within 26 bits, so the engine sends it exactly.
- The top saturates it to the 24-bit ``llr`` field, -8388607 to 8388607.
- A seed with ``empty`` set gives an engine score with ``empty`` set and is not sent north.

Event flow at the top
~~~~~~~~~~~~~~~~~~~~~

- ``track_ingress`` writes beat i of an event to word i of the free event buffer.
  Beats past 64 are dropped and set ``ERROR`` bit 0.
- ``seed_queue`` keeps up to 16 jet seeds per event and two events.
  Seeds with ``empty`` set are not jets.
  Jet seeds past 16 are dropped and set ``ERROR`` bit 1.
- ``dispatch`` starts an event when its tracks and its seeds are in.
  Jet j goes to engine ``j mod 4`` in round ``j div 4``.
  An event of J jets takes ``ceil(J / 4)`` rounds.
  An engine without a jet in a round gets a seed with ``empty`` set.
  An event with no jets takes no round, frees its buffer at once and gives one empty score.
- Each round broadcasts all N beats of the event to all four engines, ``bc_last`` on beat N - 1.
- ``score_collect`` sends scores north in jet order through a 16-entry queue, saturated, with the jet index, the event number modulo 4 and the ``last`` flag.
- The event buffer is freed once the last round's last beat has been read.

Pipeline and latencies
----------------------

Broadcast latency
~~~~~~~~~~~~~~~~~

The architecture fixes the read-to-engine latency at 4 cycles, equal for all engines.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - 0
     - SRAM read issued (address and chip enable captured)
     - spine centre
   * - 1
     - read data registered
     - beside the SRAMs
   * - 2
     - broadcast stage
     - spine centre
   * - 3
     - engine-facing register, one per engine
     - spine, beside the engine
   * - 4
     - engine input register
     - engine, behind its ``bc_*`` pins

A read issued at the edge that ends cycle c therefore reaches the engine's ``bc_*`` pins in cycle c + 4 and is taken at the end of that cycle.
Seeds go through the same three spine stages, so a round's seeds reach the engines ahead of, or with, its first beat.

Broadcast backpressure
~~~~~~~~~~~~~~~~~~~~~~

Each engine drives a registered ``bc_ready``.
The spine registers it beside the engine, and the read of the next beat is issued only if all four registered copies are high.
If an engine drives ``bc_ready`` low in cycle t, the copy is low in t + 1, the last read is issued at the end of cycle t, and its beat reaches the engine's pins in cycle t + 4.
So at most five beats (20 tracks) reach an engine's pins in the cycles t to t + 4 after it lowers ``bc_ready``, and the engine must absorb them and everything already inside it.
The engine derives its ready threshold and queue depth from this figure (see Engine pipeline).
When ``bc_ready`` rises again in cycle t, the next beat reaches the pins no earlier than cycle t + 5.

Context credits
~~~~~~~~~~~~~~~

Each engine holds two jet contexts, so that round r + 1 can enter while round r drains.
``dispatch`` keeps two credits per engine.
A seed (an empty one included) spends one, and the engine's ``score_valid``, registered beside the engine, returns it.
A round starts only when every engine has a credit and the score queue has room for the round's scores, so round r + 2 is sent only when every engine has released round r.
Full 64-beat rounds still follow each other without a gap, because a round's score is out about 20 cycles after its last beat.

Engine pipeline
~~~~~~~~~~~~~~~

The engine is described stage by stage in section Engine micro-architecture, and the spine in section Spine micro-architecture.
Its contract is:

- The last matched track of a round gives its score within 16 cycles when no bank conflict delayed it, counted from the later of that track's beat and the round's last beat at the engine's pins to ``score_valid`` at its pins.
- Template read data returns to its lane in the cycle after the read.
- No beat that reaches the pins is lost, whatever ``bc_ready`` says.

Throughput
~~~~~~~~~~

A 256-track event is 64 beats and 16 jets are four rounds, so the broadcast alone takes 256 cycles an event.
The 300-cycle target leaves 44 cycles for seed turnaround, event switch and conflict stalls.
It holds for events like those of the generator and for events of 16 tracks in each of 16 cones, which take 257 cycles.
An event of 256 tracks that all lie in every one of its 16 cones takes about 426 cycles, set by the bank conflicts of four lanes on four banks.
The next event's tracks are written into the other buffer while the current one is broadcast, so the event switch costs only the pipeline restart.
The workload run of the testbench prints ``FIGURE event_cycles N``, the mean number of cycles between consecutive events' last scores over at least eight events after the first.

Resets
------

Both resets are active low, and both are synchronized on both edges by two plain flops of the destination clock before any synchronous reset or clock-gate enable uses them.
An asynchronously asserted reset would reach the flops and gate enables of one clock in different cycles, so a write in flight could be half reset.
Every flop except the synchronizers has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what keeps running
   * - ``rst_n``
     - 16 cycles of ``clk``, any number of ``ctl_clk``
     - the spine and the engines' pipelines, event store state, seed and score queues, ``ERROR``, ``EVENTS``, ``SCRATCH``
     - the control port, the engines' settings and templates, the cluster bus
   * - ``ctl_rst_n``
     - 8 cycles of ``ctl_clk`` (80 cycles of ``clk``)
     - the control port in both domains: the ``ctl_clk`` side, and the request synchronizer, acknowledge level and held read data on the ``clk`` side
     - the core
   * - both
     - the longer of the two
     - all of the above
     - the cluster bus

The core reset reaches each engine through a register in the spine beside it and one inside the engine, so an engine is in reset from the fourth ``clk`` edge after ``rst_n`` falls to the fourth after it rises.
Sixteen cycles cover that, the two synchronizer stages, and the four cluster stations, which have no reset and hold a known word four cycles after ``clu_in_valid`` is known.

A core reset alone:

- Takes no track, seed or score transfer while any logic behind the port is in reset, and for the rest of the reset.
- Loses every event that has not given all its scores.
  The track and seed sources are told of the reset and restart with the first beat and first seed of the oldest event that has no complete scores.
  Sources that continued instead would pair the rest of one event with the next event's seeds, and no framing rule could catch it.
- Leaves the engines' settings (significance edges, ``r2``, the held low half-word) and the template and vertex SRAMs unchanged.
  These are loaded after power-up and survive a core reset, so the host need not reload them.
- Delays a control-port access in progress until the reset is over.
  The core half of the handshake is cleared only by the control reset and the request level.
  An access whose spine registers were cleared by the reset is issued again after it, and the acknowledge rises only once the access is done and the core is out of reset.
  A write is acknowledged only after it has passed every spine register that the core reset clears, so an acknowledged write is never lost.
- Leaves the cluster bus running.

A control reset alone drops the access in progress without an acknowledge and leaves the core running.
The host drops ``ctl_req`` during a control reset, and a request still high after it is a new access.
A write caught by the control reset may or may not have reached its register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - pin at the spine foot, H-tree to the four engine taps and the spine
   * - ``ctl_clk``
     - 10 ns
     - 10 ns
     - own pin, asynchronous to ``clk``

The control handshake crosses between the clocks.
``ctl_req`` crosses into ``clk`` through a two-flop synchronizer, the address, write enable and write data are held by the host and cross as qualified data, and the acknowledge level returns through a two-flop synchronizer on ``ctl_clk``.
The read data is held on the ``clk`` side from before the acknowledge level rises until the request falls, and is captured on ``ctl_clk`` when the synchronized acknowledge rises.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
A gated register that needs a reset has the synchronized reset in its gate's enable.

Scan
----

Full scan, with chains of at most 300 flops, separate for each clock.
Synchronizer flops stay out of the chains.
The engine has K = ``ENGINE_SCAN_CHAINS`` chains on its ports.
The top passes the engines' chains to its own ports and adds the spine's, so S = 4 K + ``SPINE_SCAN_CHAINS`` + ``CTL_SCAN_CHAINS``.
The counts are set in ``rtl/btag_pkg.sv``.

Engine micro-architecture
-------------------------

The engine takes one beat of four tracks a cycle.
Four ``cone_match`` units test the four slots against the seed of the beat's context, ``lane_dispatch`` spreads the matched tracks over ``LANES`` lane queues, and each ``track_lane`` bins its track, reads one template word and adds the track's term to its context accumulator.
``bank_xbar`` serves the lanes from the four template banks, and ``jet_sum`` adds the lane accumulators and the vertex term once every lane has closed the round.
Every unit except the queues advances one stage a cycle, and a lane holds only while its bank request waits.

Stages
~~~~~~

Edge k is the clock edge that ends cycle T + k, where T is the cycle in which a beat is at the engine's pins.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - port registers for the beat, the seed, the configuration write and ``rst_n``
     - ``engine_input``, ``engine_cfg``
   * - 1
     - eta and phi distance magnitudes (7 bits), reach, ``neg_eta``, ``neg_phi``, ``|d0|``, ``|z0|``
     - ``cone_match``
   * - 2
     - match bit, signs of ``sd`` and ``sz``, magnitudes and inverse sigmas
     - ``cone_match``
   * - 3
     - lane queue entry
     - ``lane_dispatch``
   * - 4
     - lane head register
     - ``track_lane``
   * - 5
     - ``|sd|`` and ``|sz|``, 20 bits each
     - ``track_lane``
   * - 6
     - bank request (bank, word, class)
     - ``track_lane``
   * - 7
     - template SRAM address (the read), registered grant
     - ``bank_xbar``
   * - 8
     - term ``b_q - l_q``
     - ``track_lane``
   * - 9
     - context accumulator and done flag
     - ``track_lane``
   * - 10
     - two partial sums of the lane accumulators and the vertex term
     - ``jet_sum``
   * - 11
     - score register
     - ``jet_sum``

The template word comes out of the SRAM in cycle T + 8 and is selected, split by class and subtracted in the same cycle, so read data returns to its lane in the cycle after the read.
The signed significance is kept as a magnitude and a sign: ``sd`` is negative when ``d0`` and ``isd0`` are both nonzero and the sign of ``d0`` differs from ``neg_phi``.
The quantizer then compares ``|sd|`` with each edge, counts the edges passed into ``m`` and forms the bin as ``{~neg, m ^ {4{neg}}}``, which is ``16 + m`` or ``15 - m``.

Latency
~~~~~~~

A round's last beat carries ``bc_last``, and no matched track of the round can arrive after it.
The count of the contract therefore starts at the last beat, whose end-of-round markers travel through the same stages as tracks.
With no lane waiting, ``score_valid`` is at the pins in cycle T + 12, four cycles inside the limit of 16.
One of the spare cycles can take a third cone stage if placed timing asks for it.

A lane waits when its bank request loses arbitration or meets a configuration write, and every such cycle delays the lane's later tracks by one.
At ``LANES`` = 2 or 3 a lane can also take two tracks of one beat, so the tracks of a dense jet queue behind each other.
The assertion ``a_score_latency`` checks the 16 cycles for every round in which no lane waited on a bank or held more than one entry in its queue.

Lane dispatch
~~~~~~~~~~~~~

The matched slots of a beat are taken in slot order and given to lanes ``next``, ``next + 1`` and so on, modulo ``LANES``.
The pointer carries over beats and rounds, so the lanes share the work evenly.
A lane takes at most W = ceil(4 / ``LANES``) entries from one beat, which is 1 for four lanes or more and 2 below.

The last beat of a round closes the round in every lane.
The lane's last entry from that beat carries the end flag, and a lane that gets no track from it gets a bare marker entry instead.
When the end flag reaches the accumulator, the lane sets its done flag for the context, and ``jet_sum`` scores the context once every lane and the vertex table are done.
Its scores leave in round order, which is the order of the contexts.

Queue depth and bc_ready
~~~~~~~~~~~~~~~~~~~~~~~~

``bc_ready`` is registered from the queue fill seen in the cycle before.
Suppose it is high in cycle t and low in t + 1, having seen the fill of cycle t - 1.
Beats can then still reach the queues from the pins in cycles t - 4 to t + 5:

- four beats inside the engine (the input register, two cone stages and the queue write),
- one beat for the ``bc_ready`` register,
- five beats of the spine round trip (see Broadcast backpressure).

These ten beats bring up to 10 W entries to a lane, and we assume that the lane takes none of them because its requests may wait throughout.
``bc_ready`` is therefore high only while every lane holds at most DEPTH - 10 W entries.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - W
     - queue depth
     - ``bc_ready`` while fill is at most
   * - 2, 3
     - 2
     - 32
     - 12
   * - 4 to 6
     - 1
     - 16
     - 6

The six spare entries at W = 1 let a lane ride out short bank stalls without lowering ``bc_ready``.
Each queue entry is 48 bits behind its own clock gate.

Banks and collisions
~~~~~~~~~~~~~~~~~~~~

A bin ``{zbin, dbin}`` lies in bank ``{zbin[0], dbin[0]}`` at word ``{zbin[4:1], dbin[4:1]}``, so bins next to each other in d or in z fall in different banks.
Each bank has its own round-robin pointer, which moves to the lane after the one it served.
The winner's word is compared with every other request to the same bank, and all lanes asking for that word are served by the one read.

.. list-table::
   :header-rows: 1

   * - collision
     - outcome by cycle
   * - two lanes, one bank, different words
     - the winner reads at edge 7 and the other lane holds its request and its earlier stages for one cycle, then reads
   * - lanes asking for one word of one bank
     - one read serves them all, and each gets the word in the next cycle
   * - a template commit and lane reads on one bank
     - the write takes the bank for that cycle, every lane on it holds one cycle, and the bank's pointer stays
   * - a template commit on another bank
     - no effect on the lanes
   * - a vertex-table write in the cycle that a seed is latched
     - the write takes the port and the read follows in the next cycle from the bin kept in the context
   * - two vertex reads waiting behind writes
     - the waiting reads go out, context 0 first, as soon as the port is free

A configuration write at the pins in cycle w reaches its settings register, template bank or vertex table at the edge that ends cycle w + 1.
A template commit is the odd half of a bin and writes ``{data, held low half}``.

Contexts and resets
~~~~~~~~~~~~~~~~~~~

Seeds are latched into the two contexts in arrival order, and beats of round k belong to context k mod 2.
A seed may reach the pins in any cycle from the previous round's last beat to its own first beat, while at most two rounds, its own included, are not yet scored.
A seed that comes with its first beat is taken by the cone match from the seed register until the context holds it.
The vertex table is read in the cycle that the seed is latched, or as soon as the port is free (table above), and the term ``vb - vl`` is kept with the context.
A context is released, and its accumulators cleared, when ``jet_sum`` takes its sums at edge 10.
An empty seed matches no track, and its score carries ``empty`` with the vertex term as its sum.

``rst_n`` is registered once more inside the engine, and every valid bit, pointer, queue fill, accumulator and context flag has a synchronous reset.
``bc_ready`` is low during reset.
The configuration port register, the held low half-word, the edges, ``r2`` and the write path into the banks and the vertex table have no reset, so a core reset never loses a write that has reached the engine.

Size
~~~~

A first synthesis (Yosys and ABC to the RVT cells at SS, macros as black boxes, no scan and no buffering) gives the counts below.
They are estimates and will grow with buffering and placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - clock gates
   * - 2
     - 25,864
     - 5,094
     - 96
   * - 4
     - 27,378
     - 5,503
     - 96
   * - 6
     - 38,293
     - 7,454
     - 128

At six lanes the flip-flops exceed the 7,200 that 24 chains of 300 can hold.

The flow's own synthesis (no ABC in the generic pass, no adder map, LVT, RVT and SLVT) gives 35,970 cells at four lanes (run r01), 44% over the planned 25,000.
Two lanes would come nearest the plan in count, but only by about 1,500 cells, because their queues must be twice as deep.
They would also break the 16-cycle latency for full cones without bank conflicts, since a lane then takes two tracks of each beat and a dense jet queues behind itself.
We therefore keep ``LANES`` = 4 and carry the larger count into the outline.

Cell count against the statement's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statement gives about 115,000 cells for the whole block, planned as four engines of 25,000 and a spine of 15,000.
That figure is an estimate, and the design is over it for the reason above: four lanes are what meets the throughput and the 16-cycle latency, and two lanes would save about 1,500 cells an engine and miss both (run r01).
The planned size is therefore corrected to the measured one, not the design to the plan.
The locked ceilings on cells (50,000 for the engine and 30,000 for the spine, twice each estimate) are met.
The figures below are sign-off's own (``synth_cells``, ``logic_cells`` and ``placed_cells``) from run r13; logic cells are the synthesized cells without buffers and ties, and placed cells are the standard cells that sign-off counts in the routed layout, with the clock tree, repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - logic
     - placed
   * - ``cone_engine`` (one copy)
     - 25,000
     - 35,669
     - 33,401
     - 40,648
   * - spine (``btag_top`` without the engines)
     - 15,000
     - 20,901
     - 19,728
     - 33,891
   * - whole block (four engines and the spine)
     - 115,000
     - 163,577
     - 153,332
     - 196,483

The spine is further over its estimate than the engine, because the 1,026 cluster-bus port nets each have a port buffer, and hold repair of the scan hops between groups of different clock arrival adds several thousand buffers (run r09).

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
The fields cross as qualified data, since they are registered with the request and the host holds them until the acknowledge.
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
- M5 straps, 0.12 um wide, as VDD and VSS pairs 0.072 um apart every 2.16 um, 50 of each net, over the full core height and over the macros.
  A rail runs at most 1.08 um to a strap of its net.
- Vias join M1 to M2 and M2 to M5 at every crossing.
- The SRAMs bring their supply as horizontal M4 stripes every 0.768 um, which the straps cross and join through V4.
  Each bank is crossed by seven or eight straps of each net, and the vertex table by six or seven.

The first routed engine had straps every 5.4 um and dropped 0.93% against its share of 0.5% (run r07).
The worst points were the vertex-table SRAM, which drew 3.8 mW through three strap crossings of each net, and the SRAM clock buffers in the short rail pieces beside the SRAM halos, whose first strap lay 4 to 5 um away.
At 2.16 um the drop is 0.47% (run r08).
M5 straps of the SRAMs' own macro grid were tried first and left every VDD rail of the core unconnected in pdngen (PSM-0069).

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

The budgets are the same in both modes, since the shift mode only lengthens the period to 10 ns and holds ``scan_en`` at 1.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - func, late and early
     - shift, late and early
   * - broadcast
     - ``bc_valid``, ``bc_last``, ``bc_data`` in, ``bc_ready`` out
     - in 150 and 10 ps, out 150 and -20 ps
     - the same, at 10 ns
   * - seed
     - ``seed_valid``, ``seed_data`` in
     - 150 and 10 ps
     - the same
   * - score
     - ``score_valid``, ``score_data`` out
     - 150 and -20 ps
     - the same
   * - configuration
     - ``cfg_valid``, ``cfg_addr``, ``cfg_data`` in
     - 150 and 10 ps
     - the same
   * - reset
     - ``rst_n`` in
     - 150 and 10 ps
     - the same
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - in 150 and 10 ps, out 150 and -20 ps, with ``scan_en`` held at 0
     - the same, with ``scan_en`` held at 1

The table below gives the slack at each interface of the four copies in flat timing, the worst path through the interface's pins with both levels' parasitics, in ps.
The north-west and south-west copies are placed R0 and the east copies MY.

.. include:: engine_edges.rst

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
Uncertainty is taken out as well, because the top applies its own.
Each input's setup and hold value becomes a table over the input's slew that holds the SDC's derates (``doc/integration.rst``).
The same views serve the R0 and the MY copies.

Until the engine has its clock tree, the views are written from the placed database with an ideal clock, so they hold no insertion delay.
The top should plan for about 200 ps inside the engine until views from the built tree replace them, and every figure that rests on these views is an estimate.

Engine clock tree and routing
-----------------------------

The placed engine is taken on through the clock tree, timing repair, global and detailed routing, fill and GDS by our own OpenROAD stages.
Each stage reads the database of the stage before it and writes its own, so a change reruns only the stages from the one that changed.

.. list-table::
   :header-rows: 1

   * - make target
     - stage
     - database
   * - ``engine-cts``
     - clock tree, SRAM clock buffers, split of long clock nets, setup and hold repair, detailed placement
     - ``build/cone_engine/cts.odb``
   * - ``engine-route``
     - global route, repair on its parasitics, detailed route, antenna check
     - ``build/cone_engine/grouted.odb``, ``build/cone_engine/routed.odb``
   * - ``engine-final``
     - fill cells, DEF, GDS, LEF and Liberty views of the routed engine
     - ``build/cone_engine/final.odb``, ``final.def``, ``final.gds``, ``views/``

The stages run on six threads.
After each of ``engine-cts``, ``engine-route`` and ``engine-final`` the database is reported at SS, TT and FF, one corner a session, into ``build/cone_engine/reports/STAGE_CORNER.txt``.
Repair loads SS and FF together, so that a hold fix at FF cannot break setup at SS.
The reports load one corner each, because sign-off judges each corner alone.
Placement parasitics are estimated for the clock-tree report, and the routed and final reports use parasitics extracted with the platform's rules.

Clock tree
~~~~~~~~~~

The tree is built by ``clock_tree_synthesis`` from the tap at mid-height on the east edge.
It has two parts:

- the register tree, to the 1,790 free-running flops, four to five buffer levels deep;
- the tree of the 96 clock gates, three levels, with a shallow tree below each gate to its 20 to 48 flops.

The builder balances both parts to one insertion delay, and inserted seven delay buffers for it.
Clock buffers are LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` with a ``BUFx12f`` root, so the tree adds no SLVT cells.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and the clock is routed on M4 and M5.

Three settings differ from the defaults:

- Buffers every 30 um along the trunks.
  Without them, the tree of the sparse clock gates drove its leaf buffers over 90 to 120 um of wire, with 74 ps of slew at TT.
- Clustering of the clock gates within 30 um, for the same reason.
- No non-default rules on the clock nets, because repair after the tree and at global route has stopped on them with this OpenROAD (ODB-0445, GRT-0183).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the clock net before the tree is built, since the builder would give them a macro tree balanced apart from the registers.
Each SRAM then gets a ``BUFx12f`` of its own beside its clock pin.
Its input is the register-tree net whose arrival, with 30 ps for the buffer and the wire, puts the SRAM 50 ps ahead of the mean of the registers that drive its inputs.
The choice counts a fifth of a picosecond for each micron from the net's driver, so that a near net wins a close call.

- The buffer sits at the pin.
  A first version placed it at the tree net's driver, and the 25 fF pin at the end of 62 um of wire then saw 126 ps of slew and arrived 20 ps after its registers.
- The root net of the register tree is left out, because five long wires on it would delay every register.
  The SRAMs are therefore fed from the first level, and hold repair covers what is missing of the 50 ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead on its input registers, routed, SS
     - FF
   * - ``g_bank[0]``
     - 54.8 ps
     - 34.4 ps
   * - ``g_bank[1]``
     - 56.0 ps
     - 32.6 ps
   * - ``g_bank[2]``
     - 55.7 ps
     - 35.3 ps
   * - ``g_bank[3]``
     - 57.6 ps
     - 34.3 ps
   * - ``u_vertex``
     - 38.5 ps
     - 19.9 ps

The lead shrinks at FF, where the tree is faster, while the SRAM hold of 50 ps stays the same in its typical-only view.
Hold repair adds the difference at FF.

Long clock nets
~~~~~~~~~~~~~~~

After the SRAM buffers are connected, every clock net with more than 60 ps of slew at SS at any sink is split.
Its sinks are cut in two along the longer side of the net, and the half away from the driver gets a copy of the driver at its centre, fed from the driver's own input net.
The sinks keep their depth in the tree, so their arrival moves by a few picoseconds only.
Three nets were split: the first level of the clock gates' tree (6 of 13 sinks moved) and the two first-level register nets that feed the SRAM buffers.
With placement parasitics the worst clock-pin slew at TT fell from 68.0 to 50.9 ps against the limit of 60 ps.
Once routed, the copy of the clock-gate net's driver reads 67.6 ps at its own input, because it stands at the centre of its sinks at the end of a long wire (see Results).

Timing repair
~~~~~~~~~~~~~

After the tree, the SDC is read again with ``::clock_tree_built`` set, so the clock is propagated and the port budgets count from the register nearest the mean arrival.
Scan enable is left free, as in placement, so shift paths are repaired with the rest.

- Setup is repaired with a margin of 10 ps, and again at global route with 5 ps.
- Hold is repaired with a margin of 8 ps, because hold inside a block reads 4 to 6 ps worse in flat timing than alone.
- Hold buffers may take up to 20% of the cells in one pass, far above what is used.

Routing
~~~~~~~

Signals are routed on M2 to M5 and the clock on M4 and M5, with a capacity adjustment of 0.25 on every layer.
The global route is followed by ``repair_design`` and a further setup and hold repair on its parasitics, with incremental global routes around each legalization.
The global route is written to ``grouted.odb``, and detailed routing starts from it in a session of its own.
ASAP7 has no antenna rules, so ``check_antennas`` has nothing to find and no diode is added.

Fill and GDS
~~~~~~~~~~~~

Fill cells of all three Vt flavours close the rows.
The GDS is merged by KLayout with the flow's ``def2stream.py`` from the standard-cell GDS of the platform.
The KLayout technology names its LEFs relative to the DEF's folder, so it is generated into the build folder and KLayout runs there.
A DEF streamed from another folder loses its vias with a warning only.
The SRAMs have no GDS in the platform and stay empty cells (``GDS_ALLOW_EMPTY``).

Views of the routed engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

``views.tcl`` writes the LEF and the SS, TT and FF Liberty views from the final database, one corner a session, with extracted parasitics and the propagated clock.
The SDC is copied without its driving cells, uncertainty is taken out and the inputs' checks become derated tables over their slew, as for the placed views.
These views hold the engine's own insertion delay and replace the placed views once the top reads them.

ECO
~~~

``eco.tcl`` repairs the routed database on its extracted parasitics (``make engine-eco``).
Each buffered net with a load over 290 ps of slew is split in two along its longer side, the far half taking a copy of the buffer, and hold is repaired for what extraction shows.
The router on this machine does not keep the wires of a routed net and stopped on a broken net when only the changed nets lost theirs, so the stage removes every signal wire and routes the block again from its guides (run r08).
Fill and GDS start from the ECO's database.

Results
~~~~~~~

The figures are those of the routed engine after the ECO (run r08), with parasitics extracted by the platform's rules, read back from SPEF, one corner a session.
Paths through the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - routed engine
   * - setup WNS, func, SS / TT / FF
     - at least 0
     - +25.8 / +238.1 / +351.4 ps, TNS 0
   * - hold WNS, func and shift, SS / TT / FF
     - at least 0
     - +12.2 / +8.9 / +5.3 ps, TNS 0
   * - mean insertion delay from the tap, SS / TT / FF
     - about 200 ps, 595 ps with the top's share
     - 223 / 165 / 133 ps
   * - skew between registers, SS / FF
     - small
     - 52.9 / 52.3 ps
   * - port registers from the mean arrival, every corner
     - 30 ps
     - at most 11.3 ps
   * - clock slew at any pin of the tree, SS
     - 60 ps
     - 114.3 ps at ``clkbuf_leaf_30_clk_regs/A``
   * - data slew, SS
     - 320 ps (Liberty)
     - none over
   * - static IR drop
     - 0.5%
     - 0.47%
   * - SLVT share
     - at most 32%
     - 21.9% (9,001 of 41,037)
   * - hold-buffer area
     - under 10% of standard-cell area
     - 5.7% (4,402 buffers)
   * - standard-cell utilization with macros
     -
     - 57.2%

One figure misses.
A net of the clock tree grew in routing and brings 114 ps of slew to a leaf buffer input, against the 60 ps that this specification sets for every pin of the tree.
The register clock pins, which sign-off judges, see at most 30 ps.
The long-net split of the clock stage runs on placement estimates and did not see this net.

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
- M8 straps of 0.576 um run every 10.8 um for each net across the die, VSS and VDD 3.6 um apart.
  They stay under 0.64 um because the M6 pad of each M5 to M8 via stack is as tall as the M8 strap above it, and M6 may be at most 0.64 um wide across its direction (rule M6.W.2, 689 markers in run r10 under the former 1.6 um straps).
- M9 straps of 2.0 um alternate between VDD and VSS every 5.4 um, so that a bump anywhere finds straps of its net under it. The M9 straps are the top's supply pins.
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

The placed figures of the top are in ``runs/`` (run r03): setup WNS +73.1 ps at SS with ideal clocks, 10.8 um channels and 14.4% SLVT in the spine.
They rest on the engine abstract and the typical-only SRAM view, so they are estimates.
The die is 275 x 309 um against the 248 x 270 um of the plan, because the engine outline is larger.

Routing and GDS
~~~~~~~~~~~~~~~

- The stages after placement read the routed engine's views (``build/cone_engine/views``), one Liberty file a corner, and time the top's registers to the engine's own insertion delay from its final report.
- Signals route on M2 to M7 with a capacity adjustment of 0.25, clock nets that reach no register on M6 and M7, and the grid keeps M8 and M9.
- Repair at global route uses a slew margin of 25%, and hold repair may add up to 40% of the spine's cells, because the scan hops between groups of different arrival need about 6,000 buffers (run r09).
- The floorplan builds the grid before the pins. Every cluster-bus pin keeps 0.3 um clear of the M8 straps, whose via stacks to the engines' M5 straps close every M6 track beneath them.
- Every pin is as wide as a wire of its layer and 0.192 um long along it. Square pins of 0.064 um left about 3,500 rect-only violations where narrower wires joined them (run r09).
- The GDS merges the engine's GDS as the cell that its LEF names, and ``views.tcl`` writes the top's netlist, SPEF, Liberty and LEF, one corner a session.
- The cluster-bus port nets, from each pin across its engine to the port buffer at the spine edge, are kept out of repair (``hold_bus_port_nets``, from the tree stage on). A cell on such a net has no row over the engine and lands in the strips above and below it: in run r12 hold repair put 424 buffers there, each bit ran to the strip and back, and the slew repair strung repeaters along the detours. Hold buffers for the bus inputs now sit between the port buffer and the station.
- Every stage that repairs reads the SDC with the wires in place (estimated at global route, extracted in the ECO), since the port budgets count from the register nearest the mean clock arrival and sign-off picks that register on its extracted layout. Read before the wires, the ECO of run r12 counted from a register 20 ps later at FF than sign-off's, and bus inputs that it had repaired to +9.7 ps of hold read -10.3 ps.

- The cluster-bus port nets get straight guides (``bus_guides`` in ``flow/btag_top/setup.tcl``) after global routing and again before the ECO's routing: one M6 run on the rows of the pin and the port buffer, and a drop on every layer at the buffer. The global router sent most of these nets round even when it routed them alone, with no other net in the design (190,516 um for the 1,026 nets, 186 um each against about 110 um straight; its capacity map then read 6 of the 9 M6 tracks of most gcells over an engine as taken, against 3 in the spine); what in the router makes the detours was not found: in run r13, 413 of the 512 input nets were longer than 120 um against 109 um straight, the worst 329.7 um with 73.8 um on M2 in the channel between the engine rows, and 18 inputs read over 320 ps of slew at SS.

- The H-tree's trunk, centre, arms and legs get straight guides too (``htree_guides`` in ``flow/btag_top/guides.tcl``): one guide on M7 (vertical) or M6 (horizontal) over the band of the net's pins, and a drop on every layer at each pin. In the first global route of run r14 the west legs ran 119 and 74 um on M6 beside their 76 um on M7, which would make their taps late against the east ones, and no tap sizing follows the balance stage.

Clock balance before and at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every edit that moves a cell or changes the clock comes ahead of detailed routing, so that the routing and the ECO's extraction see it.
``flow/btag_top/clock_balance.tcl`` (the stage between the tree and global route, ``balanced.odb``) works with the SS, TT and FF corners loaded, first on wires estimated from placement (procedures in ``flow/btag_top/balance.tcl``):

- a buffer ahead of the clock pin of every port register more than 25 ps ahead of the mean arrival at some corner, of the size that brings it nearest the mean at all three (sign-off allows 50 ps; placement's estimate put ``u_track_ingress/in_last_q`` 34.9 ps ahead at SS where global route read 45.3 ps, and the extraction of run r13 read it 52.4 ps ahead);
- for every register clock leaf with a pin over 40 ps of slew at TT (sign-off allows 60 ps), its driver moved to the centre of its sinks where it stands more than 20 um from it, or else sized up;
- each buffered net of 16 loads or more with a load over 270 ps at SS split in two, the far half taking a copy of its buffer, as in the engine's ECO (``split_slow_nets`` in ``flow/scripts/eco.tcl``).

After legalizing them, the stage routes the block globally for an estimate, sizes the H-tree leg buffers on it (the tap balance, see Clock tree), since the router's choice of layers sets the taps' arrivals, and sizes the cluster-bus output buffers until their outputs read 260 ps or less at SS; both only swap cells, and the cells are legalized again.
The global-route stage then routes the block afresh, as in run r13.
These edits make and move cells through odb, which the global router's incremental mode does not follow: run in the global-route stage, they stopped it on ``EST-0104`` (inconsistent parasitics state) or crashed its legalization (``GlobalRouter::addDirtyNet``), and the tap sizing alone, between its incremental calls, stopped it on ``EST-0104`` too.
In run r13 these edits ran in the ECO after its extraction: a leaf driver moved there by 73.2 um launched a scan hop that the hold repair had passed on the old wires, and sign-off read -6.4 ps of hold at FF on it.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

``flow/btag_top/eco.tcl`` (``make top-eco``) works on the extracted routed top with the SS, TT and FF corners loaded:

- slew repair of what the extraction shows beyond the estimate, with repeaters of ``BUFx4`` and larger, since a repeater beside an engine lands at the nearest free row;
- setup repair with 5 ps of margin and hold repair with 15 ps (at most 15% new buffers), because flat timing reads the top's hold up to 8 ps worse than the top alone; the 514 registers behind the cluster-bus inputs are repaired with 23 ps of hold uncertainty in place of the SDC's 8, since flat timing counts their input budgets from an engine register (7.6 ps earlier at FF in run r16, call 6, where ``clu_in_data[509]`` read -6.6 ps flat and +1.0 ps in the top);
- every signal wire taken off and the block routed again from its guides, with the straight guides of the cluster bus and the H-tree set again, as the engine's ECO does;
- late clock leaves sped and hold on the routed result lifted by threshold-voltage swaps (``flow/btag_top/eco_hold.tcl``), described below;
- the routed result timed one corner a session by ``flow/btag_top/eco_check.tcl``, which stops the flow when setup or hold at a corner reads more than 4 ps worse than the last repair's own figure there (``reports/eco_repair.txt``). On the routed top of run r13 the check read hold -6.4 ps at FF, as sign-off did, and stopped.

Routing every net again moves the hold of nets that the repair did not touch.
In the sixth call of run r14 a scan hop into ``u_bcast_pipe/beat_data[63]/SI`` kept its 58 um of wire but came back from 13.1 to 8.0 fF, so its hold fell from 21.4 ps to 4.2 ps at TT and to -1.3 ps at SS, and the check stopped the stage.
Keeping the wires of the unchanged nets and routing only the 6,214 changed ones did not serve on this machine:

- with the extraction in the ECO's session, the router read 474,752 violations on the kept wires, broke 210 nets and stopped (run r14, seventh call);
- with the extraction in a session of its own (a trial on the routed database of run r14's sixth call), the router came to 284 violations in two passes and stopped on a pin without access point (``DRT-1231`` on ``u_bcast_pipe/beat_data[115]$_DFF_P_/SE``); with that pin's net (``net1666``) taken off and the router started again in the same session, it settled at 288 violations that it no longer worked on, each pass taking 2 s, and stopped on a broken net (``DRT-0206``).

So the ECO routes every net again, and ``eco_hold.tcl`` then reads the routed database with the wires extracted after that routing (``eco_final.spef``), SS, TT and FF loaded, and lifts every hold endpoint under 3 ps at any corner by giving one cell of its data path the next slower threshold voltage (SLVT to LVT, LVT to RVT).
The three flavours of a cell share footprint and pins, and differ in the LEF only in their implant layers, so no cell moves, no wire changes and the extracted wires stay those of the database.
A swap stands only while the worst setup through the cell's output stays at least 10 ps at every corner; the cells nearest the endpoint are tried first and the launching register last.
Its figures after the swaps replace the routing repair's in ``reports/eco_repair.txt`` (those are kept in ``reports/eco_repair_routing.txt``), and ``eco_check.tcl`` holds the same wires to them one corner a session.
On the stopped ECO database of run r14's sixth call it swapped three cells (the launching register of the scan hop above, and two cluster-bus input buffers ``input6170`` and ``input6182``), and hold went from -1.3, 4.2 and 1.2 ps to 10.1, 11.5 and 5.1 ps at SS, TT and FF; the one-corner checks then read 10.1, 11.5 and 6.0 ps and passed.
The stage gave the same figures in run r15 (call 2 of ``make signoff``), whose sign-off read hold +10.1, +11.5 and +6.0 ps at SS, TT and FF and passed.

Before the hold swaps, the same step speeds late clock leaves for the skew across the hierarchy (100 ps at SS).
The earliest registers are SRAM clock pins, the top's event store first, and the step reads the same arrivals at the top's registers as flat timing.
The driver of every leaf with a top register more than 90 ps after the earliest top register at SS gets the next faster threshold voltage (RVT to LVT, LVT to SLVT); a swap stands only with 10 ps of setup into the leaf's registers (D and SI) and 3 ps of hold through their outputs at every corner.
In run r16 (call 6) the flat skew read 103.7 ps at SS; on a copy of that call's routed database, with this step and the cluster-bus hold margin above, four leaf drivers went to SLVT, the latest top register came from 490.0 to 482.9 ps, and flat timing read 94.4 ps (a trial by hand, ``runs/r16_signoff.rst``).

Clock tree
----------

``flow/btag_top/cts.tcl`` builds the top's clock in three parts: a scripted H-tree from the clock pin to the engine taps, group roots below it for the spine and the four port units with trees built by ``clock_tree_synthesis``, and delay chains that time every group to the engine registers.

H-tree
~~~~~~

The clock pin sits at the spine foot, in the middle of the south edge (x = 137.6 um).
A scripted H-tree runs on M7 (vertical) and M6 (horizontal) above the engines and the spine:

.. list-table::
   :header-rows: 1

   * - leg
     - from
     - to
     - length
   * - trunk, M7
     - clock pin (137.6, 0)
     - die centre (137.6, 156.6)
     - 156.6 um
   * - arms, M6
     - die centre
     - both spine edges (107.6 and 167.7)
     - 30.0 um each
   * - legs, M7
     - each arm end
     - the taps of the engine above and below, at the middle of their pin edges (y = 81.0 and 232.2)
     - 75.6 um each

Every tap is therefore 262 um of wire from the pin along the same pattern, and the four legs are mirror images, so they differ only by placement and extraction.
The die centre lies in the centre channel between the event-store SRAMs, which also holds the second broadcast stage and ``dispatch``.

The spine's own trees, one for its north half and one for its south half, hang from the die centre and are built to the same total insertion as an engine register.
A single spine tree put the branch buffers of the north registers south of the event store, over 100 um from their leaves (184 ps of clock slew at TT on one branch, and a ``score_collect`` port register 66 ps after the mean, in run r10).
The spine registers that face an engine (the ``engine_port`` units) hang from that engine's leg just ahead of its tap, so the hop across the engine edge sees the skew of one leg only (design review R9).
The SRAM clock pins are hung on the tree ahead of their driving registers by about 50 ps, their hold requirement, which also gives the read path the same margin.

Construction
~~~~~~~~~~~~

Every stage of the H-tree is a ``BUFx12f_ASAP7_75t_L``, placed by the script at its point and then legalized and fixed:

- a root at the clock pin, two trunk stages at a third and two thirds of the way to the centre band, and a centre stage in the band;
- an arm stage 2 um inside each spine edge, driving two leg stages beside it, one for the engine above and one for the engine below;
- a tap stage in the spine beside each engine's clock pin, driving only that pin.

A stage that would fall into a macro or its margin moves below it, which puts the second trunk stage under the lower event-store SRAM.
The H-tree nets reach no register, so the global router is given M6 and M7 for them (``set_routing_layers -clock M6-M7``), while the leaf nets route with the signals.
The router still took two legs partly onto M4 and M5 in run r10 (2.7 kOhm against 1.2 kOhm for the east legs), and which legs stray changes from run to run.
The balance stage therefore sizes each early tap's leg buffer on its global route, and the H-tree nets get straight guides on M6 and M7 at every global route (see Global route and ECO).

The wire of the H-tree and of the clock nets between it and the register leaves, by layer, on the routed top of run r14 (``make clock-layers``, ``scripts/routes.py clock``), in um:

.. list-table::
   :header-rows: 1

   * - nets
     - total
     - M2 to M5
     - M6
     - M7
     - on M6 and M7
   * - trunk (3 nets)
     - 156.5
     - 1.7
     - 0.3
     - 154.3
     - 98.8%
   * - centre
     - 109.1
     - 2.6
     - 105.1
     - 1.4
     - 97.6%
   * - legs, north-west and north-east
     - 148.8, 152.9
     - 0.6, 0.7
     - 1.6, 2.7
     - 146.7, 149.5
     - 99.7%, 99.5%
   * - legs, south-west and south-east
     - 77.7, 78.2
     - 0.5, 1.8
     - 2.4, 1.0
     - 74.8, 75.3
     - 99.4%, 97.7%
   * - arms and taps (6 nets)
     - 12.7
     - 12.7
     - 0
     - 0
     - 0%
   * - every H-tree net (14)
     - 735.9
     - 20.5
     - 113.2
     - 602.0
     - 97.2%
   * - group roots and upper register-tree nets (291)
     - 6,091.7
     - 631.6
     - 1,644.0
     - 3,816.2
     - 89.6%

The arm and tap nets are the short stubs from a buffer to the next one beside it (1.5 to 2.5 um), which the router keeps on the low layers.
The north legs carry about twice the wire of the south legs, and the balance stage's tap sizing is made on a global route with the same guides, so that its figure includes the difference (taps within 1.1 ps there in run r14).

Each sink of ``clk`` other than the engines and SRAMs falls into a group, a spine half or the port unit of one engine, and into a kind, clock gate or free register.
A group has a point buffer on its H-tree net (the centre net for a spine half, the engine's leg for a port unit) and below it one root for its clock gates and one for its free registers.
``clock_tree_synthesis`` builds only the trees of these roots, of every gated net and of ``ctl_clk`` (``-clk_nets``), because an unlisted net would be buffered again from the port.
Its leaf clusters are held to 12 sinks within 25 um, since the default clusters of the broadcast pipe's gated trees put 8 to 11 sinks on 90 to 120 um of M2 and M3 wire, up to 143 ps of clock slew at TT against 60 ps (run r10).

The builder does not balance the trees against each other or against the engines, so the script does.
The target is the mean tap arrival plus the routed engine's mean insertion delay (``clock_latency_mean_ps`` of its final SS report).
Where the latest top register arrives after that, every tap gets the same chain of ``BUFx2_ASAP7_75t_R`` stages ahead of it, so the engines move later together.
Each group point, and then each clock gate and free root, gets a chain that makes up its registers' shortfall against the target.
A stage is counted at 24 ps, a little over what it adds, and the shortfall is measured again in each of three passes, so a chain falls short rather than overshoots.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
     - first estimate
   * - pin to engine tap
     -
     - about 170 ps (262 um on M6 and M7 with three repeater stages)
   * - tap to engine register
     -
     - about 200 ps
   * - insertion to every register of both levels
     - at most 595 ps
     - about 370 ps
   * - skew across the hierarchy
     - at most 100 ps
     -
   * - spread of the four engine taps
     - within 20 ps
     -
   * - hop across an engine edge, SS and FF
     - 15 ps
     -

The estimates rest on the placed floorplan only.
Flat timing of the routed design (run r13) gives 224 ps from the pin to the engine taps at SS after the ECO's tap balance, 474.6 ps of insertion to the latest flop, 92.6 ps of skew and 0.6 ps of tap spread, with hold across every engine edge met (+30.7 ps at SS, +19.3 ps at FF).
Before the balance the routed taps were 24.8 ps apart, the west ones late, as in run r10 (37.8 ps).
As built in run r15 (call 2 of ``make signoff``, ``make flat-timing`` with both levels' SPEFs), the taps (the input of each engine's first clock buffer, ``clkbuf_0_clk/A``) arrive at:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_engine_nw``
     - ``u_engine_ne``
     - ``u_engine_sw``
     - ``u_engine_se``
     - tap spread
     - insertion (latest flop)
     - skew
   * - SS
     - 230.5 ps
     - 217.5 ps
     - 214.2 ps
     - 225.5 ps
     - 16.2 ps
     - 478.1 ps
     - 91.7 ps
   * - FF
     - 146.4 ps
     - 136.7 ps
     - 136.8 ps
     - 144.9 ps
     - 9.7 ps
     - 303.3 ps
     - 74.2 ps

The balance stage held the taps within 1.1 ps on its global route (191.4, 190.4, 191.5 and 190.9 ps at SS); after detailed routing and the ECO's routing of every net, with extracted wires, the north taps read later than the south ones by up to 16.2 ps, within the 20 ps target.
The spread has not been traced to single nets. A likely cause, not confirmed, is that the north legs carry about twice the wire of the south legs and the extraction reads their coupling, which the global route's estimate does not.
The H-tree's wire by layer in run r15 equals that of run r14 above (14 nets, 734.0 um, 96.9% on M6 and M7).
In run r12 the skew ran from the port register ``u_track_ingress/in_last_q`` (387.1 ps) to ``u_port_nw/cfg_valid`` (490.1 ps), 3 ps over its target; the ECO now delays that register's clock (run r13: 381.9 to 474.6 ps).

Power and IR drop
-----------------

The statement allows 2.5% static drop per rail.
We share it as 0.5% inside the engine and 2.0% at the top, because the drops of the two levels add along the path from a bump to an engine cell.
The engine's own drop from its M5 supply pins is 0.47% with straps every 2.16 um (run r08), and the top carries the long path from the bumps through the M8 and M9 mesh.

The SRAMs are taken at the statement's figures for the IR run:

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - power each
     - total
   * - ``fakeram_256x64``
     - 16
     - 3 mW
     - 48 mW
   * - ``fakeram7_64x256``
     - 2
     - 5 mW
     - 10 mW
   * - ``fakeram7_64x28``
     - 4
     - 1 mW
     - 4 mW

The IR run feeds the mesh at a bump array that covers the die, with a VDD and a VSS bump over each bank block and over the event store, the densest loads at about 4 W/mm2 (design review R7).

- Bumps are 16 um pads at a 40 um pitch, with VDD and VSS alternating like a checkerboard, so a rail's nearest bumps are 57 um apart.
- The columns are centred on the die. The rows are centred on the middle of the event store, whose pad there is VSS, so that each of its two SRAMs has a VDD pad over it.
- The bank block of an engine is its half away from the spine. Each holds one VDD pad and two VSS pads.
- A pad's source points are four points on every M9 strap of its net under it.

``scripts/bump_sources.tcl`` writes these points from the top floorplan into ``signoff/btag_top.bumps.toml``, which the sign-off configuration includes, and fails when a block lacks a pad of either net.
``make check-bumps`` regenerates the file and compares it with the committed one.

The engine's abstract gives each M5 supply strap as pieces of at most 5.4 um.
The top's IR analysis draws a hardened block's current from the centre of each of its pin shapes, and with whole straps all of an engine's current entered the mesh on one row across the engine.
The drop inside the engine is its own run's share, so the top measures the path from the bumps to the engine's pins.

The first sign-off run of the top (run r10) read 11.5% on VDD and 8.4% on VSS, with five pads a net and whole-strap pins.
The same analysis on the placed top with the present grid, pads and pins read 1.20% on VDD and 1.44% on VSS (run r11, an estimate ahead of routing), and sign-off of the routed top reads 1.40% on VDD and 1.51% on VSS (run r12).

Verification
------------

The reference model ``btag_model_pkg`` computes the scores of section Function bit for bit, and the testbench ``btag_tb`` compares every score that ``btag_top`` sends with it.
Both were written from this specification and the interface note, not from the RTL.

Reference model
~~~~~~~~~~~~~~~

The model is a SystemVerilog package in ``model/btag_model_pkg.sv``.
It holds the engine settings as the engines decode them (edges, ``r2``, template words with the held low half, vertex entries), applies each engine-window write when its acknowledge is seen, and gives the expected score words of an event from its beats and seeds.
It also marks every template bin and vertex entry that has been loaded, and the bench fails an event whose score would depend on one that was not, because SRAM content is random after power-up.

The event generator places jet seeds at random in eta (about -2.3 to 2.3) and phi, and draws about three quarters of the tracks around them with a spread of 22 steps (about 0.13) in eta and phi, the rest as a flat background.
The inverse sigmas follow resolutions of 10 to 60 um in d0 and 20 to 120 um in z0.
About a third of the jets are b jets, and half of their tracks come from a vertex displaced by an exponential of 250 um in d0 and 400 um in z0, signed so that they lie ahead of the primary vertex.
Empty track slots and empty seeds carry random fields, which the design must ignore.
The generator has its own random source seeded by ``+seed``, so every simulator and every netlist sees the same stimulus.

A small self-check of hand-worked cases runs at the start of every run: the phi wrap and the signs of a track, a bin and its bank and word, unordered and repeated edges, the largest significance, the reach at 127 and 128 steps, the terms, the saturation and the word layouts.

Testbench
~~~~~~~~~

The bench instantiates the design once as ``dut`` and drives only its ports.

- ``clk`` has the period given by ``+period_ns`` (1.0 ns by default). ``ctl_clk`` runs at 10 ns within 0.3%, with a start phase of 0.5 to 9.5 ns, both drawn from the seed, so the two clocks drift through every phase relation within a run.
- Inputs change one tenth of a ``clk`` period after the edge, and control-port inputs 1 ns after the ``ctl_clk`` edge.
- The track and seed sources play a list of events and hold ``valid`` until the transfer. Gaps, ``score_ready`` patterns and cluster words are drawn per run.
- The host runs the four-phase handshake, keeps ``ctl_req`` high for zero or one extra cycle after the acknowledge and changes the address and data as soon as the request falls.
- Each run loads the settings it needs after the first reset. The edges that are not used are set to 0xFFFFF, which no significance reaches because ``|s|`` is at most 1,044,480, so tracks fall only in the bins of the few edges in use. A run loads those bins only (36 or 64 of the 1,024), since every access costs about 100 ``clk`` cycles. The ``bins`` run is the exception, with all 15 edges of one quantizer in use at a time and 124 bins loaded.
- The sources can hold back the seeds of an event for a given number of cycles after the previous event's last seed, which places a round start against the rounds before it.
- ``btag_port_checks`` holds the port assertions. The bench writes no file and prints ``BENCH PASS`` as its last line when nothing failed.

A run stops with ``BENCH FAIL`` after five failures, when no score arrives for 5,000 cycles while one is due, or at its watchdog.

Runs
~~~~

Every run is one ``+test=NAME`` with a ``+seed=N``.
The times are for Verilator 5.046 on one thread, with the RTL at the first bench landing.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 8

   * - run
     - what it checks
     - cycles
     - time
   * - ``workload``
     - Twelve events of 256 tracks and 16 jets from the generator, with ``score_ready`` high and no gaps. It prints ``FIGURE event_cycles N``, the mean over ten events of the cycles between an event's last score and the next one's, counted from the second event.
     - 22,000
     - 0.9 s
   * - ``banks``
     - Events whose tracks all read bank 0 at different words (isolated jets, significances never negative, edges set in equal pairs), and events whose tracks all read one word (inverse sigmas of 0). Then the bank timing below, with 16 beats of four and of three tracks.
     - 21,000
     - 0.6 s
   * - ``backpressure``
     - Full cones (every track within reach of every jet) under ``score_ready`` low for 300 to 1,500 cycles at a time, with templates of about 65,535 per track so that most scores saturate. Four jets of 128 tracks end exactly at 8,388,607, 8,388,608, -8,388,607 and -8,388,608.
     - 29,000
     - 0.8 s
   * - ``short``
     - Streams of events of 1, 4, 16 and 40 tracks at 16 jets (review R1). Then the context timing below.
     - 21,000
     - 0.8 s
   * - ``framing``
     - Events of 1, 0, 1 and 1, 1, 0 jets, empty events between normal ones, empty seeds among jets, a displaced-vertex jet whose tracks at +20 and -20 steps in phi both land in positive bins, 17 and 33 seeds, 257 and 300 tracks, with ``ERROR`` read and cleared after each. Then tracks on the reach, on the cone radius and on every edge value (reviews R2, S1, S2).
     - 24,000
     - 0.8 s
   * - ``resets``
     - A random start, then both resets at their minimum lengths. Each reset alone and both together in mid-traffic, with the sources and the host starting in the first cycle after. A core reset of 16 cycles in each ``clk`` cycle of a read and of a write, each followed by ten accesses, and the control reset, alone and with the core reset, in each ``ctl_clk`` cycle of a read and of a write. Settings are loaded once and scores are checked after every reset (reviews R3, S3, S4, S5).
     - 330,000
     - 13 s
   * - ``cluster``
     - Single cluster words with gaps of one to six cycles, random words, core resets of 16 and 40 cycles and a control reset while the bus runs (reviews R4, S6).
     - 2,300
     - 0.1 s
   * - ``config``
     - Short events with every track in the zero-significance bin while every other bin and unused vertex entries are rewritten, so that vertex writes meet seed latches. Then later jets on the new entries, stray and crossed template half-words, ignored engine addresses and unmapped registers, edges moved to other positions and a smaller ``r2`` (review R8).
     - 48,000
     - 2.0 s
   * - ``bins``
     - All 15 d0 edges distinct and in use with the z0 edges at 0xFFFFF, then the reverse, with new edge values spread from about 30 to 700,000 in random positions. For each edge, tracks with ``|s|`` one below it, on it and one above it, of both signs, made from exact products of the impact parameter and the inverse sigma. On the eight smallest edges the track on the edge has bit k of the inverse sigma set and the one below has it clear, so every bit of ``isd0`` and ``isz0`` decides a bin. Each track comes four times in a row, so that it passes through every lane, and the four jets of the event share one seed, so that every engine sees it. A generator event follows in each half.
     - 35,000
     - 0.8 s

The ten entries of the bench are the first eight runs above with ``+seed`` 1 to 8 in that order, ``short`` again with ``+seed=9`` and ``bins`` with ``+seed=10``, about 17 s of processor time in all.
The workload run gives ``event_cycles`` 257 against the target of 300.

Checks
~~~~~~

Every score is compared, as a whole word, with the model's next expected word in event and jet order.
The ``event`` field counts from the first event after the last core reset, and a score for an event whose tracks or seeds are not all sent fails.
After each quiet period the bench reads ``ID``, ``ERROR``, ``EVENTS`` and ``SCRATCH`` and compares them with its own count.

The assertions at the ports are:

.. list-table::
   :header-rows: 1

   * - label
     - rule
   * - ``a_score_held``
     - ``score_valid`` with ``score_ready`` low stays high with the same word in the next cycle
   * - ``a_ports_quiet``
     - ``trk_ready``, ``seed_ready`` and ``score_valid`` are low from the fourth ``clk`` edge that samples ``rst_n`` low to the end of the reset, and at the first two edges after it
   * - ``a_cluster_valid``, ``a_cluster_data``
     - ``clu_out_valid`` and, with it, ``clu_out_data`` equal the inputs four edges earlier
   * - ``a_cluster_held``
     - ``clu_out_data`` does not change in a cycle without a word
   * - ``a_ack_needs_request``
     - ``ctl_ack`` does not rise while ``ctl_req`` is low
   * - ``a_ack_held``
     - ``ctl_ack`` does not fall while ``ctl_req`` is high, whatever the core reset does
   * - ``a_rdata_held``
     - ``ctl_rdata`` does not change while ``ctl_req`` and ``ctl_ack`` are high after a read
   * - ``a_ack_quiet``
     - ``ctl_ack`` is low from the fourth ``ctl_clk`` edge of a control reset

No output is judged before the first reset has been low for at least five ``clk`` edges, and the cluster bus is judged from its sixth edge.

Timing bounds
~~~~~~~~~~~~~

Bank arbitration and context credits change when scores leave, never their values, so the bench times some events at the score port.
An event is timed from the cycle in which the later of its ``trk_last`` and ``seed_last`` is taken to the cycle in which its last score is taken.
A timed event starts only after every earlier score has left, so no earlier round holds a credit or a lane, and ``score_ready`` stays high.

Bank timing uses four jets on one seed, so that every engine reads the same tracks, and B beats that carry n matched tracks each.
Three events are timed:

- ``spread``, where the tracks of a beat read different banks, so no lane ever waits,
- ``one bank``, where all B n tracks read bank 0 at different words,
- ``one word``, where all tracks read one word of one bank.

Without conflicts every stage has a fixed latency, so ``spread`` is B plus a constant.
From the stages we expect the first score after about B + 22 cycles (two edges to close the buffer, one to start the round, four of broadcast, twelve in the engine, one in the ``engine_port`` and two in ``score_collect``) and the fourth three cycles later.
The bench allows B + 30, because the engine contract allows 16 cycles instead of 12.

In ``one bank`` the first read happens at the same cycle as in ``spread``.
The bank grants one lane a cycle and a lane holds only while its request waits, so the bank reads once every cycle until all B n words are read.
The last read is therefore B n - B cycles later than in ``spread``, where the last beat's reads all happen in one cycle.
The lane queues keep at least 6 entries per lane, far more than the 10-cycle refill after ``bc_ready`` rises, so the bank never runs dry.
In ``one word`` the reads of each beat are merged and served in one cycle, so the timing equals ``spread``.

The bench fails ``one bank`` beyond ``spread`` + B n - B + 2 and ``one word`` beyond ``spread`` + 2.
A lost grant cycle per track adds B n cycles, and a lane left out of a merge waits a cycle each time it meets the others, so either breaks the bound.
The RTL meets both exactly (41, 89 and 41 cycles for B = 16 and n = 4).

Context timing uses one-beat events of eight jets whose tracks match nothing.
With both contexts of every engine free, round 1 starts in the cycle after round 0's only beat is read, and every later stage has a fixed latency.
Its four scores are thus ready one cycle after round 0's and leave right behind them at one score a cycle, 4 cycles after jet 3.
The bench allows 8.
With one context, round 1 would wait for round 0's ``score_valid`` to return the credit, at least 4 + 12 + 1 cycles after round 0 started.
Before these events, 32 pairs of one-beat events run on idle engines, the second with 8 jets and its seeds held back by 0 to 31 cycles, so that some round starts in the very cycle that a credit returns.
A credit lost there would show in the isolated events that follow.

Mutants
~~~~~~~

With the runs above, the mutant runs catch 28 of 30 and 17 of 20 control mutants at the engine level, and 28 of 30 and 19 of 20 at the top.
We believe that no check at the ports can catch the survivors with a bound that follows from the specification:

- Round-robin order in ``bank_xbar`` (a lane that wins at a fixed position, the pointer's reset value, a lane 3 counted as requesting). The bank still grants a waiting lane every cycle, so only the order in which the lanes wait changes, and the score time stays the same. The specification gives no starting lane. A lane 3 counted as requesting could take a cycle only while it is idle with its last request on that bank and another lane waits there, which the bank timing does not bring about.
- A new seed that overwrites the phi of the other context. The spine sends a round's seeds only after the previous round's last beat has been read, and seeds and beats take the same path, so the other context has matched all its beats by then. The one-beat rounds of the context timing are the closest case.
- ``!seed_empty`` stuck at 0 in ``u_engine_nw``. Engine 0 takes jet 4r of every round, so it never gets an empty seed.
- A z0 edge written without ``cfg_valid`` in ``u_engine_se``. The ``engine_port`` holds the address and data between writes, so the edge is rewritten with its own value.
- The lane pointer of ``u_engine_ne`` with bit 1 stuck at 0. With four lanes a lane still takes at most one track of a beat, so the lanes differ only in which of them wait after a conflict. Since the bank timing is set by the bank that is read most, the time at the port does not change.

Rules for the reset runs
~~~~~~~~~~~~~~~~~~~~~~~~

These follow from the synchronizer depths in section Resets and in the interface note, and the bench needs them to judge a transfer cut by a reset.

- A core reset loses every event without all its scores. The sources then restart at the oldest of them, and its scores are expected again in full.
- The acknowledge level reaches ``ctl_ack`` through two to four ``ctl_clk`` stages, so an acknowledge seen at time t rose on the ``clk`` side between t - 40 ns and t - 20 ns. The bench fails an acknowledge seen at t when ``rst_n`` was low from before t - 44 ns to after t - 20 ns.
- After a core reset in mid-write to ``SCRATCH``, the register must hold the written value if the acknowledge rose after the reset had ended (seen at least 40 ns plus three ``clk`` cycles after ``rst_n`` rose), and 0 if it rose before the reset began. In between either is accepted.
- A control reset drops the access in progress, and a ``SCRATCH`` write caught by it leaves the old or the new value, or 0 when the core reset came too.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The fixed latencies inside the design (four cycles from the event-store read to every engine, 16 cycles from the last match to the score) are asserted in the RTL, since the bench does not look inside. The bench bounds only their sum, in the timing above.
- The RTL's own assertions check nothing until the reset has been read asserted on eight ``clk`` edges (``reset_seen``), so that a run from a random state, as in the ``resets`` run and gate-level runs, does not fire them on the unknown state before the first reset. Those of ``ctl_port`` wait for both resets, and the one of ``event_store`` for eight edges without a read or a write.
- Which tracks of a jet in flight see a template write is free, so templates in use are never written during traffic.
- A vertex write in the exact cycle that a seed is latched cannot be aimed at from the ports. The ``config`` run makes such meetings likely without showing that one happened.
- The scan ports are held at 0.
