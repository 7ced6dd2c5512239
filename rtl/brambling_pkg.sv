// ===========================================================================
// brambling_pkg.sv   Shared sizes and beat sideband type
// ===========================================================================

package brambling_pkg;

  // Sizes
  localparam int OPTS_PER_BEAT = 4;
  localparam int LANES         = 64;
  localparam int SLOTS         = 8;
  localparam int POS_BITS      = 9;

  // Beat sideband, one copy at every rank
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       cfg;
    logic [1:0] index;
    logic [6:0] limit;
    logic [4:0] profile;
  } beat_side_t;

endpackage
