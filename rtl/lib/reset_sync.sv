// Two-flop reset synchronizer that delays both edges of the reset.
module reset_sync (
  input logic clk,
  input logic rst_n_in,
  output logic rst_n_out
);

  // Neither flop has an asynchronous reset, because the ASAP7 scan flops
  // have none. Assertion therefore takes two edges of this clock as well.
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_in};
  end

  assign rst_n_out = sync_q[1];

endmodule
