// ----------------------------------------------------------------------------
// bfr_pkg.sv  Shared types and constants of the resolver
// ----------------------------------------------------------------------------
package bfr_pkg;

  // Tone tag, travels with each tone from the unpacker to the merger
  typedef struct packed {
    logic [2:0] user;
    logic [5:0] pos;
    logic       first;
    logic       seg_start;
    logic       last;
    logic [5:0] ru_start;
    logic [5:0] ru_end;
  } tone_tag_t;

  typedef logic signed [11:0] elem_t;

  // Element e = c*8 + r holds {im, re}, 24 bits each
  typedef logic [383:0] tone_mat_t;

  // Angle index in units of pi/512
  typedef logic [9:0] angle_t;
  typedef angle_t [25:0] tone_angles_t;

  // Cycles from a lane's load pulse to its out_valid pulse
  localparam int LANE_LATENCY = 36;

endpackage
