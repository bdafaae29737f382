// Broadcast stages from the event-store read to the spine centre.
module bcast_pipe (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic rd_en,
  input logic rd_last,
  input logic rd_sel,
  input logic [1:0][255:0] store_rdata,
  input logic seed_in_valid,
  input logic [3:0][31:0] seed_in,
  output logic beat_valid,
  output logic beat_last,
  output logic [255:0] beat_data,
  output logic seed_valid,
  output logic [3:0][31:0] seed_data
);

  // EDGE 0, READ ISSUED
  logic issue_valid_q;
  logic issue_last_q;
  logic issue_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_last_q <= 1'b0;
    end else begin
      issue_valid_q <= rd_en;
      issue_last_q <= rd_en & rd_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_sel_q <= rd_sel;
  end

  // EDGE 1, BESIDE THE SRAMS
  logic read_valid_q;
  logic read_last_q;
  logic [255:0] read_data_q;
  logic read_clk;
  logic seed_read_valid_q;
  logic [3:0][31:0] seed_read_q;
  logic seed_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
      seed_read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      read_last_q <= issue_last_q;
      seed_read_valid_q <= seed_in_valid;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_valid_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= store_rdata[issue_sel_q];
  end

  clock_gate u_seed_read_gate (
    .clk(clk),
    .enable(seed_in_valid),
    .test_enable(scan_en),
    .gated_clk(seed_read_clk)
  );

  always_ff @(posedge seed_read_clk) begin
    seed_read_q <= seed_in;
  end

  // EDGE 2, SPINE CENTRE
  logic centre_valid_q;
  logic centre_last_q;
  logic [255:0] centre_data_q;
  logic centre_clk;
  logic seed_centre_valid_q;
  logic [3:0][31:0] seed_centre_q;
  logic seed_centre_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
      centre_last_q <= 1'b0;
      seed_centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= read_valid_q;
      centre_last_q <= read_last_q;
      seed_centre_valid_q <= seed_read_valid_q;
    end
  end

  clock_gate u_centre_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_data_q <= read_data_q;
  end

  clock_gate u_seed_centre_gate (
    .clk(clk),
    .enable(seed_read_valid_q),
    .test_enable(scan_en),
    .gated_clk(seed_centre_clk)
  );

  always_ff @(posedge seed_centre_clk) begin
    seed_centre_q <= seed_read_q;
  end

  assign beat_valid = centre_valid_q;
  assign beat_last = centre_last_q;
  assign beat_data = centre_data_q;
  assign seed_valid = seed_centre_valid_q;
  assign seed_data = seed_centre_q;

endmodule
