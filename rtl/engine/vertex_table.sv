// Vertex-mass table and the vertex term of each jet context.
module vertex_table (
  input logic clk,
  input logic reset,
  input logic write_valid,
  input logic [5:0] write_address,
  input logic [27:0] write_data,
  input logic latch_valid,
  input logic latch_ctx,
  input logic [5:0] latch_bin,
  input logic [1:0][5:0] context_bin,
  input logic release_valid,
  input logic release_ctx,
  output logic [1:0][engine_pkg::VERTEX_W-1:0] vertex_term,
  output logic [1:0] vertex_ready
);

  import engine_pkg::VERTEX_W;

  // PORT SCHEDULE
  // A write takes the port first. A read it displaces waits as pending and
  // is issued later from the bin kept in the context.
  logic [1:0] pending_q;
  logic read;
  logic read_ctx;
  logic [5:0] read_bin;

  always_comb begin
    read = 1'b0;
    read_ctx = latch_ctx;
    read_bin = latch_bin;
    if (!write_valid) begin
      if (pending_q[0]) begin
        read = 1'b1;
        read_ctx = 1'b0;
        read_bin = context_bin[0];
      end else if (pending_q[1]) begin
        read = 1'b1;
        read_ctx = 1'b1;
        read_bin = context_bin[1];
      end else if (latch_valid) begin
        read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        pending_q[c] <= 1'b0;
      end else if (read && read_ctx == c[0]) begin
        pending_q[c] <= 1'b0;
      end else if (latch_valid && latch_ctx == c[0]) begin
        pending_q[c] <= 1'b1;
      end
    end
  end

  // TABLE
  logic [27:0] read_data;

  sram_64x28 u_sram (
    .clk(clk),
    .ce(write_valid || read),
    .we(write_valid),
    .addr(write_valid ? write_address : read_bin),
    .wdata(write_data),
    .rdata(read_data)
  );

  // VERTEX TERMS
  logic read_valid_q;
  logic read_ctx_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_ctx_q <= read_ctx;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        vertex_ready[c] <= 1'b0;
      end else if (read_valid_q && read_ctx_q == c[0]) begin
        vertex_ready[c] <= 1'b1;
      end else if (release_valid && release_ctx == c[0]) begin
        vertex_ready[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (read_valid_q && read_ctx_q == c[0]) begin
        vertex_term[c] <= VERTEX_W'(signed'(read_data[27:14])) - VERTEX_W'(signed'(read_data[13:0]));
      end
    end
  end

endmodule
