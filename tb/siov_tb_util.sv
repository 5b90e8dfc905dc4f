// Bench utilities

package siov_tb_util_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // stop the run on a mismatch
  function automatic void bench_fail(string what);
    $display("%t MISMATCH %s", $realtime, what);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // stop the run when the bench itself asks for something it cannot judge
  function automatic void bench_conflict(string what);
    $display("%t BENCH ERROR %s", $realtime, what);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // xorshift generator, seeded from the command line
  class siov_random;

    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next()[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function logic [511:0] beat();
      logic [511:0] value;
      for (int index = 0; index < 8; index++) value[64 * index +: 64] = next();
      return value;
    endfunction

  endclass

endpackage
