// Lane constants
package dce_lane_pkg;

  // CORDIC pipeline depth; fewer than 16 stages iterate each vector twice
  localparam int CORDIC_STAGES = 16;

  // Fixed latencies of the shared arithmetic units, in cycles
  localparam int CMUL_LATENCY = 4;
  localparam int CORDIC_LATENCY = (CORDIC_STAGES >= 16) ? 18 : 2 * CORDIC_STAGES + 2;

endpackage
