// Spreads the matched tracks of a beat over the lane queues and drives bc_ready.
module lane_dispatch #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic beat_valid,
  input logic beat_last,
  input logic beat_ctx,
  input logic [btag_pkg::SLOTS-1:0] match,
  input engine_pkg::lane_entry_t [btag_pkg::SLOTS-1:0] match_entry,
  input logic [LANES-1:0] head_pop,
  output logic [LANES-1:0] head_valid,
  output engine_pkg::lane_entry_t [LANES-1:0] head_entry,
  output logic bc_ready,
  output logic backlog
);

  import btag_pkg::SLOTS;

  // With fewer lanes than slots a lane can take two tracks of one beat.
  localparam int WRITES = (SLOTS + LANES - 1) / LANES;
  localparam int DEPTH = (WRITES == 1) ? 16 : 32;
  localparam int COUNT_W = $clog2(WRITES + 1);
  localparam int FILL_W = $clog2(DEPTH) + 1;
  localparam int LANE_W = $clog2(LANES);

  // After the fill is seen, ten more beats can land: the bc_ready register,
  // the five beats of the spine round trip and the four engine stages ahead
  // of the queue write. A lane may also be stalled throughout.
  localparam int READY_LIMIT = DEPTH - 10 * WRITES;

  // BEAT FIELDS ALIGNED WITH THE MATCH
  logic [1:0] beat_valid_q;
  logic [1:0] beat_last_q;
  logic [1:0] beat_ctx_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {beat_valid_q[0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= {beat_last_q[0], beat_last};
    beat_ctx_q <= {beat_ctx_q[0], beat_ctx};
  end

  // LANE OF EACH MATCHED SLOT
  logic [LANE_W-1:0] next_lane_q;
  logic [SLOTS-1:0][LANE_W-1:0] slot_lane;
  logic [SLOTS-1:0][1:0] slot_position;
  logic [2:0] matched;

  always_comb begin
    matched = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_lane[s] = LANE_W'((4'(next_lane_q) + 4'(matched)) % 4'(LANES));
      if (match[s]) begin
        matched = matched + 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_position[s] = '0;
      for (int t = 0; t < s; t++) begin
        if (match[t] && slot_lane[t] == slot_lane[s]) begin
          slot_position[s] = slot_position[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_lane_q <= '0;
    end else if (beat_valid_q[1]) begin
      next_lane_q <= LANE_W'((4'(next_lane_q) + 4'(matched)) % 4'(LANES));
    end
  end

  // QUEUE WRITES
  // The last beat of a round closes the round in every lane, on the lane's
  // last track of that beat or on a bare marker.
  logic [LANES-1:0][COUNT_W-1:0] write_count;
  engine_pkg::lane_entry_t [LANES-1:0][WRITES-1:0] write_entry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_count[l] = '0;
      for (int p = 0; p < WRITES; p++) begin
        write_entry[l][p] = '0;
        write_entry[l][p].last = 1'b1;
        write_entry[l][p].ctx = beat_ctx_q[1];
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (match[s] && slot_lane[s] == LANE_W'(l)) begin
          write_count[l] = write_count[l] + COUNT_W'(1);
        end
      end
      for (int p = 0; p < WRITES; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (match[s] && slot_lane[s] == LANE_W'(l) && slot_position[s] == 2'(p)) begin
            write_entry[l][p] = match_entry[s];
            write_entry[l][p].ctx = beat_ctx_q[1];
            write_entry[l][p].last = beat_last_q[1] && (write_count[l] == COUNT_W'(p + 1));
          end
        end
      end
      if (!beat_valid_q[1]) begin
        write_count[l] = '0;
      end else if (beat_last_q[1] && write_count[l] == '0) begin
        write_count[l] = COUNT_W'(1);
      end
    end
  end

  // QUEUES
  logic [LANES-1:0][FILL_W-1:0] fill;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    lane_queue #(
      .DEPTH(DEPTH),
      .WRITES(WRITES)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write_count(write_count[l]),
      .write_entry(write_entry[l]),
      .pop(head_pop[l]),
      .head_valid(head_valid[l]),
      .head_entry(head_entry[l]),
      .fill(fill[l])
    );
  end

  // READY AND BACKLOG
  logic room;

  always_comb begin
    room = 1'b1;
    backlog = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (fill[l] > FILL_W'(READY_LIMIT)) begin
        room = 1'b0;
      end
      if (fill[l] > FILL_W'(1)) begin
        backlog = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_ready <= 1'b0;
    end else begin
      bc_ready <= room;
    end
  end

endmodule
