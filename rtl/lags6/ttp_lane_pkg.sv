// Build settings of the lane partition in the six-lag derivative, shared with the testbenches
package ttp_lane_pkg;

  // Correlator lags per lane, an even value from 4 to 8
  localparam int LAGS = 6;

endpackage
