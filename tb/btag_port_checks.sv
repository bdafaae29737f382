module btag_port_checks (
  input logic clk,
  input logic rst_n,
  input logic judging,
  input logic trk_ready,
  input logic seed_ready,
  input logic score_valid,
  input logic score_ready,
  input logic [31:0] score_data,
  input logic clu_in_valid,
  input logic [511:0] clu_in_data,
  input logic clu_out_valid,
  input logic [511:0] clu_out_data,
  input logic ctl_clk,
  input logic ctl_rst_n,
  input logic ctl_judging,
  input logic ctl_req,
  input logic ctl_we,
  input logic ctl_ack,
  input logic [31:0] ctl_rdata
);

  // RESET HISTORY
  int core_low_samples = 0;    // consecutive clk edges with rst_n low, before this one
  int core_high_samples = 0;
  int ctl_low_samples = 0;
  logic ports_quiet;
  logic ctl_quiet;

  always @(posedge clk) begin
    core_low_samples <= rst_n ? 0 : (core_low_samples < 1000 ? core_low_samples + 1 : core_low_samples);
    core_high_samples <= !rst_n ? 0 : (core_high_samples < 1000 ? core_high_samples + 1 : core_high_samples);
  end

  always @(posedge ctl_clk) begin
    ctl_low_samples <= ctl_rst_n ? 0 : (ctl_low_samples < 1000 ? ctl_low_samples + 1 : ctl_low_samples);
  end

  // The core reset passes a two-flop synchronizer and a registered port stage, so the ports
  // must be closed from the fourth edge of the reset until the second edge after it.
  assign ports_quiet = (!rst_n && core_low_samples >= 3) || (rst_n && core_high_samples < 2);
  assign ctl_quiet = !ctl_rst_n && ctl_low_samples >= 3;

  // CLUSTER BUS HISTORY
  logic [3:0] clu_valid_history = '0;
  logic [511:0] clu_data_history [4];
  int clu_samples = 0;

  initial
    for (int i = 0; i < 4; i++)
      clu_data_history[i] = '0;

  always @(posedge clk) begin
    clu_valid_history <= {clu_valid_history[2:0], clu_in_valid};
    clu_data_history[0] <= clu_in_data;
    for (int i = 1; i < 4; i++)
      clu_data_history[i] <= clu_data_history[i-1];
    if (clu_samples < 8)
      clu_samples <= clu_samples + 1;
  end

  // SCORES
  property p_score_held;
    @(posedge clk) disable iff (!judging || !rst_n)
      score_valid && !score_ready |=> score_valid && $stable(score_data);
  endproperty: p_score_held

  a_score_held: assert property (p_score_held)
    else $error("score_valid dropped or score_data changed while score_ready was low");

  // PORTS IN RESET
  property p_ports_quiet;
    @(posedge clk) disable iff (!judging)
      ports_quiet |-> !trk_ready && !seed_ready && !score_valid;
  endproperty: p_ports_quiet

  a_ports_quiet: assert property (p_ports_quiet)
    else $error("transfer offered in core reset: trk_ready=%0b seed_ready=%0b score_valid=%0b",
                trk_ready, seed_ready, score_valid);

  // CLUSTER BUS
  property p_cluster_valid;
    @(posedge clk) disable iff (clu_samples < 6)
      clu_out_valid == clu_valid_history[3];
  endproperty: p_cluster_valid

  property p_cluster_data;
    @(posedge clk) disable iff (clu_samples < 6)
      clu_valid_history[3] |-> clu_out_data == clu_data_history[3];
  endproperty: p_cluster_data

  property p_cluster_held;
    @(posedge clk) disable iff (clu_samples < 6)
      !clu_valid_history[3] |-> $stable(clu_out_data);
  endproperty: p_cluster_held

  a_cluster_valid: assert property (p_cluster_valid)
    else $error("clu_out_valid=%0b, clu_in_valid four cycles earlier was %0b", clu_out_valid, clu_valid_history[3]);

  a_cluster_data: assert property (p_cluster_data)
    else $error("clu_out_data differs from clu_in_data four cycles earlier");

  a_cluster_held: assert property (p_cluster_held)
    else $error("clu_out_data changed in a cycle without a word");

  // CONTROL HANDSHAKE
  property p_ack_needs_request;
    @(posedge ctl_clk) disable iff (!ctl_rst_n || !ctl_judging)
      !ctl_req && !ctl_ack |=> !ctl_ack;
  endproperty: p_ack_needs_request

  property p_ack_held;
    @(posedge ctl_clk) disable iff (!ctl_rst_n || !ctl_judging)
      ctl_req && ctl_ack |=> ctl_ack;
  endproperty: p_ack_held

  property p_rdata_held;
    @(posedge ctl_clk) disable iff (!ctl_rst_n || !ctl_judging)
      ctl_req && ctl_ack && !ctl_we |=> !ctl_req || $stable(ctl_rdata);
  endproperty: p_rdata_held

  property p_ack_quiet;
    @(posedge ctl_clk) disable iff (!ctl_judging)
      ctl_quiet |-> !ctl_ack;
  endproperty: p_ack_quiet

  a_ack_needs_request: assert property (p_ack_needs_request)
    else $error("ctl_ack rose without ctl_req");

  a_ack_held: assert property (p_ack_held)
    else $error("ctl_ack fell while ctl_req was still high");

  a_rdata_held: assert property (p_rdata_held)
    else $error("ctl_rdata changed while ctl_ack and ctl_req were high");

  a_ack_quiet: assert property (p_ack_quiet)
    else $error("ctl_ack high in control reset");

  // COVERAGE
  logic score_stalled;
  logic score_taken;
  logic track_stalled;
  logic track_open;
  logic cluster_gap;
  logic ack_pending;
  logic request_dropped;
  logic ack_dropped;

  assign score_stalled = score_valid && !score_ready;
  assign score_taken = score_valid && score_ready;
  assign track_stalled = rst_n && !trk_ready;
  assign track_open = rst_n && trk_ready;
  assign cluster_gap = !clu_in_valid;
  assign ack_pending = ctl_req && ctl_ack;
  assign request_dropped = !ctl_req;
  assign ack_dropped = !ctl_ack;

  c_score_stall: cover property (@(posedge clk) score_stalled ##1 score_taken);
  c_track_stall: cover property (@(posedge clk) track_stalled ##1 track_open);
  c_cluster_gap: cover property (@(posedge clk) clu_in_valid ##1 cluster_gap ##1 clu_in_valid);
  c_ack_cycle: cover property (@(posedge ctl_clk) ack_pending ##1 request_dropped ##1 ack_dropped);

endmodule
