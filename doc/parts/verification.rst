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
- Each run loads the settings it needs after the first reset. The edges that are not used are set to 0xFFFFF, which no significance reaches because ``|s|`` is at most 1,044,480, so tracks fall only in the bins of the few edges in use. A run loads those bins only (36 or 64 of the 1,024), since every access costs about 100 ``clk`` cycles.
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
     - Events whose tracks all read bank 0 at different words (isolated jets, significances never negative, edges set in equal pairs), and events whose tracks all read one word (inverse sigmas of 0).
     - 20,000
     - 0.8 s
   * - ``backpressure``
     - Full cones (every track within reach of every jet) under ``score_ready`` low for 300 to 1,500 cycles at a time, with templates of about 65,535 per track so that most scores saturate. Four jets of 128 tracks end exactly at 8,388,607, 8,388,608, -8,388,607 and -8,388,608.
     - 29,000
     - 0.8 s
   * - ``short``
     - Streams of events of 1, 4, 16 and 40 tracks at 16 jets (review R1).
     - 20,000
     - 0.7 s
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

The nine entries of the bench are the eight runs above with ``+seed`` 1 to 8 in that order and ``short`` again with ``+seed=9``, about 20 s of processor time in all.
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

Rules for the reset runs
~~~~~~~~~~~~~~~~~~~~~~~~

These follow from the synchronizer depths in section Resets and in the interface note, and the bench needs them to judge a transfer cut by a reset.

- A core reset loses every event without all its scores. The sources then restart at the oldest of them, and its scores are expected again in full.
- The acknowledge level reaches ``ctl_ack`` through two to four ``ctl_clk`` stages, so an acknowledge seen at time t rose on the ``clk`` side between t - 40 ns and t - 20 ns. The bench fails an acknowledge seen at t when ``rst_n`` was low from before t - 44 ns to after t - 20 ns.
- After a core reset in mid-write to ``SCRATCH``, the register must hold the written value if the acknowledge rose after the reset had ended (seen at least 40 ns plus three ``clk`` cycles after ``rst_n`` rose), and 0 if it rose before the reset began. In between either is accepted.
- A control reset drops the access in progress, and a ``SCRATCH`` write caught by it leaves the old or the new value, or 0 when the core reset came too.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The fixed latencies inside the design (four cycles from the event-store read to every engine, 16 cycles from the last match to the score) are asserted in the RTL, since the bench does not look inside.
- Which tracks of a jet in flight see a template write is free, so templates in use are never written during traffic.
- A vertex write in the exact cycle that a seed is latched cannot be aimed at from the ports. The ``config`` run makes such meetings likely without showing that one happened.
- The scan ports are held at 0.
