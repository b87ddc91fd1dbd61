// Testbench utilities

`timescale 1ns/1ps

package tb_pkg;

  // State is kept in static members, so that the methods are compiled once
  class bench;

    static int        errors;
    static int        error_limit = 20;
    static bit [31:0] random_state = 32'h2545f491;

    // Report a failed check and stop after too many of them
    static function void error(string message);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    // Keep the generator here, so that every simulator draws the same sequence
    static function void seed_random(int seed);
      random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
      if (random_state == 0) random_state = 1;
    endfunction

    static function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    // Draw an integer in [low, high]
    static function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit [511:0] random_line();
      bit [511:0] value;
      for (int word = 0; word < 16; word++) value[32*word +: 32] = random32();
      return value;
    endfunction

    // Byte enables that start and stop at chunk edges as well as inside chunks
    static function bit [63:0] chunk_be();
      bit [63:0] be = '0;
      for (int chunk = 0; chunk < 4; chunk++)
        case (random_range(0, 5))
          0: be[16*chunk +: 16] = 16'hffff;
          1: be[16*chunk +: 16] = 16'h0000;
          2: be[16*chunk +: 16] = 16'h00ff;
          3: be[16*chunk +: 16] = 16'hff00;
          4: be[16*chunk +: 16] = 16'h8001;
          default: be[16*chunk +: 16] = 16'(random32());
        endcase
      return be;
    endfunction

    static function bit [63:0] partial_be();
      bit [63:0] be;
      do be = chunk_be(); while (be == '1 || be == '0);
      return be;
    endfunction

  endclass

  function automatic void error(string message);
    bench::error(message);
  endfunction

  function automatic void note(string message);
    bench::note(message);
  endfunction

  function automatic void seed_random(int seed);
    bench::seed_random(seed);
  endfunction

  function automatic bit [31:0] random32();
    return bench::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return bench::random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return bench::random_range(0, 99) < percent;
  endfunction

  function automatic bit [511:0] random_line();
    return bench::random_line();
  endfunction

  function automatic bit [63:0] partial_be();
    return bench::partial_be();
  endfunction

  function automatic int error_count();
    return bench::errors;
  endfunction

endpackage
