// Types and widths of the cone engine units.
package engine_pkg;

  // WIDTHS
  localparam int MAGNITUDE_W = 20;
  localparam int TERM_W = 17;
  localparam int VERTEX_W = 15;
  localparam int SUM_W = 26;
  localparam int BANKS = 4;

  // LANE QUEUE ENTRY
  typedef struct packed {
    logic track;              // 0 for a bare end-of-round marker
    logic last;               // last entry of its round in this lane
    logic ctx;                // jet context
    logic quality;
    logic d0_negative;        // sign of the signed significance
    logic [12:0] d0_magnitude;
    logic z0_negative;
    logic [12:0] z0_magnitude;
    logic [7:0] isd0;
    logic [7:0] isz0;
  } lane_entry_t;

endpackage
