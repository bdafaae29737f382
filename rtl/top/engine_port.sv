// Spine registers facing one engine, placed beside that engine.
module engine_port (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic beat_valid,
  input logic beat_last,
  input logic [255:0] beat_data,
  input logic seed_in_valid,
  input logic [31:0] seed_in,
  input logic cfg_in_valid,
  input logic [11:0] cfg_in_addr,
  input logic [31:0] cfg_in_data,
  output logic engine_rst_n,
  output logic bc_valid,
  output logic bc_last,
  output logic [255:0] bc_data,
  input logic bc_ready,
  output logic seed_valid,
  output logic [31:0] seed_data,
  input logic score_valid,
  input logic [31:0] score_data,
  output logic cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic ready,
  output logic done,
  output logic [31:0] score
);

  // RESET COPY
  logic engine_rst_n_q;

  always_ff @(posedge clk) begin
    engine_rst_n_q <= rst_n;
  end

  assign engine_rst_n = engine_rst_n_q;

  // EDGE 3, TOWARD THE ENGINE
  logic bc_valid_q;
  logic bc_last_q;
  logic [255:0] bc_data_q;
  logic bc_clk;
  logic seed_valid_q;
  logic [31:0] seed_data_q;
  logic seed_clk;
  logic cfg_valid_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_last_q <= 1'b0;
      seed_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= beat_valid;
      bc_last_q <= beat_last;
      seed_valid_q <= seed_in_valid;
      cfg_valid_q <= cfg_in_valid;
    end
  end

  clock_gate u_bc_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data_q <= beat_data;
  end

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_in_valid),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data_q <= seed_in;
  end

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_in_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_in_addr;
    cfg_data_q <= cfg_in_data;
  end

  assign bc_valid = bc_valid_q;
  assign bc_last = bc_last_q;
  assign bc_data = bc_data_q;
  assign seed_valid = seed_valid_q;
  assign seed_data = seed_data_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

  // FROM THE ENGINE
  logic ready_q;
  logic done_q;
  logic [31:0] score_q;
  logic score_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      ready_q <= bc_ready;
      done_q <= score_valid;
    end
  end

  clock_gate u_score_gate (
    .clk(clk),
    .enable(score_valid),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_q <= score_data;
  end

  assign ready = ready_q;
  assign done = done_q;
  assign score = score_q;

endmodule
