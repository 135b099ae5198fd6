// Dazaifu-MAC four-lane testbench

`timescale 1ns/1ps

module four_lane_tb;

  localparam int LANES = 4;

  `include "bench_core.svh"

  // Place the tile with four lanes
  dazaifu_mac #(.LANES(4)) dut (.*);

  `include "bench_lite.svh"
  `include "bench_tests.svh"

endmodule
