`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 24;
  parameter int CTL_FIRST = CHAINS;  // chains from this index shift on ctl_clk
  parameter int WINDOW = 308;        // pattern bits, and the longest chain that can be measured
  localparam int CYCLES = 2 * WINDOW;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  integer seed = 7;

`ifdef TOP_LEVEL
  btag_top dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cone_engine dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT ONE CLOCK DOMAIN
  // Only the clock of the chains under test runs, so a flop of the other clock stalls its chain.
  task automatic shift(input bit control);
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if ((k >= CTL_FIRST) == control) begin
          scan_in[k] = sent[k][t];
        end
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if ((k >= CTL_FIRST) == control) begin
          seen[k][t] = scan_out[k];
        end
      end
      #1;
      if (control) begin
        ctl_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      ctl_clk = 1'b0;
    end
  endtask

  // MATCH DELAY AND POLARITY
  // Chain k has length d when every bit seen from cycle d on is the bit sent d cycles earlier,
  // inverted once for each QN on the way. Any X or Z in that window rules d out.
  task automatic measure(input int k);
    logic [CYCLES-1:0] mask;
    logic [CYCLES-1:0] difference;
    for (int d = 0; d <= WINDOW; d++) begin
      mask = {CYCLES{1'b1}} >> d;
      difference = ((seen[k] >> d) ^ sent[k]) & mask;
      if (difference === '0) begin
        $display("CHAIN %0d LENGTH %0d INVERTED 0", k, d);
        return;
      end
      if (difference === mask) begin
        $display("CHAIN %0d LENGTH %0d INVERTED 1", k, d);
        return;
      end
    end
    $display("CHAIN %0d BROKEN", k);
  endtask

  // PATTERNS
  // Every chain gets its own random pattern with one bit in eight set. A sparse pattern moves
  // few flops per cycle, which keeps the top simulation short, and still fixes the delay.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = '0;
      for (int t = 0; t < WINDOW; t++) begin
        sent[k][t] = ($random(seed) & 7) == 0;
      end
    end

    shift(1'b0);
    if (CTL_FIRST < CHAINS) begin
      shift(1'b1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      measure(k);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
