// One template bank of 256 words.
module template_bank (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [63:0] write_data,
  output logic [63:0] read_data
);

  sram_256x64 u_sram (
    .clk(clk),
    .ce(enable),
    .we(write),
    .addr(address),
    .wdata(write_data),
    .rdata(read_data)
  );

endmodule
