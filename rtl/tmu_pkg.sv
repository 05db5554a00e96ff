// ============================================================================
// tmu_pkg.sv
// Shared constants of the texture unit
// ============================================================================

package tmu_pkg;

  // Filter width, texels per cycle (4 or 2)
  localparam int FILTER_TEXELS = 2;

  // Issue spacing after a pixel, in cycles
  localparam int BILINEAR_SPACING  = 4 / FILTER_TEXELS;
  localparam int TRILINEAR_SPACING = 8 / FILTER_TEXELS;

  // Lanes and credits
  localparam int LANES        = 4;
  localparam int RETURN_DEPTH = 26;

  // Scan chains
  localparam int PIPE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 20;

  // Span beat types
  localparam logic [1:0] BEAT_PLANE = 2'd0;
  localparam logic [1:0] BEAT_SPAN  = 2'd1;
  localparam logic [1:0] BEAT_LOAD  = 2'd2;

  // Texel formats
  localparam logic [1:0] FORMAT_RGB565   = 2'd0;
  localparam logic [1:0] FORMAT_ARGB4444 = 2'd1;

endpackage
