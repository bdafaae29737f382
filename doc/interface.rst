Ciezar-BTAG interface
=====================

This note gives what is seen at the ports and registers of both levels, ``btag_top`` and the hardened ``cone_engine``.
Every rule that the testbench checks is stated here once.
The arithmetic that turns tracks into scores is in the specification, section Function.

Top ports
---------

All ports except the control port are synchronous to ``clk``.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south, spine foot
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``trk_valid``, ``trk_last``
     - in
     - 1
     - clk
     - south
     - track beat valid, last beat of the event
   * - ``trk_data``
     - in
     - 256
     - clk
     - south
     - four track words, slot k in bits 64k+63 to 64k
   * - ``trk_ready``
     - out
     - 1
     - clk
     - south
     - a beat is taken in a cycle with ``trk_valid`` and ``trk_ready`` high
   * - ``seed_valid``, ``seed_last``
     - in
     - 1
     - clk
     - south
     - seed valid, last seed of the event
   * - ``seed_data``
     - in
     - 32
     - clk
     - south
     - one seed word
   * - ``seed_ready``
     - out
     - 1
     - clk
     - south
     - a seed is taken in a cycle with ``seed_valid`` and ``seed_ready`` high
   * - ``score_valid``
     - out
     - 1
     - clk
     - north
     - a score is offered
   * - ``score_data``
     - out
     - 32
     - clk
     - north
     - one score word
   * - ``score_ready``
     - in
     - 1
     - clk
     - north
     - a score is taken in a cycle with ``score_valid`` and ``score_ready`` high
   * - ``clu_in_valid``, ``clu_in_data``
     - in
     - 1, 512
     - clk
     - west
     - cluster bus from the calorimeter trigger
   * - ``clu_out_valid``, ``clu_out_data``
     - out
     - 1, 512
     - clk
     - east
     - cluster bus to the neighbour, four cycles later
   * - ``ctl_clk``
     - in
     - 1
     -
     - south
     - control port clock, 100 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - south
     - control port reset, active low
   * - ``ctl_req``, ``ctl_we``
     - in
     - 1
     - ctl_clk
     - south
     - request level, write enable
   * - ``ctl_addr``, ``ctl_wdata``
     - in
     - 16, 32
     - ctl_clk
     - south
     - word address, write data
   * - ``ctl_ack``
     - out
     - 1
     - ctl_clk
     - south
     - acknowledge level
   * - ``ctl_rdata``
     - out
     - 32
     - ctl_clk
     - south
     - read data, valid while ``ctl_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - clk, ctl_clk
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - S
     - clk, ctl_clk
     - south
     - scan chains, S given in the specification, section Scan

Engine ports
------------

Every engine port is registered inside the engine, and every spine signal to or from an engine is registered in the spine beside that engine.
All engine ports are synchronous to ``clk`` (the tap) and lie on the spine-facing edge on M4.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock tap
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low, registered in the spine, with seeds and beats taken from the second cycle in which it is high
   * - ``bc_valid``, ``bc_last``
     - in
     - 1
     - broadcast beat valid, last beat of the round
   * - ``bc_data``
     - in
     - 256
     - four track words, as ``trk_data``
   * - ``bc_ready``
     - out
     - 1
     - registered fill indication, see Broadcast backpressure
   * - ``seed_valid``
     - in
     - 1
     - the round's seed
   * - ``seed_data``
     - in
     - 32
     - seed word, as at the top, empty flag set for a round without a jet for this engine
   * - ``score_valid``
     - out
     - 1
     - one pulse per seed taken, also the context-done pulse
   * - ``score_data``
     - out
     - 32
     - engine score word
   * - ``cfg_valid``
     - in
     - 1
     - configuration write, never high in two consecutive cycles (the top sends one write per control access)
   * - ``cfg_addr``, ``cfg_data``
     - in
     - 12, 32
     - configuration address and data, see Engine configuration map
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - K
     - scan chains

Data words
----------

Track word, 64 bits.
Angles use one unit for eta and phi, 2 pi / 1024 rad, so that a cone distance is a plain sum of squares.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63
     - ``valid``
     - 0 marks an empty slot, which never matches
   * - 62
     - ``quality``
     - track-quality class, 0 or 1
   * - 61:52
     - ``eta``
     - signed, 2 pi / 1024 per step
   * - 51:42
     - ``phi``
     - unsigned, 2 pi / 1024 per step, wraps at 1024
   * - 41:29
     - ``d0``
     - signed transverse impact parameter, 1 um per step
   * - 28:16
     - ``z0``
     - signed longitudinal impact parameter, 1 um per step
   * - 15:8
     - ``isd0``
     - unsigned inverse sigma of d0, 1/256 per um per step
   * - 7:0
     - ``isz0``
     - unsigned inverse sigma of z0, 1/256 per um per step

Seed word, 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31
     - ``empty``
     - 1 marks a seed that is not a jet
   * - 30:26
     - reserved
     - ignored
   * - 25:20
     - ``mass_bin``
     - vertex-mass bin, 0 to 63
   * - 19:10
     - ``eta``
     - signed, as in the track word
   * - 9:0
     - ``phi``
     - unsigned, as in the track word

Score word at the top, 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31
     - ``last``
     - last score of the event
   * - 30
     - ``empty``
     - score of an event with no jets, ``jet``, ``llr`` zero
   * - 29:26
     - ``jet``
     - jet index within the event, 0 to 15, in seed order
   * - 25:24
     - ``event``
     - event number modulo 4, counted from 0 after a core reset, empty events included
   * - 23:0
     - ``llr``
     - signed log-likelihood ratio, saturated to -8388607 to 8388607

Score word of an engine, 32 bits: bit 31 is the seed's ``empty`` flag and bits 30:0 hold the exact jet sum in two's complement.
The sum never overflows 26 bits, so bits 30:25 repeat the sign.

Control port
------------

The host sets ``ctl_addr``, ``ctl_we`` and ``ctl_wdata`` in the ``ctl_clk`` cycle in which it raises ``ctl_req``, or earlier.
It keeps them until ``ctl_ack`` rises, then drops ``ctl_req``, and waits for ``ctl_ack`` to fall before the next request.
``ctl_rdata`` is valid from the cycle that ``ctl_ack`` rises after a read until ``ctl_req`` falls.
Every address is acknowledged.
A read of an address without a register returns 0, and a write to it has no effect.
``ctl_clk`` may stop while ``ctl_req`` and ``ctl_ack`` are low and neither reset is asserted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - read
     - 0x42544147
     - fixed identifier
   * - 0x0001
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bit 0 track overflow (beat past 64), bit 1 seed overflow (jet seed past 16). An overflow in the cycle of its clear leaves the bit set.
   * - 0x0002
     - ``EVENTS``
     - read
     - 0
     - count of events whose last score has left, modulo 2^32
   * - 0x0003
     - ``SCRATCH``
     - read, write
     - 0
     - host scratch word
   * - 0x1000 to 0x1FFF
     - engine window
     - write
     - none
     - written to all four engines at ``cfg_addr`` = address bits 11:0, read as 0

The spine registers are cleared by the core reset.
The engine settings are not (see Resets).

Engine configuration map
------------------------

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - target
     - data
   * - 0x000 to 0x7FF, even
     - template bin ``cfg_addr[10:1]``, low half
     - held until the high half arrives
   * - 0x000 to 0x7FF, odd
     - template bin ``cfg_addr[10:1]``, high half
     - commits {data, held low half} to the bin's word
   * - 0x800 to 0x83F
     - vertex-mass table entry ``cfg_addr[5:0]``
     - bits 27:14 b log-density, 13:0 light log-density, both signed
   * - 0x840 to 0x84E
     - d0 significance edge 1 to 15
     - bits 19:0, unsigned
   * - 0x850 to 0x85E
     - z0 significance edge 1 to 15
     - bits 19:0, unsigned
   * - 0x860
     - cone radius squared, ``r2``
     - bits 14:0, unsigned, in steps squared
   * - others
     - none
     - ignored

A template bin number is {z bin, d bin}, five bits each (see the specification, section Function).
A template word is {b class 1, light class 1, b class 0, light class 0}, 16 bits each, signed.

Handshakes and framing
----------------------

- Tracks and seeds are separate streams of events in the same order.
  The k-th event of tracks is scored with the k-th event of seeds.
- An event of tracks ends with ``trk_last``.
  Beats past the 64th are dropped and set ``ERROR`` bit 0.
  An event of seeds ends with ``seed_last``.
  Seeds with ``empty`` set are not jets.
  Jet seeds past the 16th are dropped and set ``ERROR`` bit 1.
- An event with no jet seeds is an empty event.
  It takes no broadcast round and gives one score with ``empty`` and ``last`` set.
- Every other event gives one score per jet, in jet order, the last with ``last`` set.
  Scores leave in event order.
- ``trk_ready`` is low while both event buffers hold events that are not fully broadcast, and while the core is in reset.
- ``seed_ready`` is low while the seed queue holds two complete events, and while the core is in reset.
- ``score_valid`` stays high with the same word until ``score_ready`` takes it.
  ``score_ready`` low stalls the broadcast and never drops a score.
- ``clu_out_valid`` and ``clu_out_data`` repeat ``clu_in_valid`` and ``clu_in_data`` exactly four cycles later.
  A word is sent once for each cycle with ``clu_in_valid`` high, and ``clu_out_data`` is held in cycles without it.
  The bus has no ready and keeps running through a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes read the same bank in one cycle, different words
     - the bank grants one lane a cycle in round-robin order, the other waits, and scores are unchanged
   * - two or more lanes read the same word of one bank in one cycle
     - the reads are merged and served together in one cycle
   * - a configuration write and lane reads on one bank in one cycle
     - the write takes the bank for that cycle and the lanes wait one cycle
   * - a template write while tracks of a round are scored
     - each track read granted before the write sees the old word, each read after it the new word; which tracks of a jet in flight see which is free, so a host changes a template only between events unless the scores in flight may mix
   * - an ``r2`` or significance-edge write during traffic
     - each track sees the old or the new value, and which one is free, so a host changes them only between events
   * - a vertex-table write in the cycle that a seed is latched
     - the write takes the port, the read follows in the next cycle from the bin kept in the context, and the jet gets the new entry if it names that bin. At the engine's pins a jet sees every vertex write up to its seed's cycle and none from two cycles after it; whether it sees one in the next cycle is free.
   * - a vertex-table write while a jet is in flight
     - the jet's term does not change once read
   * - seeds of an event arrive before, during or after its tracks
     - the order is free; the event starts when both its ``trk_last`` and ``seed_last`` are in
   * - seeds of the next event arrive while this event is broadcast
     - they wait in the seed queue, which holds two events
   * - ``score_ready`` low
     - no round starts without room for its scores, the broadcast stalls, no score is lost
   * - over-limit events
     - extra beats and jet seeds are dropped, the error bits are set, framing follows the last flags
   * - a control-port access during a core reset
     - the access waits and completes after the reset, then ``ctl_ack`` rises; it is never lost, shifted to the next request or repeated to the host
   * - a control-port write to the engine window during traffic
     - the settings change at once in all four engines, with the outcomes above
   * - a core reset in mid-event
     - events not complete at the reset are lost, and the track and seed sources restart with the first beat and first seed of the oldest event that has no complete scores
