`timescale 1ns/1ps

module scan_tb;

  localparam real HALF = 20.0;
  localparam int EXTRA = 24;

  logic       scan_clock = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "scan_design.svh"

  localparam int CYCLES = LONGEST + EXTRA;

  bit   first [CHAINS][CYCLES];
  bit   second [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic captured [CHAINS][LONGEST];
  int   errors = 0;

  function automatic void complain(string message);
    errors++;
    if (errors <= 20) $display("SCAN MISMATCH %s", message);
  endfunction

  // inputs change 1 ns after the falling edge, because a chain may start on a falling-edge
  // flop, and scan_out is taken 1 ns before the rising edge
  task automatic shift(input bit pattern [CHAINS][CYCLES]);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(HALF - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #1.0 scan_clock = 1'b1;
      #HALF scan_clock = 1'b0;
    end
  endtask

  // the pattern shifted in at cycle t leaves a chain of length L at cycle t + L
  function automatic void check_pattern(string pass, input bit pattern [CHAINS][CYCLES]);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] !== pattern[chain][cycle - LENGTH[chain]])
          complain($sformatf("%s: chain %0d cycle %0d gave %b, expected bit %0d of the pattern (%b)", pass, chain,
                             cycle, seen[chain][cycle], cycle - LENGTH[chain], pattern[chain][cycle - LENGTH[chain]]));
  endfunction

  initial begin
    static int unknown = 0;
    static int compared = 0;
    void'($urandom(7));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        first[chain][cycle] = $urandom_range(1);
        second[chain][cycle] = $urandom_range(1);
      end

    // first load
    scan_en = 1'b1;
    shift(first);
    check_pattern("load", first);
    #1.0 sample_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (chain_state[chain][position] !== first[chain][CYCLES - 1 - position])
          complain($sformatf("load: chain %0d flop %0d holds %b, expected %b", chain, position,
                             chain_state[chain][position], first[chain][CYCLES - 1 - position]));

    // capture
    scan_en = 1'b0;
    #(HALF - 1.0) scan_clock = 1'b1;
    #HALF scan_clock = 1'b0;
    #1.0 sample_chains();
    captured = chain_state;
    scan_en = 1'b1;

    // unload the captured state while the second pattern goes in
    shift(second);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) begin
        logic expected;
        expected = captured[chain][LENGTH[chain] - 1 - cycle];
        if ($isunknown(expected)) begin
          unknown++;
          if (unknown <= 4) $display("chain %0d flop %0d captured %b", chain, LENGTH[chain] - 1 - cycle, expected);
        end else begin
          compared++;
          if (seen[chain][cycle] !== expected)
            complain($sformatf("unload: chain %0d flop %0d came out as %b, captured %b", chain,
                               LENGTH[chain] - 1 - cycle, seen[chain][cycle], expected));
        end
      end
    check_pattern("reload", second);

    for (int chain = 0; chain < CHAINS; chain++) $display("chain %0d: %0d flops", chain, LENGTH[chain]);
    $display("captured bits compared %0d, unknown after capture %0d", compared, unknown);
    if (errors > 0) begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
