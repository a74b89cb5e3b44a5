// Build settings of the lane partition, shared with the testbenches
package ttp_lane_pkg;

  // Correlator lags per lane, an even value from 4 to 8
  localparam int LAGS = 4;

endpackage
