// Alias wait masks at the request buffer heads

module xbar_alias_masks import basanite_pkg::*; #(
  parameter int LINE_BITS = EXT_ADDR_BITS - SLAVE_BITS - 8
) (
  input  logic                                                         clk,
  input  logic                                                         rst_n,
  input  logic [NUM_MASTERS-1:0]                                       ar_valid,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        ar_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       ar_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       ar_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      ar_window,
  input  logic [NUM_MASTERS-1:0]                                       ar_load,
  input  logic [NUM_MASTERS-1:0]                                       ar_next_valid,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        ar_next_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       ar_next_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       ar_next_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      ar_next_window,
  input  logic [NUM_MASTERS-1:0]                                       aw_valid,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        aw_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       aw_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       aw_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      aw_window,
  input  logic [NUM_MASTERS-1:0]                                       aw_load,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        aw_next_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       aw_next_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       aw_next_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      aw_next_window,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0]                   entry_valid,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0][LINE_BITS-1:0]    entry_line,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0][GROUP_BITS-1:0]   entry_group,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0][WINDOW_BITS-1:0]  entry_window,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0][MASTER_BITS-1:0]  entry_master,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0]                   alloc_slot,
  input  logic [NUM_SLAVES-1:0][TRACKER_ENTRIES-1:0]                   free_slot,
  input  logic [NUM_MASTERS-1:0]                                       ar_pop,
  input  logic [NUM_MASTERS-1:0]                                       aw_pop,
  output logic [NUM_MASTERS-1:0]                                       ar_clear,
  output logic [NUM_MASTERS-1:0]                                       aw_clear
);

  // An AR waits for an aliasing AW that reached its head earlier, and an AW
  // for every aliasing AR at a head or in a tracker entry. The masks of a head
  // are formed in the cycle before it loads, from the entry that its buffer
  // offers, so that the grant cycle starts from the mask registers and no
  // compare stands ahead of the arbiters.

  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     ar_next_match;
  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     aw_next_match;
  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     both_next_match;
  logic [NUM_MASTERS-1:0][TRACKER_ENTRIES-1:0] entry_match;

  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     write_mask;
  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     pending_mask;
  logic [NUM_MASTERS-1:0][TRACKER_ENTRIES-1:0] entry_mask;

  // Match an AR of master m against an AW of master j
  function automatic logic alias_pair(
    input logic [SLAVE_BITS-1:0]  read_slave,
    input logic [LINE_BITS-1:0]   read_line,
    input logic [GROUP_BITS-1:0]  read_group,
    input logic [WINDOW_BITS-1:0] read_window,
    input logic [SLAVE_BITS-1:0]  write_slave,
    input logic [LINE_BITS-1:0]   write_line,
    input logic [GROUP_BITS-1:0]  write_group,
    input logic [WINDOW_BITS-1:0] write_window,
    input logic                   same_master
  );
    return (read_slave == write_slave) & (read_line == write_line) & (read_group == write_group)
         & (read_group != '0) & (~same_master | (read_window != write_window));
  endfunction

  // Compare the next AR heads with the AW heads and the next AW heads, and the next AW heads with the AR heads
  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_pair_ar
    for (genvar j = 0; j < NUM_MASTERS; j++) begin : g_pair_aw
      assign ar_next_match[m][j] = alias_pair(ar_next_slave[m], ar_next_line[m], ar_next_group[m], ar_next_window[m],
                                              aw_slave[j], aw_line[j], aw_group[j], aw_window[j], m == j);
      assign both_next_match[j][m] = alias_pair(ar_next_slave[m], ar_next_line[m], ar_next_group[m], ar_next_window[m],
                                                aw_next_slave[j], aw_next_line[j], aw_next_group[j], aw_next_window[j], m == j);
      assign aw_next_match[j][m] = alias_pair(ar_slave[m], ar_line[m], ar_group[m], ar_window[m],
                                              aw_next_slave[j], aw_next_line[j], aw_next_group[j], aw_next_window[j], m == j);
    end
  end

  // Compare each next AW head with every tracker entry and keep its own slave's.
  // Comparing all four trackers avoids a slave multiplexer ahead of the compare.
  for (genvar j = 0; j < NUM_MASTERS; j++) begin : g_entry_aw
    for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
      logic [NUM_SLAVES-1:0] slave_match;

      for (genvar k = 0; k < NUM_SLAVES; k++) begin : g_slave
        assign slave_match[k] = (aw_next_slave[j] == SLAVE_BITS'(k))
                              & entry_valid[k][e]
                              & (entry_line[k][e] == aw_next_line[j])
                              & (entry_group[k][e] == aw_next_group[j])
                              & ((entry_master[k][e] != MASTER_BITS'(j))
                                 | (entry_window[k][e] != aw_next_window[j]));
      end

      assign entry_match[j][e] = |slave_match;
    end
  end

  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_head
    assign ar_clear[m] = write_mask[m] == '0;
    assign aw_clear[m] = (pending_mask[m] == '0) & (entry_mask[m] == '0);

    // Take fresh masks for a head that loads, and clear bits as writes are
    // granted, reads are granted and entries are freed. A new AR head waits
    // only for AW heads that stay, and a new AW head for every AR head that
    // is valid after the edge. A read that is granted at the edge hands over
    // the tracker entry that it takes.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_mask[m] <= '0;
        pending_mask[m] <= '0;
        entry_mask[m] <= '0;
      end else begin
        if (ar_load[m]) begin
          write_mask[m] <= aw_valid & ~aw_pop & ar_next_match[m];
        end else begin
          write_mask[m] <= write_mask[m] & ~aw_pop;
        end
        if (aw_load[m]) begin
          pending_mask[m] <= (ar_load & ar_next_valid & both_next_match[m]) | (~ar_load & aw_next_match[m]);
          entry_mask[m] <= (entry_match[m] & ~free_slot[aw_next_slave[m]])
                         | (alloc_slot[aw_next_slave[m]] & {TRACKER_ENTRIES{|(ar_pop & aw_next_match[m])}});
        end else begin
          pending_mask[m] <= pending_mask[m] & ~ar_pop;
          entry_mask[m] <= (entry_mask[m] & ~free_slot[aw_slave[m]])
                         | (alloc_slot[aw_slave[m]] & {TRACKER_ENTRIES{|(pending_mask[m] & ar_pop)}});
        end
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

  // Check that no head leaves while it still waits
  assert property (@(posedge clk) !reset_seen || !rst_n || (aw_pop & ~aw_clear) == '0);
  assert property (@(posedge clk) !reset_seen || !rst_n || (ar_pop & ~ar_clear) == '0);

endmodule
