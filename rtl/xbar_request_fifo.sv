// Request-side FIFO

module xbar_request_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            read_slot;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Rotate one-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      occupied <= (occupied & ~(read_slot & {DEPTH{pop}})) | (write_slot & {DEPTH{push}});
    end
  end

  // Write the input into the free slot in every cycle; the push only commits
  // it. This keeps the late push off the entry load enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i] && !occupied[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  // Read the head through a one-hot multiplexer
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  assign head_valid = |(occupied & read_slot);
  assign full = &occupied;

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

  // Check pop against occupancy
  assert property (@(posedge clk) !reset_seen || !rst_n || !pop || head_valid);

endmodule
