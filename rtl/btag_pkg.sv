// Shared sizes and field positions of Ciezar-BTAG.
package btag_pkg;

  // WORD SIZES
  localparam int TRACK_W = 64;
  localparam int SLOTS = 4;
  localparam int BEAT_W = TRACK_W * SLOTS;
  localparam int SEED_W = 32;
  localparam int SCORE_W = 32;
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;
  localparam int CLU_W = 512;

  // EVENT LIMITS
  localparam int MAX_BEATS = 64;
  localparam int MAX_JETS = 16;
  localparam int ENGINES = 4;

  // TRACK WORD FIELDS
  localparam int TRK_VALID = 63;
  localparam int TRK_QUALITY = 62;
  localparam int TRK_ETA_HI = 61;
  localparam int TRK_ETA_LO = 52;
  localparam int TRK_PHI_HI = 51;
  localparam int TRK_PHI_LO = 42;
  localparam int TRK_D0_HI = 41;
  localparam int TRK_D0_LO = 29;
  localparam int TRK_Z0_HI = 28;
  localparam int TRK_Z0_LO = 16;
  localparam int TRK_ISD0_HI = 15;
  localparam int TRK_ISD0_LO = 8;
  localparam int TRK_ISZ0_HI = 7;
  localparam int TRK_ISZ0_LO = 0;

  // SEED WORD FIELDS
  localparam int SEED_EMPTY = 31;
  localparam int SEED_MASS_HI = 25;
  localparam int SEED_MASS_LO = 20;
  localparam int SEED_ETA_HI = 19;
  localparam int SEED_ETA_LO = 10;
  localparam int SEED_PHI_HI = 9;
  localparam int SEED_PHI_LO = 0;

  // SCORE WORD FIELDS
  localparam int SCORE_LAST = 31;
  localparam int SCORE_EMPTY = 30;
  localparam int SCORE_JET_HI = 29;
  localparam int SCORE_JET_LO = 26;
  localparam int SCORE_EVENT_HI = 25;
  localparam int SCORE_EVENT_LO = 24;
  localparam int LLR_W = 24;
  localparam int ENGINE_SUM_W = 31;

  // ENGINE CONFIGURATION MAP
  localparam logic [11:0] CFG_VERTEX_BASE = 12'h800;
  localparam logic [11:0] CFG_D0_EDGE_BASE = 12'h840;
  localparam logic [11:0] CFG_Z0_EDGE_BASE = 12'h850;
  localparam logic [11:0] CFG_R2 = 12'h860;
  localparam int EDGES = 15;
  localparam int EDGE_W = 20;
  localparam int R2_W = 15;

  // CONTROL PORT REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ERROR = 16'h0001;
  localparam logic [15:0] REG_EVENTS = 16'h0002;
  localparam logic [15:0] REG_SCRATCH = 16'h0003;
  localparam logic [3:0] ENGINE_WINDOW = 4'h1;
  localparam logic [31:0] ID_VALUE = 32'h4254_4147;

  // SCAN CHAINS
  localparam int ENGINE_SCAN_CHAINS = 24;
  localparam int SPINE_SCAN_CHAINS = 26;
  localparam int CTL_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = ENGINES * ENGINE_SCAN_CHAINS + SPINE_SCAN_CHAINS + CTL_SCAN_CHAINS;

endpackage
