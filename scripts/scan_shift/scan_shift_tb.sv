// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = 3 * MAX_LENGTH + 64;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] > longest) begin
        longest = LENGTH[i];
      end
    end
    return longest;
  endfunction

  // Shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  // Pattern bits, a different LFSR a chain
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [15:0] state [CHAINS];
    int          compared [CHAINS];
    int          errors;
    int          unknown;
    int          chain_errors;
    logic        expected;

    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 16'hACE1 ^ 16'(i * 16'h1357);
      compared[i] = 0;
    end
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_shift: %0d chains, longest %0d, shifting %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Drive on the falling edge, sample what the last rising edge shifted out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = lfsr_step(state[i]);
        sent[cycle][i] = state[i][0];
      end
      scan_in = sent[cycle];
      if (cycle % MAX_LENGTH == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Compare each chain once it is full
    errors = 0;
    unknown = 0;
    for (int i = 0; i < CHAINS; i++) begin
      chain_errors = 0;
      for (int cycle = LENGTH[i]; cycle < CYCLES; cycle++) begin
        expected = sent[cycle - LENGTH[i]][i] ^ INVERT[i];
        compared[i]++;
        if ($isunknown(seen[cycle][i])) begin
          unknown++;
          chain_errors++;
        end else if (seen[cycle][i] !== expected) begin
          chain_errors++;
        end
      end
      if (chain_errors > 0) begin
        $error("scan_shift: chain %0d (%0d cells) has %0d wrong bits of %0d", i, LENGTH[i], chain_errors, compared[i]);
      end else begin
        $display("scan_shift: chain %0d (%0d cells) passed %0d bits", i, LENGTH[i], compared[i]);
      end
      errors += chain_errors;
      if (compared[i] < MAX_LENGTH) begin
        $error("scan_shift: chain %0d was compared on only %0d bits", i, compared[i]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $error("scan_shift: FAIL, %0d wrong bits, %0d of them unknown", errors, unknown);
    end
    $finish;
  end

endmodule
