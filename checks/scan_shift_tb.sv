// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int CHAINS = 2,
  parameter int CYCLES = 256
);

  // 100 MHz shift clock
  localparam int PERIOD = 10000;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       expectation [2*CHAINS];
  bit                history [CHAINS][CYCLES];
  int                length [CHAINS];
  bit                parity [CHAINS];
  int                compared [CHAINS];
  int                errors [CHAINS];

  scan_harness harness (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    string path;
    int seed;
    int shown;
    bit failed;
    bit expected;

    // Read the traced lengths and parities
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      expectation[i] = 32'hffffffff;
    end
    $readmemh(path, expectation);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = expectation[chain];
      parity[chain] = expectation[CHAINS + chain][0];
      if (expectation[CHAINS + chain] > 1 || length[chain] < 1 || length[chain] >= CYCLES) begin
        $display("chain %0d has no readable length and parity in %s", chain, path);
        $finish;
      end
    end
    void'($urandom(seed));

    // Shift a random pattern into every chain at once
    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    clock = 1'b0;
    shown = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      #(PERIOD / 8);

      // Compare with the bit shifted in one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = history[chain][cycle + 1 - length[chain]] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (shown < 10) begin
              $display("mismatch on chain %0d after edge %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
              shown++;
            end
          end
        end
      end
      #(PERIOD / 8);
    end

    // Report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, parity %0d, %0d bits compared, %0d differ",
               chain, length[chain], parity[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT BENCH FAIL");
    end else begin
      $display("SCAN SHIFT BENCH PASS");
    end
    $finish;
  end

endmodule
