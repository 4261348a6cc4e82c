// Request buffer and issue register

module xbar_request_buffer import basanite_pkg::*; #(
  parameter int REQUEST_BITS = ID_BITS + EXT_ADDR_BITS + 16,
  parameter int LINE_BITS = EXT_ADDR_BITS - SLAVE_BITS - 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    push,
  input  logic [REQUEST_BITS-1:0] push_request,
  input  logic [GROUP_BITS-1:0]   push_group,
  input  logic [WINDOW_BITS-1:0]  push_window,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [ID_BITS-1:0]      head_id,
  output logic [LINE_BITS-1:0]    head_line,
  output logic [SLAVE_BITS-1:0]   head_slave,
  output logic [GROUP_BITS-1:0]   head_group,
  output logic [WINDOW_BITS-1:0]  head_window,
  output logic                    load,
  output logic                    next_valid,
  output logic [LINE_BITS-1:0]    next_line,
  output logic [SLAVE_BITS-1:0]   next_slave,
  output logic [GROUP_BITS-1:0]   next_group,
  output logic [WINDOW_BITS-1:0]  next_window,
  output logic [REQUEST_BITS-1:0] issue,
  output logic                    credit
);

  localparam int STORED_BITS = GROUP_BITS + WINDOW_BITS + REQUEST_BITS;
  localparam int ADDR_LSB = REQUEST_BITS - ID_BITS - EXT_ADDR_BITS;

  logic [STORED_BITS-1:0]  head_entry;
  logic [REQUEST_BITS-1:0] head_request;
  logic [STORED_BITS-1:0]  next_entry;

  // Hold the head in a register, so that the grant cycle starts from flip-flops
  xbar_head_queue #(
    .WIDTH (STORED_BITS),
    .DEPTH (REQUEST_BUFFER_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({push_group, push_window, push_request}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .load       (load),
    .next_valid (next_valid),
    .next_data  (next_entry),
    .credit     (credit)
  );

  // Split the head entry and the entry that loads next
  assign {head_group, head_window, head_request} = head_entry;
  assign head_id = head_request[REQUEST_BITS-1 -: ID_BITS];
  assign {head_line, head_slave} = head_request[ADDR_LSB + 8 +: LINE_BITS + SLAVE_BITS];

  assign {next_group, next_window} = next_entry[STORED_BITS-1 -: GROUP_BITS + WINDOW_BITS];
  assign {next_line, next_slave} = next_entry[ADDR_LSB + 8 +: LINE_BITS + SLAVE_BITS];

  // Copy the head into the issue register in every cycle. The crossbar reads
  // it only in the cycle after a grant, so it needs no load enable.
  always_ff @(posedge clk) begin
    issue <= head_request;
  end

endmodule
