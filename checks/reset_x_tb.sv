// Four-state reset testbench

`timescale 1ps/1ps

module reset_x_tb #(
  parameter int DOMAINS = 2
);

  // 1.0 GHz core clock
  localparam int PERIOD = 1000;
  localparam int HOLD_CYCLES = 16;
  localparam int RUN_CYCLES = 48;

  logic  clk;
  logic  rst_n;
  logic  cfg_rst_n;
  logic  cfgclk_en;
  int    unknown;
  int    controls;

  bit    checking;
  bit    shown;
  string phase;
  int    samples;
  int    failures;

  reset_harness harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .cfgclk_en (cfgclk_en),
    .unknown   (unknown),
    .controls  (controls)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Raise cfgclk_en in every second core cycle, so that cfg_clk runs at half the rate
  initial begin
    cfgclk_en = 1'b0;
    forever begin
      @(posedge clk);
      cfgclk_en <= #(PERIOD / 10) ~cfgclk_en;
    end
  end

  // Sample the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (unknown != 0) begin
        failures++;
        if (!shown) begin
          $display("unknown in %s at cycle %0d of the check: %0d of %0d control outputs",
                   phase, samples, unknown, controls);
          harness.show_unknown();
          shown = 1'b1;
        end
      end
    end
  end

  // Hold the given resets, release them and run on
  task automatic reset_and_run(input string name, input bit core, input bit configuration);
    phase = name;
    shown = 1'b0;
    samples = 0;
    #(PERIOD / 5);
    if (core) begin
      rst_n = 1'b0;
    end
    if (configuration) begin
      cfg_rst_n = 1'b0;
    end
    repeat (HOLD_CYCLES) @(posedge clk);
    #(PERIOD / 5);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $display("phase %s: %0d cycles checked", name, samples);
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checking = 1'b0;
    failures = 0;

    // Show that the outputs start unknown
    @(negedge clk);
    $display("at power-up: %0d of %0d control outputs unknown", unknown, controls);

    // Power up with both resets asserted
    reset_and_run("power-up reset", 1'b1, 1'b1);

    // Reset each domain alone
    reset_and_run("core reset", 1'b1, 1'b0);
    if (DOMAINS > 1) begin
      reset_and_run("configuration reset", 1'b0, 1'b1);
    end

    if (failures == 0 && controls > 0) begin
      $display("RESET X BENCH PASS");
    end else begin
      $display("RESET X BENCH FAIL: %0d samples with an unknown control output", failures);
    end
    $finish;
  end

endmodule
