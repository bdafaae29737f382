module btag_tb;
  import btag_pkg::*;
  import btag_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCHES} ready_mode_t;
  typedef enum int {CLUSTER_IDLE, CLUSTER_RANDOM, CLUSTER_SINGLES} cluster_mode_t;
  typedef enum int {TEMPLATE_REALISTIC, TEMPLATE_EXTREME} template_style_t;

  // RUN OPTIONS
  string test_name = "workload";
  int unsigned run_seed = 1;
  real period_ns = 1.0;
  real ctl_period_ns = 10.0;
  real ctl_phase_ns = 3.3;
  real drive_ns = 0.1;          // inputs change this long after the clock edge
  int watchdog_cycles = 80000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trk_valid = 1'b0;
  logic [BEAT_W-1:0] trk_data = '0;
  logic trk_last = 1'b0;
  logic trk_ready;
  logic seed_valid = 1'b0;
  logic [SEED_W-1:0] seed_data = '0;
  logic seed_last = 1'b0;
  logic seed_ready;
  logic score_valid;
  logic [SCORE_W-1:0] score_data;
  logic score_ready = 1'b0;
  logic clu_in_valid = 1'b0;
  logic [CLU_W-1:0] clu_in_data = '0;
  logic clu_out_valid;
  logic [CLU_W-1:0] clu_out_data;
  logic ctl_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [15:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // DESIGN
  btag_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .trk_ready(trk_ready),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .seed_last(seed_last),
    .seed_ready(seed_ready),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_ready(score_ready),
    .clu_in_valid(clu_in_valid),
    .clu_in_data(clu_in_data),
    .clu_out_valid(clu_out_valid),
    .clu_out_data(clu_out_data),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PORT CHECKS
  logic judging = 1'b0;
  logic ctl_judging = 1'b0;

  btag_port_checks checks (
    .clk(clk),
    .rst_n(rst_n),
    .judging(judging),
    .trk_ready(trk_ready),
    .seed_ready(seed_ready),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .clu_in_valid(clu_in_valid),
    .clu_in_data(clu_in_data),
    .clu_out_valid(clu_out_valid),
    .clu_out_data(clu_out_data),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_judging(ctl_judging),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  // MODEL STATE
  btag_settings settings;
  btag_generator generator;
  btag_random timing_rng;
  btag_event plan[$];
  logic [SCORE_W-1:0] current_scores[$];

  // SOURCE AND SINK STATE
  int track_event = 0;
  int track_beat = 0;
  int seed_event = 0;
  int seed_index = 0;
  int score_event = 0;
  int score_index = 0;
  int event_base = 0;             // plan index of the event numbered 0
  int events_since_reset = 0;
  logic [31:0] expected_error = '0;
  logic [31:0] expected_scratch = '0;
  bit scratch_known = 1'b1;
  bit sources_hold = 1'b1;
  bit scramble = 1'b0;            // random inputs before the first reset
  bit track_from_plan = 1'b0;
  bit seed_from_plan = 1'b0;
  real track_gap = 0.0;
  real seed_gap = 0.0;
  ready_mode_t ready_mode = READY_ALWAYS;
  real ready_chance = 1.0;
  int ready_run = 0;
  cluster_mode_t cluster_mode = CLUSTER_IDLE;
  int cluster_gap = 0;
  longint last_score_cycle[$];
  longint track_stall_cycles = 0;
  longint matched_tracks = 0;
  int jets_scored = 0;
  int jets_saturated = 0;

  // PACING
  int seed_delay[int];            // cycles between an event's seeds and the previous event's last seed
  longint seed_open_cycle = 0;
  longint inputs_done_cycle[int]; // cycle in which the later of trk_last and seed_last was taken
  longint event_latency[int];     // from inputs_done_cycle to the event's last score
  longint event_score_cycles[$];  // score times of the event being scored

  // RUN STATE
  longint cycle = 0;
  int failures = 0;
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;
  real host_edge = -1.0;
  real ack_time = -1.0;
  int ctl_timeout = 200;

  // TIMING BOUNDS
  localparam int SPREAD_MARGIN = 30;     // last input to score, beyond the beats, without conflicts
  localparam int ROUND_GAP_LIMIT = 8;    // between the last scores of two one-beat rounds

  // REPORTING
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (failures >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string score_text(logic [SCORE_W-1:0] word);
    return $sformatf("%h (last %0b empty %0b jet %0d event %0d llr %0d)", word, word[SCORE_LAST], word[SCORE_EMPTY],
                     word[SCORE_JET_HI:SCORE_JET_LO], word[SCORE_EVENT_HI:SCORE_EVENT_LO],
                     sign_extend(32'(word[LLR_W-1:0]), LLR_W));
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int i = 0; i < BEAT_W / 64; i++)
      beat[i*64 +: 64] = timing_rng.next();
    return beat;
  endfunction

  function automatic logic [CLU_W-1:0] random_cluster();
    logic [CLU_W-1:0] word;
    for (int i = 0; i < CLU_W / 64; i++)
      word[i*64 +: 64] = timing_rng.next();
    return word;
  endfunction

  // SCORE CHECK
  function automatic void check_score(logic [SCORE_W-1:0] word);
    logic [SCORE_W-1:0] expected;
    int unloaded;
    int matched;
    int llr;
    if (score_event >= plan.size()) begin
      fail($sformatf("score %s with no event outstanding", score_text(word)));
      return;
    end
    if (track_event <= score_event || seed_event <= score_event)
      fail($sformatf("score %s before event %0d was fully sent", score_text(word), score_event));
    if (score_index == 0) begin
      event_score_cycles.delete();
      expected_scores(settings, plan[score_event], current_scores, unloaded, matched);
      if (unloaded != 0)
        fail($sformatf("event %0d (%s) uses %0d entries that were never loaded", score_event, plan[score_event].label, unloaded));
      matched_tracks += matched;
    end
    expected = current_scores[score_index];
    expected[SCORE_EVENT_HI:SCORE_EVENT_LO] = 2'(score_event - event_base);
    if (word !== expected)
      fail($sformatf("event %0d (%s) score %0d: got %s, expected %s", score_event, plan[score_event].label,
                     score_index, score_text(word), score_text(expected)));
    llr = sign_extend(32'(word[LLR_W-1:0]), LLR_W);
    if (!word[SCORE_EMPTY])
      jets_scored++;
    if (llr == LLR_MAX || llr == -LLR_MAX)
      jets_saturated++;
    event_score_cycles.push_back(cycle);
    score_index++;
    if (score_index == current_scores.size()) begin
      if (inputs_done_cycle.exists(score_event))
        event_latency[score_event] = cycle - inputs_done_cycle[score_event];
      last_score_cycle.push_back(cycle);
      score_event++;
      score_index = 0;
      events_since_reset++;
    end
  endfunction

  // SOURCES AND SINK
  always @(posedge clk) begin
    bit track_taken;
    bit seed_taken;
    cycle++;
    track_taken = trk_valid && trk_ready && track_from_plan;
    seed_taken = seed_valid && seed_ready && seed_from_plan;
    if (trk_valid && !trk_ready && rst_n)
      track_stall_cycles++;

    if (track_taken) begin
      track_beat++;
      if (track_beat == plan[track_event].beats.size()) begin
        if (seed_event > track_event)
          inputs_done_cycle[track_event] = cycle;
        track_event++;
        track_beat = 0;
      end
    end

    if (seed_taken) begin
      seed_index++;
      if (seed_index == plan[seed_event].seeds.size()) begin
        if (track_event > seed_event)
          inputs_done_cycle[seed_event] = cycle;
        seed_event++;
        seed_index = 0;
        seed_open_cycle = cycle + (seed_delay.exists(seed_event) ? seed_delay[seed_event] : 0);
      end
    end

    if (judging && score_valid && score_ready)
      check_score(score_data);

    #(drive_ns);

    // tracks
    if (scramble) begin
      trk_valid = timing_rng.chance(0.5);
      trk_data = random_beat();
      trk_last = timing_rng.chance(0.3);
      track_from_plan = 1'b0;
    end else if (sources_hold || track_event >= plan.size() ||
                 (!(track_from_plan && !track_taken) && timing_rng.chance(track_gap))) begin
      trk_valid = 1'b0;
      trk_data = random_beat();
      trk_last = timing_rng.chance(0.5);
      track_from_plan = 1'b0;
    end else if (!(track_from_plan && !track_taken)) begin
      trk_valid = 1'b1;
      trk_data = plan[track_event].beats[track_beat];
      trk_last = track_beat == plan[track_event].beats.size() - 1;
      track_from_plan = 1'b1;
    end

    // seeds
    if (scramble) begin
      seed_valid = timing_rng.chance(0.5);
      seed_data = SEED_W'(timing_rng.next());
      seed_last = timing_rng.chance(0.3);
      seed_from_plan = 1'b0;
    end else if (sources_hold || seed_event >= plan.size() || (seed_index == 0 && cycle < seed_open_cycle) ||
                 (!(seed_from_plan && !seed_taken) && timing_rng.chance(seed_gap))) begin
      seed_valid = 1'b0;
      seed_data = SEED_W'(timing_rng.next());
      seed_last = timing_rng.chance(0.5);
      seed_from_plan = 1'b0;
    end else if (!(seed_from_plan && !seed_taken)) begin
      seed_valid = 1'b1;
      seed_data = plan[seed_event].seeds[seed_index];
      seed_last = seed_index == plan[seed_event].seeds.size() - 1;
      seed_from_plan = 1'b1;
    end

    // score_ready
    if (scramble)
      score_ready = timing_rng.chance(0.5);
    else case (ready_mode)
      READY_ALWAYS: score_ready = 1'b1;
      READY_RANDOM: score_ready = timing_rng.chance(ready_chance);
      default: begin
        if (ready_run <= 0) begin
          score_ready = !score_ready;
          ready_run = score_ready ? timing_rng.range(20, 200) : timing_rng.range(300, 1500);
        end
        ready_run--;
      end
    endcase

    // cluster bus
    clu_in_data = random_cluster();
    case (cluster_mode)
      CLUSTER_RANDOM: clu_in_valid = timing_rng.chance(0.5);
      CLUSTER_SINGLES: begin
        if (cluster_gap > 0) begin
          clu_in_valid = 1'b0;
          cluster_gap--;
        end else begin
          clu_in_valid = 1'b1;
          cluster_gap = timing_rng.chance(0.2) ? 0 : timing_rng.range(1, 6);
        end
      end
      default: clu_in_valid = 1'b0;
    endcase
  end

  // CLOCKS
  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(ctl_phase_ns);
        forever begin
          #(ctl_period_ns / 2.0);
          ctl_clk = !ctl_clk;
        end
      end
    join_none
  endtask

  // RESETS
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_rise_time = 1.0e30;
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  // The core side clears the request path within four clk cycles of rst_n and releases it within
  // three, and the acknowledge takes two to four ctl_clk edges to return, so an acknowledge seen
  // here with the core held in reset over that whole window rose while the core was in reset.
  logic ctl_ack_seen = 1'b0;

  always @(posedge ctl_clk) begin
    if (ctl_judging && ctl_rst_n && ctl_ack && !ctl_ack_seen &&
        core_fall_time >= 0.0 && core_fall_time <= $realtime - 4.0 * ctl_period_ns - 4.0 * period_ns &&
        core_rise_time >= $realtime - 2.0 * ctl_period_ns)
      fail("ctl_ack rose while the core was held in reset");
    ctl_ack_seen = ctl_ack;
  end

  task automatic core_reset(int cycles);
    @(posedge clk);
    sources_hold = 1'b1;
    #(drive_ns);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);

    // Events without all their scores are lost, so both sources restart at the oldest of them.
    track_event = score_event;
    track_beat = 0;
    seed_event = score_event;
    seed_index = 0;
    seed_open_cycle = 0;
    score_index = 0;
    event_base = score_event;
    events_since_reset = 0;
    expected_error = '0;
    expected_scratch = '0;
    scratch_known = 1'b1;
    sources_hold = 1'b0;
    #(drive_ns);
    rst_n = 1'b1;
  endtask

  task automatic ctl_edge();
    @(posedge ctl_clk);
    host_edge = $realtime;
  endtask

  task automatic control_reset(int ctl_cycles);
    ctl_edge();
    #(1.0);
    ctl_rst_n = 1'b0;
    ctl_req = 1'b0;
    repeat (ctl_cycles)
      ctl_edge();
    #(1.0);
    ctl_rst_n = 1'b1;
  endtask

  // Holds both resets from the start. A random start first runs the design unreset under random inputs.
  task automatic first_reset(bit random_start);
    if (random_start) begin
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      scramble = 1'b1;
      repeat (64) begin
        @(posedge clk);
        #(drive_ns);
        if (cycle % 10 == 0) begin
          ctl_req = timing_rng.chance(0.5);
          ctl_we = timing_rng.chance(0.5);
          ctl_addr = 16'(timing_rng.next());
          ctl_wdata = 32'(timing_rng.next());
        end
      end
      scramble = 1'b0;
      fork
        core_reset(16);
        control_reset(8);
        begin
          repeat (4)
            @(posedge ctl_clk);
          ctl_judging = 1'b1;
        end
        begin
          repeat (5)
            @(posedge clk);
          judging = 1'b1;
        end
      join
    end else begin
      repeat (8)
        @(posedge clk);
      judging = 1'b1;
      ctl_judging = 1'b1;
      repeat (8 + timing_rng.range(0, 8))
        @(posedge clk);
      ctl_edge();
      fork
        begin
          repeat (7)
            ctl_edge();
          #(1.0);
          ctl_rst_n = 1'b1;
        end
        begin
          @(posedge clk);
          sources_hold = 1'b0;
          #(drive_ns);
          rst_n = 1'b1;
        end
      join
    end
    ctl_req = 1'b0;
  endtask

  // CONTROL PORT HOST
  // Returns with done low if a control reset dropped the access.
  task automatic ctl_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    ack_time = -1.0;
    if ($realtime - host_edge > 1.5)
      ctl_edge();
    waited = 0;
    while (ctl_ack !== 1'b0) begin
      ctl_edge();
      if (++waited > ctl_timeout) begin
        fail($sformatf("ctl_ack stuck high before access to %h", address));
        return;
      end
    end
    if ($realtime < host_edge + 1.0)
      #(host_edge + 1.0 - $realtime);
    if (!ctl_rst_n)
      return;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = write ? data : 32'(timing_rng.next());
    ctl_req = 1'b1;

    waited = 0;
    forever begin
      ctl_edge();
      if (!ctl_rst_n)
        return;
      if (ctl_ack === 1'b1)
        break;
      if (++waited > ctl_timeout) begin
        fail($sformatf("no ctl_ack for %s of %h", write ? "write" : "read", address));
        ctl_req = 1'b0;
        return;
      end
    end
    ack_time = $realtime;
    read_data = ctl_rdata;
    repeat (timing_rng.range(0, 1))
      ctl_edge();

    #(1.0);
    ctl_req = 1'b0;
    ctl_we = timing_rng.chance(0.5);
    ctl_addr = 16'(timing_rng.next());
    ctl_wdata = 32'(timing_rng.next());
    waited = 0;
    forever begin
      ctl_edge();
      if (!ctl_rst_n)
        return;
      if (ctl_ack === 1'b0)
        break;
      if (++waited > ctl_timeout) begin
        fail($sformatf("ctl_ack did not fall after access to %h", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic ctl_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    ctl_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write to %h not completed", address));
    if (done && address == REG_SCRATCH) begin
      expected_scratch = data;
      scratch_known = 1'b1;
    end
    if (done && address == REG_ERROR)
      expected_error &= ~data;
  endtask

  task automatic ctl_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    ctl_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic ctl_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    ctl_read(address, data);
    if (data !== expected)
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    ctl_write(16'(ENGINE_WINDOW_BASE) | 16'(address), data);
    settings.write(address, data);
  endtask

  task automatic check_registers();
    ctl_expect(REG_ID, ID_VALUE);
    ctl_expect(REG_ERROR, expected_error);
    ctl_expect(REG_EVENTS, 32'(events_since_reset));
    if (scratch_known)
      ctl_expect(REG_SCRATCH, expected_scratch);
  endtask

  // SETTINGS
  function automatic int random_density(template_style_t style, bit positive);
    if (style == TEMPLATE_EXTREME)
      return positive ? 32767 - timing_rng.range(0, 255) : -32768 + timing_rng.range(0, 255);
    return timing_rng.range(-3000, 3000);
  endfunction

  task automatic write_template(int bin, template_style_t style);
    logic [63:0] word;
    word = template_word(random_density(style, 1'b1), random_density(style, 1'b0),
                         random_density(style, 1'b0), random_density(style, 1'b1));
    cfg_write(12'(bin * 2), word[31:0]);
    cfg_write(12'(bin * 2 + 1), word[63:32]);
  endtask

  task automatic write_vertex(int mass_bin);
    cfg_write(CFG_VERTEX_BASE + 12'(mass_bin), vertex_entry(timing_rng.range(-8192, 8191), timing_rng.range(-8192, 8191)));
  endtask

  // Edge values in units of 1/256 of a standard deviation, written to random edge positions.
  task automatic write_edges(int values[$], bit paired);
    int positions[$];
    int d0_edges[EDGES];
    int z0_edges[EDGES];
    for (int k = 0; k < EDGES; k++) begin
      positions.push_back(k);
      d0_edges[k] = EDGE_NEVER;
      z0_edges[k] = EDGE_NEVER;
    end
    positions.shuffle();
    foreach (values[i]) begin
      d0_edges[positions[paired ? 2 * i : i]] = values[i] + timing_rng.range(-20, 20);
      z0_edges[positions[paired ? 2 * i + 1 : EDGES - 1 - i]] = values[i] + timing_rng.range(-20, 20);
      if (paired) begin
        d0_edges[positions[2 * i + 1]] = d0_edges[positions[2 * i]];
        z0_edges[positions[2 * i]] = z0_edges[positions[2 * i + 1]];
      end
    end
    for (int k = 0; k < EDGES; k++) begin
      cfg_write(CFG_D0_EDGE_BASE + 12'(k), 32'(d0_edges[k]));
      cfg_write(CFG_Z0_EDGE_BASE + 12'(k), 32'(z0_edges[k]));
    end
  endtask

  function automatic void reachable_bins(ref int bin_list[$]);
    logic [15:0] d_reach;
    logic [15:0] z_reach;
    int d_bins[$];
    int z_bins[$];
    bin_list.delete();
    d_reach = reachable_magnitudes(settings.d0_edges);
    z_reach = reachable_magnitudes(settings.z0_edges);
    for (int m = 0; m < 16; m++) begin
      if (d_reach[m])
        d_bins = {d_bins, 16 + m, 15 - m};
      if (z_reach[m])
        z_bins = {z_bins, 16 + m, 15 - m};
    end
    foreach (z_bins[z])
      foreach (d_bins[d])
        bin_list.push_back(bin_number(z_bins[z], d_bins[d]));
  endfunction

  // Loads every bin that the edges let a track reach, r2 and the vertex entries of the seeds.
  task automatic configure(int edge_count, bit paired, int r2, template_style_t style, int mass_count);
    int values[$];
    int bin_list[$];
    int candidates[$];
    values = {256, 700, 1800};
    values = values[0:edge_count-1];
    write_edges(values, paired);
    cfg_write(CFG_R2, 32'(r2));
    reachable_bins(bin_list);
    foreach (bin_list[i])
      write_template(bin_list[i], style);
    for (int b = 0; b < MASS_BINS; b++)
      candidates.push_back(b);
    candidates.shuffle();
    generator.mass_bins = candidates[0:mass_count-1];
    foreach (generator.mass_bins[i])
      write_vertex(generator.mass_bins[i]);
    $display("loaded %0d template bins, %0d vertex entries, r2 %0d at cycle %0d", bin_list.size(), mass_count, r2, cycle);
  endtask

  // TRAFFIC
  task automatic wait_scores(int stall_limit);
    int idle;
    int last_event;
    int last_index;
    idle = 0;
    last_event = score_event;
    last_index = score_index;
    while (score_event < plan.size()) begin
      @(posedge clk);
      if (score_event != last_event || score_index != last_index) begin
        idle = 0;
        last_event = score_event;
        last_index = score_index;
      end else if (++idle > stall_limit) begin
        fail($sformatf("no score for %0d cycles, event %0d of %0d, score %0d", stall_limit, score_event, plan.size(), score_index));
        finish_run();
      end
    end
  endtask

  task automatic add_event(btag_event event_data);
    plan.push_back(event_data);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint total;
    longint first;
    longint events;
    cluster_mode = CLUSTER_RANDOM;
    configure(3, 1'b0, 65 * 65, TEMPLATE_REALISTIC, 12);
    events = 12;
    for (int i = 0; i < events; i++)
      add_event(generator.make_event(256, 16, STYLE_JETS));
    wait_scores(5000);

    // The first event fills the pipeline, so the mean starts from the second one's last score.
    first = 1;
    total = last_score_cycle[events-1] - last_score_cycle[first];
    $display("FIGURE event_cycles %0d", (total + (events - 1 - first) / 2) / (events - 1 - first));
    check_registers();
  endtask

  // BANK CONFLICTS AND MERGES
  task automatic check_one_bank(btag_event event_data);
    seed_t seed;
    track_t track;
    bit neg_eta;
    bit neg_phi;
    int banks[4];
    banks = '{0, 0, 0, 0};
    foreach (event_data.seeds[j]) begin
      seed = seed_fields(event_data.seeds[j]);
      foreach (event_data.beats[b])
        for (int slot = 0; slot < SLOTS; slot++) begin
          track = track_fields(event_data.beats[b][slot*TRACK_W +: TRACK_W]);
          if (cone_match(track, seed, settings.r2, neg_eta, neg_phi))
            banks[bank_of(settings.bin_of(track, neg_eta, neg_phi))]++;
        end
    end
    if (banks[1] + banks[2] + banks[3] != 0 || banks[0] == 0)
      fail($sformatf("one-bank event spreads over banks %0d %0d %0d %0d", banks[0], banks[1], banks[2], banks[3]));
  endtask

  task automatic run_banks();
    btag_event event_data;
    ready_mode = READY_RANDOM;
    ready_chance = 0.8;
    track_gap = 0.05;
    configure(3, 1'b1, 65 * 65, TEMPLATE_REALISTIC, 8);
    for (int i = 0; i < 3; i++) begin
      event_data = generator.make_event(256, 16, STYLE_ONE_BANK);
      check_one_bank(event_data);
      add_event(event_data);
    end
    for (int i = 0; i < 2; i++) begin
      event_data = generator.make_event(64, 8, STYLE_ONE_BANK);
      check_one_bank(event_data);
      add_event(event_data);
    end
    add_event(generator.make_event(256, 16, STYLE_ONE_BIN));
    add_event(generator.make_event(256, 1, STYLE_ONE_BIN));
    add_event(generator.make_event(128, 5, STYLE_ONE_BIN));
    add_event(generator.make_event(256, 16, STYLE_JETS));
    wait_scores(5000);
    check_registers();
    bank_timing(16, 4);
    bank_timing(16, 3);
    check_registers();
  endtask

  // BANK TIMING
  // Track at (deta, dphi) from the seed, placed in bin {z magnitude, d magnitude} with the given signs.
  function automatic track_t binned_track(seed_t seed, int d_magnitude_bin, bit d_negative, int z_magnitude_bin, bit z_negative);
    track_t track;
    int deta;
    int dphi;
    int value;
    deta = generator.rng.range(-40, 40);
    dphi = generator.rng.range(-40, 40);
    track.valid = 1'b1;
    track.quality = generator.rng.chance(0.5);
    track.eta = seed.eta + deta;
    track.phi = (seed.phi + dphi) & 1023;
    do
      value = generator.rng.range(1, 2500);
    while (magnitude_bin(value, settings.d0_edges) != d_magnitude_bin);
    track.d0 = ((dphi > 0) ^ d_negative) ? -value : value;
    track.isd0 = 1;
    do
      value = generator.rng.range(1, 2500);
    while (magnitude_bin(value, settings.z0_edges) != z_magnitude_bin);
    track.z0 = ((deta > 0) ^ z_negative) ? -value : value;
    track.isz0 = 1;
    return track;
  endfunction

  // The same seed for every engine, each with its own vertex entry.
  function automatic btag_event four_jets(track_t tracks[$], seed_t seed, string label);
    btag_event event_data;
    event_data = boundary_event(tracks, seed, label);
    for (int j = 1; j < 4; j++) begin
      seed.mass_bin = generator.mass_bins[generator.rng.range(0, generator.mass_bins.size() - 1)];
      event_data.seeds.push_back(seed_word(seed));
    end
    return event_data;
  endfunction

  task automatic timed_event(btag_event event_data, output longint latency);
    wait_scores(5000);
    add_event(event_data);
    wait_scores(5000);
    latency = event_latency.exists(plan.size() - 1) ? event_latency[plan.size() - 1] : 0;
  endtask

  // Four jets on one seed whose tracks fill per_beat slots of each beat, read in three ways: every
  // track of a beat in its own bank, every track in bank 0 at one of 16 words, every track in one word.
  task automatic bank_timing(int beats, int per_beat);
    btag_event event_data;
    track_t tracks[$];
    seed_t seed;
    int word;
    int tracks_total;
    longint spread;
    longint one_bank;
    longint one_word;
    ready_mode = READY_ALWAYS;
    tracks_total = beats * per_beat;
    seed = generator.jet_seed(generator.rng.range(-300, 300), generator.rng.range(0, 1023));

    // every bank once a beat
    for (int b = 0; b < beats; b++)
      for (int slot = 0; slot < SLOTS; slot++)
        tracks.push_back(slot < per_beat ? binned_track(seed, 2 * generator.rng.range(0, 3), slot[0], 2 * generator.rng.range(0, 3), slot[1])
                                         : generator.empty_slot());
    event_data = four_jets(tracks, seed, "banks spread");
    timed_event(event_data, spread);

    // bank 0, a new word for each track of a beat
    tracks.delete();
    word = 0;
    for (int b = 0; b < beats; b++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot < per_beat) begin
          tracks.push_back(binned_track(seed, 2 * (word % 4), 1'b0, 2 * (word / 4 % 4), 1'b0));
          word++;
        end else begin
          tracks.push_back(generator.empty_slot());
        end
      end
    event_data = four_jets(tracks, seed, "one bank");
    check_one_bank(event_data);
    timed_event(event_data, one_bank);

    // one word
    tracks.delete();
    for (int b = 0; b < beats; b++)
      for (int slot = 0; slot < SLOTS; slot++)
        tracks.push_back(slot < per_beat ? binned_track(seed, 2, 1'b0, 4, 1'b0) : generator.empty_slot());
    event_data = four_jets(tracks, seed, "one word");
    timed_event(event_data, one_word);

    $display("bank timing: %0d tracks in %0d beats, latency %0d spread, %0d one bank, %0d one word",
             tracks_total, beats, spread, one_bank, one_word);
    if (spread > beats + SPREAD_MARGIN)
      fail($sformatf("%0d beats without bank conflicts took %0d cycles to the score", beats, spread));
    if (one_bank > spread + tracks_total - beats + 2)
      fail($sformatf("%0d reads of one bank took %0d cycles to the score, %0d without conflicts", tracks_total, one_bank, spread));
    if (one_word > spread + 2)
      fail($sformatf("%0d reads of one word took %0d cycles to the score, %0d without conflicts", tracks_total, one_word, spread));
  endtask

  // BACKPRESSURE
  // Jets of 128 tracks in the zero-significance bin, whose terms are +65535 in class 1 and
  // -65535 in class 0, end 127 or 128 away from the saturation limits through their vertex terms.
  task automatic add_saturation_events();
    int bin;
    int mass;
    int margins[4];
    track_t tracks[$];
    track_t track;
    seed_t seed;
    margins = '{127, 128, -127, -128};
    bin = bin_number(quantize(0, settings.z0_edges), quantize(0, settings.d0_edges));
    cfg_write(12'(bin * 2), {16'h8000, 16'h7FFF});
    cfg_write(12'(bin * 2 + 1), {16'h7FFF, 16'h8000});
    foreach (margins[i]) begin
      mass = generator.mass_bins[i];
      cfg_write(CFG_VERTEX_BASE + 12'(mass), vertex_entry(margins[i] / 2 + margins[i] % 2, -(margins[i] / 2)));
      seed = generator.jet_seed(0, 0);
      seed.mass_bin = mass;
      tracks.delete();
      for (int t = 0; t < 128; t++) begin
        track = near(seed, generator.rng.range(-40, 40), generator.rng.range(-40, 40));
        track.quality = margins[i] > 0;
        track.isd0 = 0;
        track.isz0 = 0;
        tracks.push_back(track);
      end
      add_event(boundary_event(tracks, seed, $sformatf("saturation %0d", margins[i])));
    end
    wait_scores(5000);
  endtask

  task automatic run_backpressure();
    ready_mode = READY_STRETCHES;
    track_gap = 0.1;
    seed_gap = 0.2;
    configure(3, 1'b0, 16384, TEMPLATE_EXTREME, 8);
    for (int i = 0; i < 8; i++) begin
      generator.quality_chance = (i % 2 == 0) ? 0.95 : 0.05;
      add_event(generator.make_event(i < 6 ? 256 : 64, 16, STYLE_FULL_CONE));
    end
    generator.quality_chance = 0.7;
    add_event(generator.make_event(256, 16, STYLE_JETS));
    wait_scores(5000);
    add_saturation_events();
    if (track_stall_cycles == 0)
      fail("the track port never stalled");
    $display("track port stalled in %0d cycles", track_stall_cycles);
    ready_mode = READY_ALWAYS;
    check_registers();
  endtask

  // SHORT EVENTS
  task automatic run_short();
    int sizes[4];
    sizes = '{1, 4, 16, 40};
    ready_mode = READY_RANDOM;
    ready_chance = 0.9;
    configure(3, 1'b0, 65 * 65, TEMPLATE_REALISTIC, 8);
    for (int i = 0; i < 24; i++)
      add_event(generator.make_event(sizes[i % 4 == 0 ? i / 4 % 4 : timing_rng.range(0, 3)], 16, STYLE_JETS));
    wait_scores(5000);
    check_registers();
    context_timing();
    check_registers();
  endtask

  // CONTEXT CREDITS
  // Pairs of one-beat events on idle engines, the second one's seeds held back by 0 to 31 cycles, so
  // that its rounds start in every cycle around the return of the first one's credits. Then isolated
  // events of two one-beat rounds, whose second round must not wait for the first one's scores.
  task automatic context_timing();
    btag_event event_data;
    longint gap;
    ready_mode = READY_ALWAYS;
    track_gap = 0.0;
    seed_gap = 0.0;
    for (int delay = 0; delay < 32; delay++) begin
      add_event(generator.make_event(0, 4, STYLE_JETS));
      event_data = generator.make_event(0, 8, STYLE_JETS);
      seed_delay[plan.size()] = delay;
      add_event(event_data);
      wait_scores(5000);
    end
    for (int i = 0; i < 4; i++) begin
      timed_event(generator.make_event(0, 8, STYLE_JETS), gap);
      gap = event_score_cycles[7] - event_score_cycles[3];
      if (gap > ROUND_GAP_LIMIT)
        fail($sformatf("second one-beat round scored %0d cycles after the first", gap));
      if (i == 0)
        $display("one-beat rounds scored %0d cycles apart", gap);
    end
  endtask

  // FRAMING
  // A jet along phi 1010 has two tracks from a vertex displaced ahead of the primary one, leaving at
  // dphi +20 and -20 and deta +15 and -15. Both must land in positive bins.
  task automatic add_displaced_event();
    btag_event event_data;
    track_t tracks[$];
    track_t track;
    seed_t seed;
    bit neg_eta;
    bit neg_phi;
    int d0_sign;
    seed = generator.jet_seed(100, 1010);
    for (int side = 0; side < 2; side++) begin
      d0_sign = side == 0 ? -1 : 1;
      track = '{valid: 1, quality: side[0], eta: 100 - 15 * d0_sign, phi: (1010 - 20 * d0_sign) & 1023,
                d0: 300 * d0_sign, z0: 200 * d0_sign, isd0: 20, isz0: 12};
      void'(cone_match(track, seed, settings.r2, neg_eta, neg_phi));
      if (settings.bin_of(track, neg_eta, neg_phi) % 32 < 16 || settings.bin_of(track, neg_eta, neg_phi) / 32 < 16)
        fail("displaced track not in a positive bin");
      tracks.push_back(track);
    end
    for (int i = 0; i < 30; i++)
      tracks.push_back(generator.background_track());
    event_data = new();
    generator.pack(tracks, event_data);
    event_data.seeds.push_back(seed_word(seed));
    event_data.label = "displaced vertex";
    add_event(event_data);
  endtask

  task automatic add_jets(int tracks, int jets, string label);
    btag_event event_data;
    event_data = generator.make_event(tracks, jets, STYLE_JETS);
    event_data.label = label;
    add_event(event_data);
  endtask

  function automatic track_t near(seed_t seed, int deta, int dphi);
    track_t track;
    track.valid = 1'b1;
    track.quality = generator.rng.chance(0.5);
    track.eta = seed.eta + deta;
    track.phi = (seed.phi + dphi) & 1023;
    generator.impact(1'b0, dphi, deta, track);
    return track;
  endfunction

  function automatic btag_event boundary_event(track_t tracks[$], seed_t seed, string label);
    btag_event event_data;
    event_data = new();
    generator.pack(tracks, event_data);
    event_data.seeds.push_back(seed_word(seed));
    event_data.label = label;
    return event_data;
  endfunction

  // Tracks exactly on the reach, on the cone radius and on every significance edge.
  task automatic add_boundary_events();
    track_t tracks[$];
    track_t track;
    seed_t seed;
    int offsets[4];
    int radius_points[8][2];
    int edge_value;
    offsets = '{-128, -127, 127, 128};
    radius_points = '{'{64, 21}, '{-21, 64}, '{21, -64}, '{-64, -21}, '{64, 22}, '{-22, 64}, '{65, 21}, '{-21, -65}};
    seed = generator.jet_seed(-3, 1020);
    foreach (offsets[i]) begin
      tracks.push_back(near(seed, offsets[i], 0));
      tracks.push_back(near(seed, 0, offsets[i]));
      tracks.push_back(near(seed, offsets[i], offsets[3 - i]));
    end
    wait_scores(5000);
    cfg_write(CFG_R2, 32'h7FFF);
    add_event(boundary_event(tracks, seed, "reach"));
    wait_scores(5000);

    // on the radius of r2 = 64^2 + 21^2, then just outside it
    tracks.delete();
    foreach (radius_points[i])
      tracks.push_back(near(seed, radius_points[i][0], radius_points[i][1]));
    for (int k = 0; k < EDGES; k++) begin
      for (int step = 0; step < 4; step++) begin
        edge_value = settings.d0_edges[k] - step % 2;
        if (edge_value > 0 && edge_value < 4096) begin
          track = near(seed, 0, 0);
          track.d0 = step < 2 ? edge_value : -edge_value;
          track.isd0 = 1;
          track.isz0 = 0;
          tracks.push_back(track);
        end
        edge_value = settings.z0_edges[k] - step % 2;
        if (edge_value > 0 && edge_value < 4096) begin
          track = near(seed, 0, 0);
          track.z0 = step < 2 ? edge_value : -edge_value;
          track.isz0 = 1;
          track.isd0 = 0;
          tracks.push_back(track);
        end
      end
    end
    cfg_write(CFG_R2, 32'(64 * 64 + 21 * 21));
    add_event(boundary_event(tracks, seed, "cone radius and edges"));
    wait_scores(5000);
    cfg_write(CFG_R2, 32'(65 * 65));
  endtask

  task automatic run_framing();
    btag_event event_data;
    ready_mode = READY_RANDOM;
    ready_chance = 0.7;
    seed_gap = 0.3;
    configure(3, 1'b0, 65 * 65, TEMPLATE_REALISTIC, 8);

    // events of 1, 0, 1 jets then 1, 1, 0
    add_jets(32, 1, "1 of 1,0,1");
    add_jets(32, 0, "0 of 1,0,1");
    add_jets(32, 1, "1 of 1,0,1");
    add_jets(32, 1, "1 of 1,1,0");
    add_jets(32, 1, "1 of 1,1,0");
    add_jets(32, 0, "0 of 1,1,0");

    // empty events between normal ones
    add_jets(64, 5, "normal");
    add_jets(20, 0, "empty");
    add_jets(128, 16, "normal");
    add_jets(4, 0, "empty");
    add_jets(256, 0, "empty");
    add_jets(256, 16, "normal");

    // empty seeds among jets
    event_data = generator.make_event(64, 3, STYLE_JETS);
    event_data.seeds.insert(1, generator.empty_seed_word());
    event_data.seeds.push_back(generator.empty_seed_word());
    event_data.label = "jets with empty seeds";
    add_event(event_data);

    add_displaced_event();
    add_jets(40, 4, "normal");
    wait_scores(5000);
    check_registers();

    // 17 and 33 seeds
    add_jets(64, 17, "17 seeds");
    expected_error[1] = 1'b1;
    add_jets(64, 7, "after 17 seeds");
    wait_scores(5000);
    check_registers();
    ctl_write(REG_ERROR, 32'h2);
    check_registers();
    add_jets(100, 33, "33 seeds");
    expected_error[1] = 1'b1;
    add_jets(0, 0, "empty after 33 seeds");
    add_jets(200, 16, "after 33 seeds");
    wait_scores(5000);
    check_registers();
    ctl_write(REG_ERROR, 32'h3);
    check_registers();

    // 257 tracks
    add_jets(257, 16, "257 tracks");
    expected_error[0] = 1'b1;
    add_jets(256, 16, "after 257 tracks");
    add_jets(300, 3, "300 tracks");
    add_jets(12, 2, "after 300 tracks");
    wait_scores(5000);
    check_registers();
    ctl_write(REG_ERROR, 32'h1);
    check_registers();

    add_boundary_events();
    check_registers();
  endtask

  // SIGNIFICANCE BINS
  // Splits value into |impact| * inverse with |impact| at most 4095 and inverse 1 to 255, picking one
  // of the splits at random. With bit_index not negative, bit bit_index of inverse must be bit_value.
  function automatic bit split_significance(int value, int bit_index, bit bit_value, output int magnitude, output int inverse);
    int options[$];
    magnitude = 0;
    inverse = 0;
    for (int i = 1; i < 256; i++)
      if (value % i == 0 && value / i <= 4095 && (bit_index < 0 || i[bit_index] == bit_value))
        options.push_back(i);
    if (options.size() == 0)
      return 1'b0;
    inverse = options[generator.rng.range(0, options.size() - 1)];
    magnitude = value / inverse;
    return 1'b1;
  endfunction

  // Fifteen edges from about 30 to 700,000, each with exact splits one below, on and one above it.
  // The k-th smallest of the first eight is reached with bit k of the inverse sigma set, and just
  // missed with it clear.
  function automatic void spread_edges(output int edges[EDGES]);
    int magnitude;
    int inverse;
    int value;
    int bit_index;
    int swap;
    int other;
    for (int k = 0; k < EDGES; k++) begin
      value = int'(30.0 * (20000.0 ** (real'(k) / 14.0)) * (0.85 + 0.3 * generator.rng.uniform()));
      bit_index = k < 8 ? k : -1;
      while (!(split_significance(value, bit_index, 1'b1, magnitude, inverse) &&
               split_significance(value - 1, bit_index, 1'b0, magnitude, inverse) &&
               split_significance(value + 1, -1, 1'b0, magnitude, inverse)))
        value++;
      edges[k] = value;
    end

    // random positions
    for (int k = EDGES - 1; k > 0; k--) begin
      other = generator.rng.range(0, k);
      swap = edges[k];
      edges[k] = edges[other];
      edges[other] = swap;
    end
  endfunction

  // Four copies of a track on, just under and just over every edge of one quantizer, so that each
  // case passes through every lane. The other quantizer sees random impact parameters.
  function automatic btag_event edge_event(int edges[EDGES], bit on_z0, bit negative);
    btag_event event_data;
    track_t tracks[$];
    track_t track;
    seed_t seeds[$];
    int order[EDGES];
    int magnitude;
    int inverse;
    int deta;
    int dphi;
    int bit_index;
    int impact;
    seeds.push_back(generator.jet_seed(generator.rng.range(-300, 300), generator.rng.range(0, 1023)));
    for (int j = 1; j < 4; j++) begin
      seeds.push_back(seeds[0]);
      seeds[j].mass_bin = generator.mass_bins[generator.rng.range(0, generator.mass_bins.size() - 1)];
    end

    // rank of each edge, for the inverse sigma bit it exercises
    for (int k = 0; k < EDGES; k++) begin
      order[k] = 0;
      for (int other = 0; other < EDGES; other++)
        if (edges[other] < edges[k])
          order[k]++;
    end

    for (int k = 0; k < EDGES; k++)
      for (int offset = -1; offset <= 1; offset++) begin
        bit_index = (offset < 1 && order[k] < 8) ? order[k] : -1;
        if (!split_significance(edges[k] + offset, bit_index, offset == 0, magnitude, inverse))
          $fatal(1, "no split of significance %0d", edges[k] + offset);
        deta = generator.rng.range(-40, 40);
        dphi = generator.rng.range(-40, 40);
        track.valid = 1'b1;
        track.quality = generator.rng.chance(0.5);
        track.eta = seeds[0].eta + deta;
        track.phi = (seeds[0].phi + dphi) & 1023;
        track.d0 = generator.rng.range(-4096, 4095);
        track.z0 = generator.rng.range(-4096, 4095);
        track.isd0 = generator.rng.range(0, 255);
        track.isz0 = generator.rng.range(0, 255);
        if (on_z0) begin
          track.z0 = ((deta > 0) ^ negative) ? -magnitude : magnitude;
          track.isz0 = inverse;
        end else begin
          track.d0 = ((dphi > 0) ^ negative) ? -magnitude : magnitude;
          track.isd0 = inverse;
        end
        repeat (4)
          tracks.push_back(track);
      end
    event_data = new();
    generator.pack(tracks, event_data);
    foreach (seeds[j])
      event_data.seeds.push_back(seed_word(seeds[j]));
    event_data.label = $sformatf("%s edges, %s", on_z0 ? "z0" : "d0", negative ? "negative" : "positive");
    return event_data;
  endfunction

  task automatic load_reachable_bins();
    int bin_list[$];
    int loaded;
    loaded = 0;
    reachable_bins(bin_list);
    foreach (bin_list[i])
      if (!settings.template_loaded[bin_list[i]]) begin
        write_template(bin_list[i], TEMPLATE_REALISTIC);
        loaded++;
      end
    $display("loaded %0d more template bins at cycle %0d", loaded, cycle);
  endtask

  task automatic run_bins();
    int edges[EDGES];
    int candidates[$];
    ready_mode = READY_RANDOM;
    ready_chance = 0.8;
    track_gap = 0.05;
    seed_gap = 0.1;
    cfg_write(CFG_R2, 32'(65 * 65));
    for (int b = 0; b < MASS_BINS; b++)
      candidates.push_back(b);
    candidates.shuffle();
    generator.mass_bins = candidates[0:3];
    foreach (generator.mass_bins[i])
      write_vertex(generator.mass_bins[i]);

    // every d0 edge in use, z0 edges out of reach, then the reverse
    for (int phase = 0; phase < 2; phase++) begin
      spread_edges(edges);
      for (int k = 0; k < EDGES; k++) begin
        cfg_write(CFG_D0_EDGE_BASE + 12'(k), 32'(phase == 0 ? edges[k] : EDGE_NEVER));
        cfg_write(CFG_Z0_EDGE_BASE + 12'(k), 32'(phase == 1 ? edges[k] : EDGE_NEVER));
      end
      load_reachable_bins();
      add_event(edge_event(edges, phase == 1, 1'b0));
      add_event(edge_event(edges, phase == 1, 1'b1));
      add_event(generator.make_event(256, 16, STYLE_JETS));
      wait_scores(5000);
    end
    check_registers();
  endtask

  // CLUSTER BUS
  task automatic run_cluster();
    cluster_mode = CLUSTER_SINGLES;
    repeat (300)
      @(posedge clk);
    core_reset(16);
    repeat (200)
      @(posedge clk);
    cluster_mode = CLUSTER_RANDOM;
    core_reset(40);
    repeat (200)
      @(posedge clk);
    control_reset(8);
    cluster_mode = CLUSTER_SINGLES;
    fork
      core_reset(16);
      control_reset(8);
    join
    repeat (300)
      @(posedge clk);
    cluster_mode = CLUSTER_IDLE;
    repeat (20)
      @(posedge clk);
    check_registers();
  endtask

  // CONFIGURATION DURING TRAFFIC
  task automatic run_config();
    int bin_list[$];
    int in_use;
    int spare_mass[$];
    int used_mass[$];
    int edge_values[$];
    bit writing;
    logic [31:0] data;
    ready_mode = READY_RANDOM;
    ready_chance = 0.9;
    configure(3, 1'b0, 65 * 65, TEMPLATE_REALISTIC, 6);
    used_mass = generator.mass_bins;
    for (int b = 0; b < MASS_BINS && spare_mass.size() < 6; b++) begin
      bit used;
      used = 1'b0;
      foreach (used_mass[i])
        if (used_mass[i] == b)
          used = 1'b1;
      if (!used)
        spare_mass.push_back(b);
    end
    foreach (spare_mass[i])
      write_vertex(spare_mass[i]);

    // Short events keep seeds latching often while every bin but the zero-significance one and
    // every vertex entry that the jets in flight do not name are rewritten.
    reachable_bins(bin_list);
    in_use = bin_number(quantize(0, settings.z0_edges), quantize(0, settings.d0_edges));
    writing = 1'b1;
    fork
      begin
        foreach (bin_list[i])
          if (bin_list[i] != in_use) begin
            write_template(bin_list[i], TEMPLATE_REALISTIC);
            write_vertex(spare_mass[i % spare_mass.size()]);
          end
        writing = 1'b0;
      end
      while (writing) begin
        if (plan.size() - score_event < 3)
          add_event(generator.make_event(timing_rng.range(8, 40), 16, STYLE_ONE_BIN));
        @(posedge clk);
      end
    join
    wait_scores(5000);
    check_registers();

    // stray and crossed half-words
    // A second low half replaces the first, and a high half commits whatever low half is held.
    cfg_write(12'(bin_list[0] * 2), 32'(timing_rng.next()));
    cfg_write(12'(bin_list[0] * 2), 32'(timing_rng.next()));
    cfg_write(12'(bin_list[0] * 2 + 1), 32'(timing_rng.next()));
    cfg_write(12'(bin_list[1] * 2), 32'(timing_rng.next()));
    cfg_write(12'(bin_list[2] * 2 + 1), 32'(timing_rng.next()));

    // ignored engine addresses and unmapped registers
    cfg_write(12'h84F, 32'h0);
    cfg_write(12'h85F, 32'h0);
    cfg_write(12'h861, 32'h0);
    cfg_write(12'h8FF, 32'h0);
    cfg_write(12'hFFF, 32'h0);
    ctl_write(REG_ID, 32'h0);
    ctl_write(REG_EVENTS, 32'hFFFF_FFFF);
    ctl_write(16'h0004, 32'hFFFF_FFFF);
    ctl_write(16'h2000, 32'hFFFF_FFFF);
    ctl_write(16'h8003, 32'hFFFF_FFFF);
    ctl_expect(16'h0004, 32'h0);
    ctl_expect(16'h0FFF, 32'h0);
    ctl_expect(16'h1860, 32'h0);
    ctl_expect(16'h2000, 32'h0);
    ctl_expect(16'hFFFF, 32'h0);
    ctl_write(REG_SCRATCH, 32'(timing_rng.next()));
    check_registers();

    // later jets see the new entries
    generator.mass_bins = {used_mass, spare_mass};
    for (int i = 0; i < 6; i++)
      add_event(generator.make_event(timing_rng.range(64, 256), 16, STYLE_JETS));
    wait_scores(5000);

    // edges moved to other positions and a smaller cone between events
    edge_values = {256, 700, 1800};
    write_edges(edge_values, 1'b0);
    reachable_bins(bin_list);
    foreach (bin_list[i])
      if (!settings.template_loaded[bin_list[i]])
        write_template(bin_list[i], TEMPLATE_REALISTIC);
    cfg_write(CFG_R2, 32'(40 * 40));
    for (int i = 0; i < 4; i++)
      add_event(generator.make_event(256, 16, STYLE_JETS));
    wait_scores(5000);
    ctl_read(REG_SCRATCH, data);
    check_registers();
  endtask

  // RESETS
  task automatic add_mixed_events(int count);
    for (int i = 0; i < count; i++)
      add_event(generator.make_event(timing_rng.range(1, 256), timing_rng.range(0, 16), STYLE_JETS));
  endtask

  task automatic wait_cycles(int low, int high);
    repeat (timing_rng.range(low, high))
      @(posedge clk);
  endtask

  task automatic ten_accesses(int rounds = 3);
    logic [31:0] value;
    for (int i = 0; i < rounds; i++) begin
      value = 32'(timing_rng.next());
      ctl_write(REG_SCRATCH, value);
      ctl_expect(REG_SCRATCH, value);
      case (i)
        0: ctl_expect(REG_ID, ID_VALUE);
        1: ctl_expect(REG_EVENTS, 32'(events_since_reset));
        default: ctl_expect(16'h0004, 32'h0);
      endcase
    end
    ctl_expect(REG_ERROR, expected_error);
  endtask

  // Asserts the core reset at its minimum length in each clk cycle of one access.
  task automatic reset_sweep(bit write);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    longint start;
    int span;
    real request_time;
    real write_ack_time;
    start = cycle;
    ctl_access(write, write ? REG_SCRATCH : REG_ID, 32'h0, data, done);
    span = int'(cycle - start) + 2;
    for (int offset = 0; offset <= span; offset++) begin
      value = 32'(timing_rng.next());
      fork
        ctl_access(write, write ? REG_SCRATCH : REG_ID, value, data, done);
        begin
          @(posedge ctl_req);
          request_time = $realtime;
          repeat (offset)
            @(posedge clk);
          core_reset(16);
        end
      join
      if (!done)
        fail($sformatf("access not completed with a core reset %0d cycles into it", offset));
      if (!write && data !== ID_VALUE)
        fail($sformatf("read of ID returned %h with a core reset %0d cycles into it", data, offset));
      if (write) begin
        write_ack_time = ack_time;
        ctl_read(REG_SCRATCH, data);
        if (write_ack_time - 4.0 * ctl_period_ns >= core_rise_time + 3.0 * period_ns) begin
          if (data !== value)
            fail($sformatf("write of %h lost: core reset from %0.1f to %0.1f ns after the request, acknowledge seen at %0.1f ns, SCRATCH %h",
                           value, core_fall_time - request_time, core_rise_time - request_time, write_ack_time - request_time, data));
        end else if (write_ack_time - 2.0 * ctl_period_ns < core_fall_time + 2.0 * period_ns) begin
          if (data !== 32'h0)
            fail($sformatf("SCRATCH %h survived a core reset after its write", data));
        end else if (data !== value && data !== 32'h0) begin
          fail($sformatf("SCRATCH %h after a core reset %0d cycles into its write of %h", data, offset, value));
        end
        expected_scratch = data;
      end
      ten_accesses();
    end
  endtask

  // Asserts the control reset, alone or with the core reset, in each ctl_clk cycle of one access.
  task automatic control_reset_sweep(bit write, bit with_core);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    bit done;
    real start_time;
    int span;
    address = write ? REG_SCRATCH : REG_ID;
    start_time = $realtime;
    ctl_access(write, address, 32'h0, data, done);
    span = int'(($realtime - start_time) / ctl_period_ns) + 2;
    for (int offset = 0; offset <= span; offset++) begin
      value = 32'(timing_rng.next());
      previous = expected_scratch;
      fork
        ctl_access(write, address, value, data, done);
        begin
          @(posedge ctl_req);
          repeat (offset)
            @(posedge ctl_clk);
          fork
            control_reset(8);
            if (with_core)
              core_reset(16);
          join
        end
      join
      if (!write && done && data !== ID_VALUE)
        fail($sformatf("read of ID returned %h with a control reset %0d cycles after it", data, offset));
      if (write) begin
        ctl_read(REG_SCRATCH, data);
        if (done && data !== (with_core ? 32'h0 : value))
          fail($sformatf("SCRATCH %h after a completed write of %h and a control reset", data, value));
        if (!done && data !== value && data !== (with_core ? 32'h0 : previous))
          fail($sformatf("SCRATCH %h after a control reset %0d cycles into a write of %h", data, offset, value));
        expected_scratch = data;
        scratch_known = 1'b1;
      end
      ten_accesses(1);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    track_gap = 0.05;
    seed_gap = 0.1;
    ready_mode = READY_RANDOM;
    ready_chance = 0.8;
    cluster_mode = CLUSTER_SINGLES;
    configure(2, 1'b0, 65 * 65, TEMPLATE_REALISTIC, 6);
    ctl_write(REG_SCRATCH, 32'h1234_5678);

    // core reset alone in mid-event, with a read waiting through it and one right after it
    add_mixed_events(6);
    wait (score_event >= 1);
    wait_cycles(0, 150);
    fork
      core_reset(16);
      begin
        ctl_expect(REG_ID, ID_VALUE);
        ctl_expect(REG_SCRATCH, 32'h0);
      end
    join
    wait_scores(5000);
    check_registers();

    // control reset alone in mid-write, then a write in the first cycle after it
    add_mixed_events(6);
    wait (score_event >= plan.size() - 5);
    value = 32'(timing_rng.next());
    fork
      ctl_access(1'b1, REG_SCRATCH, value, data, done);
      begin
        repeat (timing_rng.range(1, 4))
          @(posedge ctl_clk);
        control_reset(8);
        ctl_read(REG_SCRATCH, data);
        if (data !== value && data !== expected_scratch)
          fail($sformatf("SCRATCH %h after a control reset in its write of %h", data, value));
        ctl_write(REG_SCRATCH, value + 1);
      end
    join
    ctl_expect(REG_SCRATCH, value + 1);
    wait_scores(5000);
    check_registers();

    // both resets at their minimum lengths in mid-event
    add_mixed_events(5);
    wait (score_event >= plan.size() - 4);
    wait_cycles(0, 100);
    fork
      core_reset(16);
      control_reset(8);
    join
    ctl_expect(REG_SCRATCH, 32'h0);
    wait_scores(5000);
    check_registers();

    // a long core reset holds back a write and a read
    value = 32'(timing_rng.next());
    fork
      ctl_write(REG_SCRATCH, value);
      begin
        @(posedge ctl_req);
        repeat (2)
          @(posedge clk);
        core_reset(60);
      end
    join
    ctl_expect(REG_SCRATCH, value);
    fork
      ctl_expect(REG_ID, ID_VALUE);
      begin
        @(posedge ctl_req);
        core_reset(60);
      end
    join

    // core reset in each cycle of a read and of a write
    reset_sweep(1'b0);
    reset_sweep(1'b1);

    // control reset, alone and with the core reset, in each ctl_clk cycle of a read and of a write
    control_reset_sweep(1'b0, 1'b0);
    control_reset_sweep(1'b1, 1'b0);
    control_reset_sweep(1'b0, 1'b1);
    control_reset_sweep(1'b1, 1'b1);

    // the engine settings were loaded once and survive every reset above
    add_mixed_events(4);
    wait_scores(5000);
    check_registers();
  endtask

  // RUN END
  task automatic finish_run();
    ready_mode = READY_ALWAYS;
    repeat (100)
      @(posedge clk);
    if (score_event != plan.size())
      fail($sformatf("%0d events without all their scores", plan.size() - score_event));
    $display("%0d events, %0d jets, %0d matched tracks, %0d saturated scores, %0d cycles, %0d failures",
             plan.size(), jets_scored, matched_tracks, jets_saturated, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    timing_rng = new(run_seed * 7919 + 17);
    generator = new(run_seed);
    settings = new();

    // A ctl_clk slightly off 10 ns lets the two clocks drift through every phase.
    ctl_phase_ns = 0.5 + real'(timing_rng.range(0, 900)) / 100.0;
    ctl_period_ns = 10.0 + real'(timing_rng.range(-30, 30)) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns ctl_clk %0.3f ns phase %0.2f ns", test_name, run_seed, period_ns,
             ctl_period_ns, ctl_phase_ns);
    if (self_check() != 0)
      fail("reference model self-check");
    case (test_name)
      "cluster": watchdog_cycles = 20000;
      "config": watchdog_cycles = 150000;
      "resets": watchdog_cycles = 600000;
      default: watchdog_cycles = 80000;
    endcase
    start_clocks();
    fork
      begin
        repeat (watchdog_cycles)
          @(posedge clk);
        fail("watchdog");
        finish_run();
      end
    join_none

    first_reset(test_name == "resets");
    check_registers();
    case (test_name)
      "workload": run_workload();
      "banks": run_banks();
      "backpressure": run_backpressure();
      "short": run_short();
      "framing": run_framing();
      "resets": run_resets();
      "cluster": run_cluster();
      "config": run_config();
      "bins": run_bins();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
