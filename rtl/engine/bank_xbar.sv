// Lane-to-bank crossbar with round-robin grants and merged reads.
module bank_xbar #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic reset,
  input logic [LANES-1:0] request,
  input logic [LANES-1:0][1:0] request_bank,
  input logic [LANES-1:0][7:0] request_word,
  output logic [LANES-1:0] grant,
  input logic write_valid,
  input logic [1:0] write_bank,
  input logic [7:0] write_word,
  output logic [engine_pkg::BANKS-1:0] bank_enable,
  output logic [engine_pkg::BANKS-1:0] bank_write,
  output logic [engine_pkg::BANKS-1:0][7:0] bank_address,
  input logic [engine_pkg::BANKS-1:0][63:0] bank_data,
  output logic [LANES-1:0] return_valid,
  output logic [LANES-1:0][63:0] return_data,
  output logic conflict
);

  import engine_pkg::BANKS;

  localparam int LANE_W = $clog2(LANES);

  // SAME-WORD PAIRS
  logic [LANES-1:0][LANES-1:0] same_word;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        same_word[l][k] = (request_bank[l] == request_bank[k]) && (request_word[l] == request_word[k]);
      end
    end
  end

  // PER-BANK ARBITRATION
  logic [BANKS-1:0][LANE_W-1:0] priority_q;
  logic [BANKS-1:0][LANES-1:0] winner;
  logic [BANKS-1:0][LANES-1:0] served;
  logic [BANKS-1:0] found;
  logic [BANKS-1:0] blocked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = '0;
      found[b] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        for (int l = 0; l < LANES; l++) begin
          if (!found[b] && request[l] && request_bank[l] == 2'(b) && (int'(priority_q[b]) + i) % LANES == l) begin
            winner[b][l] = 1'b1;
            found[b] = 1'b1;
          end
        end
      end

      // A configuration write takes the bank and every lane read waits
      blocked[b] = write_valid && write_bank == 2'(b);
      served[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < LANES; k++) begin
          if (winner[b][k] && request[l] && same_word[l][k] && !blocked[b]) begin
            served[b][l] = 1'b1;
          end
        end
      end

      bank_enable[b] = found[b] || blocked[b];
      bank_write[b] = blocked[b];
      bank_address[b] = write_word;
      if (!blocked[b]) begin
        for (int l = 0; l < LANES; l++) begin
          if (winner[b][l]) begin
            bank_address[b] = request_word[l];
          end
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | served[b];
    end
  end

  assign conflict = (request & ~grant) != '0;

  // Priority passes to the lane after the winner.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        priority_q[b] <= '0;
      end else if (found[b] && !blocked[b]) begin
        for (int l = 0; l < LANES; l++) begin
          if (winner[b][l]) begin
            priority_q[b] <= LANE_W'((l + 1) % LANES);
          end
        end
      end
    end
  end

  // READ DATA RETURN
  logic [LANES-1:0][1:0] return_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_q <= request_bank;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      return_data[l] = bank_data[return_bank_q[l]];
    end
  end

endmodule
