Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the statement of work and the plan.
They worked concrete cases through it and reported each fault with its failing case.
A second set of cases came from a later reading of the plan and the requirements.
The table keeps each finding, its severity, the fix or the reason for none, and the test or run that covers it.
Run names are the testbench's ``+test=`` values (see the specification, section Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Short rounds overrun the two jet contexts. With 16 tracks (4 beats a round) and 16 jets, round 2's seed and beats reach an engine while round 0 still holds a context, and ``bc_ready`` reacts about eight beats too late to stop it.
     - high
     - Two context credits per engine in ``dispatch``. A seed (empty included) spends one, the registered score pulse returns it, and a round starts only when every engine has a credit.
     - run ``short`` (1, 4, 16 and 40 tracks at 16 jets against the model), and the RTL assertion that no seed reaches an engine with two live contexts
   * - R2
     - An event with no jets has no seed to carry ``seed_last``, so later tracks pair with the wrong seeds. 33 seeds hang the tagger, 17 to 32 alias jet indices, and beat 65 overwrites word 0.
     - high
     - An ``empty`` flag in the seed word. An event with no jet seeds takes no round and frees its buffer. Extra beats and jet seeds are dropped with sticky ``ERROR`` bits, and framing follows the last flags.
     - run ``framing`` (0-jet events between normal ones, 17 and 33 seeds, 257 tracks, model comparison of every later event, ``ERROR`` read)
   * - R3
     - A core reset in mid-handshake clears the acknowledge while ``ctl_req`` is high, so the host sees a second acknowledge and every later read returns the previous request's data.
     - high
     - The core half of the handshake is cleared only by the control reset and the request level. An access cut by a core reset is issued again after it, and the acknowledge rises only when the access is done and the core is out of reset.
     - run ``resets`` (core reset at minimum length in each cycle of a read and of a write, then ten accesses checked), and the RTL assertion that ``ctl_ack`` never rises in core reset
   * - R4
     - A station gated by valid repeats its word when valid drops, and gated valid bits stay unknown through a synchronous reset.
     - high
     - The valid flop is clocked every cycle. Only the 512 data flops are gated, by the incoming valid.
     - run ``cluster`` (single words with gaps, one word out per word in, four cycles later), and the four-state simulation with every valid input low through reset
   * - R5
     - 86 x 112 um cannot hold 25,000 cells at 54% next to 2,897 um2 of macros.
     - medium
     - The outline is computed from the first scan-inserted synthesis at 54%, and the die and H-tree legs follow it.
     - engine synthesis and floorplan runs in ``runs/``, and the floorplan check of utilization and channels
   * - R6
     - Full 11-bit squarers need about 1,085 ps at SS, or 36% SLVT if split otherwise.
     - medium
     - Each difference is checked against the reach of 127 steps first, so the squarers are 7 bits. A third stage is allowed within the 16-cycle count.
     - placed engine timing at SS with the SLVT share, in ``runs/``
   * - R7
     - The IR split gave the top 1.5% where the SRAM blocks draw about 4 W/mm2.
     - medium
     - The split is 0.5% in the engine and 2.0% at the top, with bumps over each bank block and the event store.
     - signoff ir at both levels with the bump pattern as ``power.sources``: engine 0.47%, top 1.40% on VDD and 1.51% on VSS with a 40 um pad array (run r12)
   * - R8
     - A configuration write and the seed-latch read of the single-port vertex table can meet in one cycle and lose one of them.
     - low
     - The write takes the port and the read follows a cycle later from the bin kept in the context.
     - run ``config`` (vertex-table writes during traffic, later jets see the new entry, jets in flight keep theirs)
   * - R9
     - Hold across the spine-to-engine edge tolerates about 24 ps of skew at FF, while only 100 ps of skew was bounded.
     - low
     - The spine registers facing an engine hang from that engine's leg just ahead of its tap, with a 15 ps target for the hop at SS and FF.
     - flat timing of hold across each engine edge: +15.9 ps at SS and +14.8 ps at FF at the worst edge, with the taps within 4.2 ps at SS (run r12)
   * - R10
     - Port output registers were said to miss their output delay once clocked at full insertion.
     - none
     - No fault, because port budgets count from the mean clock arrival. Port registers stay within 50 ps of that mean and are not clocked early.
     - signoff timing (clocks and sdc) on the routed top: one port register, u_track_ingress/in_last_q, is 62.1 ps ahead of the mean at SS (run r12, open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Impact parameters were not signed against the jet axis. Two tracks from a vertex 2 mm along a jet at phi 0, leaving at phi +0.1 and -0.1, have d0 of about -0.2 and +0.2 mm and fell into opposite bins.
     - high
     - ``cone_match`` passes the signs of ``dphi`` and ``deta`` with each matched track, and ``track_lane`` negates d0 and z0 for a positive difference before binning.
     - run ``framing`` (displaced-vertex jet, both tracks in positive bins), and the model's arithmetic in every run
   * - S2
     - The score stream could not show which event a score belonged to. Events of 1, 0, 1 jets and of 1, 1, 0 jets both gave two scores with jet index 0.
     - medium
     - Every event gives at least one score. The last score of an event carries ``last``, an empty event gives one score with ``empty`` and ``last``, and each score carries the event number modulo 4.
     - run ``framing`` (both event sequences, fields checked against the model)
   * - S3
     - After a core reset in mid-event, the rest of the event's tracks paired with the next event's seeds until another reset.
     - medium
     - A port rule in the interface note: the track and seed sources restart with the first beat and first seed of the oldest event without complete scores.
     - run ``resets`` (core reset in mid-event, sources restart, scores against the model)
   * - S4
     - It was open whether engine settings survive a core reset. A reset cleared ``r2`` and the held low half-word, and one between two halves of a template write committed a wrong word.
     - medium
     - The engine's settings, held half-word and write path have no core reset. Settings are loaded after power-up and survive a core reset.
     - run ``resets`` (settings loaded once, scores right after a core reset)
   * - S5
     - An asynchronously asserted reset reaches synchronous-reset flops and clock-gate enables of one clock in different cycles, which can write a wrong template word or clip a gated clock.
     - medium
     - Both edges of each reset are synchronized by two plain flops before any use.
     - run ``resets`` (reset asserted in each cycle of a control-port write), and signoff crossings, which pass at both levels (run r10)
   * - S6
     - Resetting the tagger dropped the calorimeter trigger's words in the four cluster stations.
     - medium
     - The station valid flops have no reset. With ``clk`` running and a known input valid they are known after four cycles, which the 16-cycle minimum core reset covers.
     - run ``cluster`` (words keep passing through a core reset), and the four-state simulation

Views review
------------

A review of the job that makes both levels' timing views safe to integrate (release 1.1) found these faults in its plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A session that holds a level as its Liberty cell has no register for ``at_mean_arrival`` to pick, so its budgets count from the clock edge, while flat timing counts from a register near 370 ps, which may be an engine's (387.3 against 369.7 ps in run r19).
     - high
     - Every session of ``make check-views`` takes the budgets from the same absolute early and late arrival of the flat reference register, per corner and mode; the arrivals are written in ``doc/integration.rst``.
     - ``make check-views``, whose flat session writes the reference arrivals (``reference_MODE_CORNER.txt``); on the trial of run r21 the reference of ``clk`` is an engine register at every corner, and a flat session with the SDC's own reference pins gave the same slack at every pin
   * - V2
     - ``min_clock_tree_path`` and ``max_clock_tree_path``, which the views already carry, change no propagated slack; OpenSTA uses them for latency reports and ideal clocks.
     - medium
     - Idea dropped.
     - none needed
   * - V3
     - One worst slack per port group hides an optimistic arc on another pin of the group (``bc_ready``, ``trk_ready``, ``score_valid``).
     - high
     - ``make check-views`` compares per pin, direction and check.
     - ``make check-views-fault``: the SS view's arc at ``score_data[7]``, not the worst of ``score_*``, 60 ps faster; the check failed with that pin over the bound in all four copies (run by hand on the trial of run r21)
   * - V4
     - No single Liberty file a corner is safe for hold and setup together.
     - high
     - The late arcs stay; the top's SDC gives the engine view's cells an early cell-delay derate from the measured ratio of the early path to the view's arc (0.875, 0.882 and 0.885 at SS, TT and FF). The top's own views and the chip team's derate or early views are still open (``top_views`` in ``signoff/pending``).
     - ``make check-views`` on the trial of run r21: every engine pin within 4.8 ps at SS, 3.9 ps at TT and 3.7 ps at FF in both modes. Not yet run: a ``make signoff`` build with the new SDC, and the sign-off runs on it
   * - V5
     - Every change to the view writer rebuilds the top through make (about 1.8 h from its tree to the ECO, and twice that on a slow machine), and a full call with drc and mutants takes 4.4 h or more.
     - medium
     - Trials by hand on one fixed database; one ``make signoff`` call at the end, with ``make check-views`` among its project checks (now in ``make signoff``).
     - The trial of run r21 (``runs/r21_release.rst``). Not yet run: the release 1.1 call
