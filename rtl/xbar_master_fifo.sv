// Partition FIFO

module xbar_master_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // Store
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  assign head = entries[read_index];

  // Advance the indexes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
    end
  end

  // Count the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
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

  // Callers check the count before they push or pop
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count == '0));

endmodule
