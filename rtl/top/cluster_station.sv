// One 513-bit pipeline station of the cluster bus.
module cluster_station (
  input logic clk,
  input logic scan_en,
  input logic in_valid,
  input logic [btag_pkg::CLU_W-1:0] in_data,
  output logic out_valid,
  output logic [btag_pkg::CLU_W-1:0] out_data
);

  // The bus runs through a core reset, so the station has no reset. Only
  // the data is gated, because a gated valid would repeat the last word.
  logic valid_q;
  logic [btag_pkg::CLU_W-1:0] data_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
