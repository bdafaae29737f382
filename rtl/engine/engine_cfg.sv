// Configuration decode, settings registers and memory write requests.
module engine_cfg (
  input logic clk,
  input logic scan_en,
  input logic cfg_valid,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_data,
  output logic template_write,
  output logic [1:0] template_bank,
  output logic [7:0] template_word,
  output logic [63:0] template_data,
  output logic vertex_write,
  output logic [5:0] vertex_address,
  output logic [27:0] vertex_data,
  output logic [14:0][19:0] d0_edges,
  output logic [14:0][19:0] z0_edges,
  output logic [14:0] r2
);

  import btag_pkg::*;

  // PORT REGISTERS
  // The configuration path has no reset, so a core reset never loses a write
  // that the spine has already acknowledged.
  logic cfg_valid_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge clk) begin
    cfg_valid_q <= cfg_valid;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // DECODE
  logic low_half;
  logic r2_write;
  logic [14:0] d0_write;
  logic [14:0] z0_write;

  assign low_half = cfg_valid_q && !cfg_addr_q[11] && !cfg_addr_q[0];
  assign template_write = cfg_valid_q && !cfg_addr_q[11] && cfg_addr_q[0];
  assign vertex_write = cfg_valid_q && (cfg_addr_q[11:6] == CFG_VERTEX_BASE[11:6]);
  assign r2_write = cfg_valid_q && (cfg_addr_q == CFG_R2);

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      d0_write[k] = cfg_valid_q && (cfg_addr_q == CFG_D0_EDGE_BASE + 12'(k));
      z0_write[k] = cfg_valid_q && (cfg_addr_q == CFG_Z0_EDGE_BASE + 12'(k));
    end
  end

  // TEMPLATE AND VERTEX WRITES
  // Bin {zbin, dbin} is address bits 10:1, so bit 6 is zbin[0] and bit 1 is dbin[0].
  logic [31:0] held_low_q;

  assign template_bank = {cfg_addr_q[6], cfg_addr_q[1]};
  assign template_word = {cfg_addr_q[10:7], cfg_addr_q[5:2]};
  assign template_data = {cfg_data_q, held_low_q};

  assign vertex_address = cfg_addr_q[5:0];
  assign vertex_data = cfg_data_q[27:0];

  // SETTINGS REGISTERS
  logic held_clk;
  logic r2_clk;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(low_half),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_low_q <= cfg_data_q;
  end

  clock_gate u_r2_gate (
    .clk(clk),
    .enable(r2_write),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2 <= cfg_data_q[R2_W-1:0];
  end

  for (genvar k = 0; k < EDGES; k++) begin : g_edge
    logic d0_clk;
    logic z0_clk;
    logic [EDGE_W-1:0] d0_edge_q;
    logic [EDGE_W-1:0] z0_edge_q;

    clock_gate u_d0_gate (
      .clk(clk),
      .enable(d0_write[k]),
      .test_enable(scan_en),
      .gated_clk(d0_clk)
    );

    always_ff @(posedge d0_clk) begin
      d0_edge_q <= cfg_data_q[EDGE_W-1:0];
    end

    assign d0_edges[k] = d0_edge_q;

    clock_gate u_z0_gate (
      .clk(clk),
      .enable(z0_write[k]),
      .test_enable(scan_en),
      .gated_clk(z0_clk)
    );

    always_ff @(posedge z0_clk) begin
      z0_edge_q <= cfg_data_q[EDGE_W-1:0];
    end

    assign z0_edges[k] = z0_edge_q;
  end

endmodule
