// Halfband lane timing

package halfband_pkg;

  // Count pre-add, product, one stage per two adder levels and requantize
  function automatic int halfband_lane_latency(input int unique_count);
    return 3 + ($clog2(unique_count) + 1) / 2;
  endfunction

endpackage
