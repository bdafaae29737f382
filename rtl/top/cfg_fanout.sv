// Centre stage of the configuration bus on its way to the four engines.
module cfg_fanout (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic [11:0] in_addr,
  input logic [31:0] in_data,
  output logic out_valid,
  output logic [11:0] out_addr,
  output logic [31:0] out_data
);

  logic valid_q;
  logic [11:0] addr_q;
  logic [31:0] data_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    addr_q <= in_addr;
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_addr = addr_q;
  assign out_data = data_q;

endmodule
