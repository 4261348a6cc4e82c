// Slave queue credit counter

module xbar_slave_credit #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic spend,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic                  credit_q;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_spent;

  // Capture the returned credit beside the arbiter before counting it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  // Prepare both counts so that the late spend only selects one
  assign count_kept = count + COUNT_BITS'(credit_q);
  assign count_spent = count_kept - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(CREDITS);
    end else begin
      count <= spend ? count_spent : count_kept;
    end
  end

  assign available = (count != '0) | credit_q;

  // Assertions judge the design only once its reset has been applied
  // Gate-level runs start from random and all-ones states, in which the
  // registered reset reads high for its first cycles. Nothing but the
  // assertions reads this flag, so synthesis keeps no register for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the count range
  assert property (@(posedge clk) !reset_seen || !rst_n || !spend || available);
  assert property (@(posedge clk) !reset_seen || !rst_n || 32'(count) + 32'(credit_q) <= CREDITS);

endmodule
