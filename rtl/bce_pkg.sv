// Shared sizes and constants of the engine
package bce_pkg;

  localparam int LANES = 4;
  localparam int LANE_BATCH = 512;
  localparam int GAIN_BATCH = 16;
  localparam int PRODUCTS_PER_CLUSTER = 64;

  // Gain set of batch b applies from cluster 16(b + GAIN_DELAY_BATCHES)
  localparam int GAIN_DELAY_BATCHES = 5;

  // Cycles from in_valid to out_valid of the lane datapath
  localparam int LANE_DATAPATH_LATENCY = 56;

  localparam logic [31:0] ENGINE_ID = 32'h4243_4501;
  localparam logic [31:0] TAP_IDCODE = 32'h1BCE_0FFF;

  localparam int MACROS = 20;

  function automatic int lane_interval(input int multipliers);
    return (PRODUCTS_PER_CLUSTER + multipliers - 1) / multipliers;
  endfunction

endpackage
