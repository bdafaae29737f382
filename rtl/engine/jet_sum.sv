// Jet score: lane sums plus the vertex term, in two stages.
module jet_sum #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic reset,
  input logic [LANES-1:0][1:0][engine_pkg::SUM_W-1:0] lane_accumulator,
  input logic [LANES-1:0][1:0] lane_done,
  input logic [1:0][engine_pkg::VERTEX_W-1:0] vertex_term,
  input logic [1:0] vertex_ready,
  input logic [1:0] context_empty,
  output logic release_valid,
  output logic release_ctx,
  output logic score_valid,
  output logic [31:0] score_data,
  output logic score_ctx
);

  import engine_pkg::*;

  localparam int OPERANDS = LANES + 1;
  localparam int FIRST_GROUP = OPERANDS / 2;

  // CONTEXT DONE
  logic ptr_q;
  logic all_done;

  always_comb begin
    all_done = vertex_ready[ptr_q];
    for (int l = 0; l < LANES; l++) begin
      all_done = all_done && lane_done[l][ptr_q];
    end
  end

  assign release_valid = all_done;
  assign release_ctx = ptr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ptr_q <= 1'b0;
    end else if (all_done) begin
      ptr_q <= ~ptr_q;
    end
  end

  // STAGE 1 PARTIAL SUMS
  // The whole sum stays within 26 bits, so every partial sum does too.
  logic [OPERANDS-1:0][SUM_W-1:0] operand;
  logic [SUM_W-1:0] first_sum;
  logic [SUM_W-1:0] second_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      operand[l] = lane_accumulator[l][ptr_q];
    end
    operand[LANES] = SUM_W'(signed'(vertex_term[ptr_q]));
  end

  always_comb begin
    first_sum = '0;
    second_sum = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      if (i < FIRST_GROUP) begin
        first_sum = first_sum + operand[i];
      end else begin
        second_sum = second_sum + operand[i];
      end
    end
  end

  logic stage_valid_q;
  logic stage_ctx_q;
  logic stage_empty_q;
  logic [SUM_W-1:0] first_sum_q;
  logic [SUM_W-1:0] second_sum_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= all_done;
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx_q <= ptr_q;
    stage_empty_q <= context_empty[ptr_q];
    first_sum_q <= first_sum;
    second_sum_q <= second_sum;
  end

  // STAGE 2 SCORE REGISTER
  logic signed [SUM_W-1:0] total;

  assign total = first_sum_q + second_sum_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    score_data <= {stage_empty_q, 31'(total)};
    score_ctx <= stage_ctx_q;
  end

endmodule
