// Recife-SME shared types
package recife_pkg;

  // spectrum settings carried with each gate
  typedef struct packed {
    logic        notch_on;
    logic [2:0]  notch_half;
    logic [31:0] noise;
  } spectrum_cfg_t;

  // per-dwell tag kept beside each corner-turn bank
  typedef struct packed {
    logic [1:0]    window;
    spectrum_cfg_t spectrum;
  } dwell_tag_t;

  // whitener coefficients, L00 in the low bits, then L10 L11 L20 L21 L22 L30 L31 L32 L33
  localparam int COEF_COUNT = 10;
  localparam int COEF_WIDTH = 12;
  typedef logic [COEF_COUNT*COEF_WIDTH-1:0] coef_set_t;

  localparam coef_set_t COEF_IDENTITY = {
    12'h400, 12'h000, 12'h000, 12'h000,
    12'h400, 12'h000, 12'h000,
    12'h400, 12'h000,
    12'h400
  };

  // marker word sent in place of a dropped dwell
  localparam logic [63:0] DROP_MARKER = 64'h0000_0000_0000_ffff;

endpackage
