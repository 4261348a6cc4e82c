// Queue with a register at its head

module xbar_head_queue #(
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
  output logic             load,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             credit
);

  localparam int BEHIND = DEPTH - 1;

  logic [BEHIND-1:0]            write_slot;
  logic [BEHIND-1:0]            read_slot;
  logic [BEHIND-1:0]            occupied;
  logic [BEHIND-1:0][WIDTH-1:0] entry;
  logic                         head_load;
  logic                         behind_valid;
  logic [WIDTH-1:0]             behind_data;
  logic                         behind_push;
  logic                         behind_pop;

  assign head_load = ~head_valid | pop;
  assign behind_valid = |(occupied & read_slot);
  assign behind_pop = head_load & behind_valid;
  assign behind_push = push & ~(head_load & ~behind_valid);

  // Write every input into the free slot behind the head. The write does not
  // wait for the pop, and the slot counts only when the entry stays behind.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BEHIND; i++) begin
      if (push && write_slot[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= BEHIND'(1);
      read_slot <= BEHIND'(1);
      occupied <= '0;
    end else begin
      if (behind_push) begin
        write_slot <= {write_slot[BEHIND-2:0], write_slot[BEHIND-1]};
      end
      if (behind_pop) begin
        read_slot <= {read_slot[BEHIND-2:0], read_slot[BEHIND-1]};
      end
      occupied <= (occupied & ~(read_slot & {BEHIND{behind_pop}})) | (write_slot & {BEHIND{behind_push}});
    end
  end

  always_comb begin
    behind_data = '0;
    for (int i = 0; i < BEHIND; i++) begin
      behind_data = behind_data | (entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  // Offer the entry that the head register takes when it loads, oldest first.
  // The input reaches it through one multiplexer when the queue runs empty.
  assign load = head_load;
  assign next_valid = behind_valid | push;
  assign next_data = behind_valid ? behind_data : push_data;

  // Refill the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= next_valid;
      end
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= next_data;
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

  // Check the sender's credits and the pop
  assert property (@(posedge clk) !reset_seen || !rst_n || !push || !(|(occupied & write_slot)));
  assert property (@(posedge clk) !reset_seen || !rst_n || !pop || head_valid);

endmodule
