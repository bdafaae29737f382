// Cone test of one track slot against the jet seed.
module cone_match (
  input logic clk,
  input logic reset,
  input logic beat_valid,
  input logic [63:0] track,
  input logic [9:0] seed_eta,
  input logic [9:0] seed_phi,
  input logic seed_empty,
  input logic [14:0] r2,
  output logic match,
  output engine_pkg::lane_entry_t entry
);

  import btag_pkg::*;

  // STAGE 1 DIFFERENCES AND REACH
  logic [10:0] delta_eta;
  logic [9:0] delta_phi;
  logic eta_in_reach;
  logic phi_in_reach;
  logic [6:0] eta_magnitude;
  logic [6:0] phi_magnitude;
  logic [12:0] d0;
  logic [12:0] z0;

  assign delta_eta = {track[TRK_ETA_HI], track[TRK_ETA_HI:TRK_ETA_LO]} - {seed_eta[9], seed_eta};
  assign delta_phi = track[TRK_PHI_HI:TRK_PHI_LO] - seed_phi;

  // Within reach is -127 to 127, so -128 is out as well.
  assign eta_in_reach = (delta_eta[10:7] == 4'b0000) || (delta_eta[10:7] == 4'b1111 && delta_eta[6:0] != 7'd0);
  assign phi_in_reach = (delta_phi[9:7] == 3'b000) || (delta_phi[9:7] == 3'b111 && delta_phi[6:0] != 7'd0);
  assign eta_magnitude = delta_eta[10] ? 7'(-delta_eta[6:0]) : delta_eta[6:0];
  assign phi_magnitude = delta_phi[9] ? 7'(-delta_phi[6:0]) : delta_phi[6:0];

  assign d0 = track[TRK_D0_HI:TRK_D0_LO];
  assign z0 = track[TRK_Z0_HI:TRK_Z0_LO];

  logic near_q;
  logic [6:0] eta_magnitude_q;
  logic [6:0] phi_magnitude_q;
  logic neg_eta_q;
  logic neg_phi_q;
  logic quality_q;
  logic d0_sign_q;
  logic d0_live_q;                     // d0 and isd0 both nonzero
  logic [12:0] d0_magnitude_q;
  logic z0_sign_q;
  logic z0_live_q;
  logic [12:0] z0_magnitude_q;
  logic [7:0] isd0_q;
  logic [7:0] isz0_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      near_q <= 1'b0;
    end else begin
      near_q <= beat_valid && track[TRK_VALID] && !seed_empty && eta_in_reach && phi_in_reach;
    end
  end

  always_ff @(posedge clk) begin
    eta_magnitude_q <= eta_magnitude;
    phi_magnitude_q <= phi_magnitude;
    neg_eta_q <= !delta_eta[10] && (delta_eta != 11'd0);
    neg_phi_q <= !delta_phi[9] && (delta_phi != 10'd0);
    quality_q <= track[TRK_QUALITY];
    d0_sign_q <= d0[12];
    d0_live_q <= (d0 != 13'd0) && (track[TRK_ISD0_HI:TRK_ISD0_LO] != 8'd0);
    d0_magnitude_q <= d0[12] ? -d0 : d0;
    z0_sign_q <= z0[12];
    z0_live_q <= (z0 != 13'd0) && (track[TRK_ISZ0_HI:TRK_ISZ0_LO] != 8'd0);
    z0_magnitude_q <= z0[12] ? -z0 : z0;
    isd0_q <= track[TRK_ISD0_HI:TRK_ISD0_LO];
    isz0_q <= track[TRK_ISZ0_HI:TRK_ISZ0_LO];
  end

  // STAGE 2 DISTANCE AND SIGNS
  logic [14:0] distance;

  assign distance = 15'(eta_magnitude_q) * 15'(eta_magnitude_q) + 15'(phi_magnitude_q) * 15'(phi_magnitude_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      match <= 1'b0;
    end else begin
      match <= near_q && (distance <= r2);
    end
  end

  // A product of zero counts as positive, so its sign is dropped.
  logic quality_2q;
  logic d0_negative_q;
  logic [12:0] d0_magnitude_2q;
  logic z0_negative_q;
  logic [12:0] z0_magnitude_2q;
  logic [7:0] isd0_2q;
  logic [7:0] isz0_2q;

  always_ff @(posedge clk) begin
    quality_2q <= quality_q;
    d0_negative_q <= (d0_sign_q ^ neg_phi_q) && d0_live_q;
    d0_magnitude_2q <= d0_magnitude_q;
    z0_negative_q <= (z0_sign_q ^ neg_eta_q) && z0_live_q;
    z0_magnitude_2q <= z0_magnitude_q;
    isd0_2q <= isd0_q;
    isz0_2q <= isz0_q;
  end

  // Dispatch fills in the round fields
  assign entry.track = 1'b1;
  assign entry.last = 1'b0;
  assign entry.ctx = 1'b0;
  assign entry.quality = quality_2q;
  assign entry.d0_negative = d0_negative_q;
  assign entry.d0_magnitude = d0_magnitude_2q;
  assign entry.z0_negative = z0_negative_q;
  assign entry.z0_magnitude = z0_magnitude_2q;
  assign entry.isd0 = isd0_2q;
  assign entry.isz0 = isz0_2q;

endmodule
