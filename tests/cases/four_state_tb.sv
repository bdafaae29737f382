`timescale 1ns/1ps

module four_state_tb;

  localparam int OUTPUTS = 6;
  localparam int RUN_CYCLES = 200;  // clk cycles judged after both resets end

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Data inputs stay unknown, so only the valids and resets can make the outputs known.
  logic trk_valid = 1'b0;
  logic [255:0] trk_data = 'x;
  logic trk_last = 1'bx;
  logic seed_valid = 1'b0;
  logic [31:0] seed_data = 'x;
  logic seed_last = 1'bx;
  logic score_ready = 1'b0;
  logic clu_in_valid = 1'b0;
  logic [511:0] clu_in_data = 'x;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'bx;
  logic [15:0] ctl_addr = 'x;
  logic [31:0] ctl_wdata = 'x;
  logic scan_en = 1'b0;
  logic [122:0] scan_in = '0;

  wire trk_ready;
  wire seed_ready;
  wire score_valid;
  wire [31:0] score_data;
  wire clu_out_valid;
  wire [511:0] clu_out_data;
  wire ctl_ack;
  wire [31:0] ctl_rdata;
  wire [122:0] scan_out;

  btag_top dut (.*);

  // CLOCKS
  // The control clock is offset so that its edges never meet those of clk.
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 ctl_clk = ~ctl_clk;
  end

  // RESETS
  int core_reset_cycles = 16;
  int ctl_reset_cycles = 8;
  bit core_done = 1'b0;
  bit ctl_done = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if (core_reset_cycles > 0) begin
      repeat (core_reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_done = 1'b1;
  end

  initial begin
    void'($value$plusargs("ctl_reset_cycles=%d", ctl_reset_cycles));
    if (ctl_reset_cycles > 0) begin
      repeat (ctl_reset_cycles) @(posedge ctl_clk);
      @(negedge ctl_clk);
    end
    ctl_rst_n = 1'b1;
    ctl_done = 1'b1;
  end

  // SAMPLE OUTPUTS
  // Every clk cycle is sampled from power-up, and the last cycle in which each output was
  // unknown is kept (-1 for none).
  string names [OUTPUTS] = '{"trk_ready", "seed_ready", "score_valid", "clu_out_valid", "ctl_ack", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  int last_unknown [OUTPUTS];
  int release_cycle = -1;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i] = -1;
    end

    for (int c = 0; release_cycle < 0 || c < release_cycle + RUN_CYCLES; c++) begin
      @(negedge clk);
      if (release_cycle < 0 && core_done && ctl_done) begin
        release_cycle = c;
      end
      unknown[0] = $isunknown(trk_ready);
      unknown[1] = $isunknown(seed_ready);
      unknown[2] = $isunknown(score_valid);
      unknown[3] = $isunknown(clu_out_valid);
      unknown[4] = $isunknown(ctl_ack);
      unknown[5] = $isunknown(scan_out);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          last_unknown[i] = c;
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s LAST_UNKNOWN %0d RELEASE %0d", names[i], last_unknown[i], release_cycle);
    end
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
