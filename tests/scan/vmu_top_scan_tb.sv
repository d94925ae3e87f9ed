`timescale 1ns/1ps
// Scan shift through every chain of the vmu_top netlist, against the chain table traced from it
module vmu_top_scan_tb;
  `include "scan_chains.svh"

  localparam int LANES = 16;
  localparam int CHECKED = 256;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + CHECKED;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic                core_clk = 1'b0;
  logic                fab_clk = 1'b0;
  logic                op_ready;
  logic                res_valid;
  logic [32*LANES-1:0] res_data;
  logic                ahb_hreadyout;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hresp;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Shift mode with both resets released and every functional input at rest
  vmu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .op_valid      (1'b0),
    .op_ready      (op_ready),
    .op_cmd        (24'd0),
    .op_data       ({64*LANES{1'b0}}),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One LFSR per chain, each from its own seed, so that a chain fed from the wrong port fails
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Lag and polarity at which a chain's output repeats its input for the last CHECKED cycles
  function automatic int observed_lag(int chain, logic inverted);
    for (int lag = 0; lag + CHECKED <= CYCLES; lag++) begin
      int errors = 0;
      for (int cycle = CYCLES - CHECKED; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ inverted)) begin
          errors++;
        end
      end
      if (errors == 0) begin
        return lag;
      end
    end
    return -1;
  endfunction

  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end

    // Each cycle: sample scan_out, present the next bit, then one clock of 10 ns on both domains.
    // scan_out settles at the falling edge behind its lockup latch, so it is read just before the
    // rising edge, and a chain of N flip-flops returns at cycle k the bit sent at cycle k - N.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      #3;
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      fab_clk = 1'b0;
      #2;
    end

    // Chain by chain against the traced length and polarity, from the end of its fill
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic logic inverted = CHAIN_INVERTS[chain];
      automatic int errors = 0;
      automatic int unknown = 0;
      automatic int first_error = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %2d  length %4d  %s  %4d bits checked  pass", chain, length,
                 inverted ? "inverting    " : "non-inverting", CYCLES - length);
      end else begin
        automatic int lag_true = observed_lag(chain, 1'b0);
        automatic int lag_inverted = observed_lag(chain, 1'b1);
        failed_chains++;
        $display("chain %2d  length %4d  %s  %4d bits checked  FAIL: %0d wrong, %0d unknown, first at cycle %0d",
                 chain, length, inverted ? "inverting    " : "non-inverting", CYCLES - length,
                 errors, unknown, first_error);
        if (lag_true >= 0 || lag_inverted >= 0) begin
          $display("          output repeats the input after %0d cycles, %s",
                   lag_true >= 0 ? lag_true : lag_inverted, lag_true >= 0 ? "non-inverting" : "inverting");
        end else begin
          $display("          output repeats the input at no lag up to %0d cycles", CYCLES - CHECKED);
        end
      end
    end

    $display("%0d chains, %0d shift cycles", CHAINS, CYCLES);
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
