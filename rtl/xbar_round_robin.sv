// Round-robin arbiter

module xbar_round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] upper_request;
  logic [COUNT-1:0] upper_grant;
  logic [COUNT-1:0] lower_grant;

  assign upper_request = request & after_last;

  // Find the first request in each half in parallel
  always_comb begin
    logic upper_seen;
    logic lower_seen;

    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      upper_grant[i] = upper_request[i] & ~upper_seen;
      lower_grant[i] = request[i] & ~lower_seen;
      upper_seen = upper_seen | upper_request[i];
      lower_seen = lower_seen | request[i];
    end
  end

  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // Keep the requesters after the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|request) begin
      for (int i = 0; i < COUNT; i++) begin
        after_last[i] <= |(grant & ((COUNT'(1) << i) - COUNT'(1)));
      end
    end
  end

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

  // Check one grant at most
  assert property (@(posedge clk) !reset_seen || !rst_n || (grant & (grant - COUNT'(1))) == '0);

endmodule
