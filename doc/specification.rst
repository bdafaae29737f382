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

The engine is described stage by stage in section Engine micro-architecture.
Its contract is:

- The last matched track of a round gives its score within 16 cycles when no bank conflict delayed it, counted from the later of that track's beat and the round's last beat at the engine's pins to ``score_valid`` at its pins.
- Template read data returns to its lane in the cycle after the read.
- No beat that reaches the pins is lost, whatever ``bc_ready`` says.

Throughput
~~~~~~~~~~

A 256-track event is 64 beats and 16 jets are four rounds, so the broadcast alone takes 256 cycles an event.
The 300-cycle target leaves 44 cycles for seed turnaround, event switch and conflict stalls.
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
