`ifndef DCE_LANES
`define DCE_LANES 4
`endif

package dce_pkg;

  localparam int LANES_BUILT = `DCE_LANES;

  // Lines between the moments of a line and its output
  localparam int LAG = 25;

  function automatic int word_period(input int lanes);
    int cycles;
    cycles = (32 + lanes - 1) / lanes;
    return (cycles > 8) ? cycles : 8;
  endfunction

  function automatic int word_groups(input int lanes);
    return (32 + lanes - 1) / lanes;
  endfunction

  // One line as seen by a stage in the current period
  typedef struct packed {
    logic        valid;
    logic [4:0]  base5;
    logic [11:0] line;
    logic        frame_first;
    logic        frame_last;
    logic        band_first;
    logic        band_last;
    logic        bank;
    logic [11:0] lo_t;
    logic [11:0] hi_t;
    logic [11:0] lo_a;
    logic [11:0] hi_a;
    logic [11:0] lo_b;
    logic [11:0] hi_b;
    logic [7:0]  bright;
    logic [7:0]  dark;
  } line_info_t;

endpackage
