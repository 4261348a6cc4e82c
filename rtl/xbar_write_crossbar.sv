// Write data crossbar

module xbar_write_crossbar import basanite_pkg::*; #(
  parameter int BEAT_BITS = DATA_BITS + STRB_BITS + 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [NUM_MASTERS-1:0]                   w_valid,
  input  logic [NUM_MASTERS-1:0][BEAT_BITS-1:0]    w_beat,
  output logic [NUM_MASTERS-1:0]                   w_credit,
  input  logic [NUM_SLAVES-1:0][NUM_MASTERS-1:0]   aw_grant,
  input  logic [NUM_MASTERS-1:0]                   aw_pop,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]   aw_slave,
  output logic [NUM_SLAVES-1:0]                    order_full,
  output logic [NUM_MASTERS-1:0]                   route_full,
  input  logic [NUM_SLAVES-1:0]                    slave_credit,
  output logic [NUM_SLAVES-1:0]                    out_valid,
  output logic [NUM_SLAVES-1:0][BEAT_BITS-1:0]     out_beat
);

  logic [NUM_MASTERS-1:0]                  beat_valid;
  logic [NUM_MASTERS-1:0][BEAT_BITS-1:0]   beat;
  logic [NUM_MASTERS-1:0]                  beat_last;
  logic [NUM_MASTERS-1:0]                  buffer_full;
  logic [NUM_MASTERS-1:0]                  beat_pop;

  logic [NUM_SLAVES-1:0]                   order_valid;
  logic [NUM_SLAVES-1:0][NUM_MASTERS-1:0]  order_head;
  logic [NUM_SLAVES-1:0]                   order_pop;
  logic [NUM_MASTERS-1:0]                  route_valid;
  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]  route_head;
  logic [NUM_MASTERS-1:0]                  route_pop;

  logic [NUM_SLAVES-1:0]                   available;
  logic [NUM_SLAVES-1:0][NUM_MASTERS-1:0]  take;

  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_master

    // W buffer at the spine centre
    xbar_request_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (W_BUFFER_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (w_valid[m]),
      .push_data  (w_beat[m]),
      .pop        (beat_pop[m]),
      .head_valid (beat_valid[m]),
      .head_data  (beat[m]),
      .full       (buffer_full[m])
    );

    assign beat_last[m] = beat[m][0];

    // Route queue: slaves of the master's granted AWs
    xbar_request_fifo #(
      .WIDTH (SLAVE_BITS),
      .DEPTH (W_ORDER_DEPTH)
    ) u_route (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (aw_pop[m]),
      .push_data  (aw_slave[m]),
      .pop        (route_pop[m]),
      .head_valid (route_valid[m]),
      .head_data  (route_head[m]),
      .full       (route_full[m])
    );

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

  for (genvar k = 0; k < NUM_SLAVES; k++) begin : g_slave
    logic [NUM_MASTERS-1:0] slave_take;
    logic [BEAT_BITS-1:0]   selected;

    // Order queue: the one-hot grants of the slave's AWs, kept one-hot so that
    // the grant is written without an encoder
    xbar_request_fifo #(
      .WIDTH (NUM_MASTERS),
      .DEPTH (W_ORDER_DEPTH)
    ) u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (|aw_grant[k]),
      .push_data  (aw_grant[k]),
      .pop        (order_pop[k]),
      .head_valid (order_valid[k]),
      .head_data  (order_head[k]),
      .full       (order_full[k])
    );

    xbar_slave_credit #(
      .CREDITS (SLICE_DEPTH)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (slave_credit[k]),
      .spend     (|slave_take),
      .available (available[k])
    );

    // Take a beat where the slave's order and the master's route agree
    for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_master
      assign slave_take[m] = order_valid[k] & order_head[k][m]
                           & route_valid[m] & (route_head[m] == SLAVE_BITS'(k))
                           & beat_valid[m] & available[k];
    end

    assign take[k] = slave_take;
    assign order_pop[k] = |(slave_take & beat_last);

    always_comb begin
      selected = '0;
      for (int m = 0; m < NUM_MASTERS; m++) begin
        selected = selected | (beat[m] & {BEAT_BITS{slave_take[m]}});
      end
    end

    // W output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[k] <= 1'b0;
      end else begin
        out_valid[k] <= |slave_take;
      end
    end

    always_ff @(posedge clk) begin
      out_beat[k] <= selected;
    end

    // Check the order queue room at AW grant
    assert property (@(posedge clk) !reset_seen || !rst_n || !(|aw_grant[k]) || !order_full[k]);

  end

  // Pop the W buffer and, with the last beat, the route queue
  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_pop
    logic [NUM_SLAVES-1:0] taken_by;

    for (genvar k = 0; k < NUM_SLAVES; k++) begin : g_slave
      assign taken_by[k] = take[k][m];
    end

    assign beat_pop[m] = |taken_by;
    assign route_pop[m] = beat_pop[m] & beat_last[m];
  end

  // Return W buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_credit <= '0;
    end else begin
      w_credit <= beat_pop;
    end
  end

  // Check the sender's credits and the route queue room at AW grant
  assert property (@(posedge clk) !reset_seen || !rst_n || (w_valid & buffer_full) == '0);
  assert property (@(posedge clk) !reset_seen || !rst_n || (aw_pop & route_full) == '0);

endmodule
