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
A seed may reach the pins in the same cycle as its first beat, so the cone match takes the seed from the seed register until the context holds it.
The vertex table is read in the cycle that the seed is latched, and the term ``vb - vl`` is kept with the context.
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
