// Alias wait masks at the request buffer heads

module xbar_alias_masks import basanite_pkg::*; #(
  parameter int LINE_BITS = EXT_ADDR_BITS - SLAVE_BITS - 8
) (
  input  logic                                                         clk,
  input  logic                                                         rst_n,
  input  logic [NUM_MASTERS-1:0]                                       ar_valid,
  input  logic [NUM_MASTERS-1:0]                                       ar_first,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        ar_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       ar_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       ar_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      ar_window,
  input  logic [NUM_MASTERS-1:0]                                       aw_valid,
  input  logic [NUM_MASTERS-1:0]                                       aw_first,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]                        aw_line,
  input  logic [NUM_MASTERS-1:0][SLAVE_BITS-1:0]                       aw_slave,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]                       aw_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]                      aw_window,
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

  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     pair_match;
  logic [NUM_MASTERS-1:0][TRACKER_ENTRIES-1:0] entry_match;

  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     write_mask;
  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     pending_mask;
  logic [NUM_MASTERS-1:0][TRACKER_ENTRIES-1:0] entry_mask;

  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     write_now;
  logic [NUM_MASTERS-1:0][NUM_MASTERS-1:0]     pending_now;
  logic [NUM_MASTERS-1:0][TRACKER_ENTRIES-1:0] entry_now;

  // Compare every AR head with every AW head; pair_match[m][j] is AR m against AW j
  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_pair_ar
    for (genvar j = 0; j < NUM_MASTERS; j++) begin : g_pair_aw
      assign pair_match[m][j] = (ar_slave[m] == aw_slave[j])
                              & (ar_line[m] == aw_line[j])
                              & (ar_group[m] == aw_group[j])
                              & (ar_group[m] != '0)
                              & ((m != j) | (ar_window[m] != aw_window[j]));
    end
  end

  // Compare every AW head with every tracker entry and keep its own slave's.
  // Comparing all four trackers avoids a slave multiplexer ahead of the compare.
  for (genvar j = 0; j < NUM_MASTERS; j++) begin : g_entry_aw
    for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
      logic [NUM_SLAVES-1:0] slave_match;

      for (genvar k = 0; k < NUM_SLAVES; k++) begin : g_slave
        assign slave_match[k] = (aw_slave[j] == SLAVE_BITS'(k))
                              & entry_valid[k][e]
                              & (entry_line[k][e] == aw_line[j])
                              & (entry_group[k][e] == aw_group[j])
                              & ((entry_master[k][e] != MASTER_BITS'(j))
                                 | (entry_window[k][e] != aw_window[j]));
      end

      assign entry_match[j][e] = |slave_match;
    end
  end

  // Take fresh masks in a head's first cycle and the recorded ones after it
  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_now_ar
    for (genvar j = 0; j < NUM_MASTERS; j++) begin : g_now_aw
      assign write_now[m][j] = ar_first[m] ? aw_valid[j] & ~aw_first[j] & pair_match[m][j] : write_mask[m][j];
      assign pending_now[j][m] = aw_first[j] ? ar_valid[m] & pair_match[m][j] : pending_mask[j][m];
    end
  end

  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_head
    assign entry_now[m] = aw_first[m] ? entry_match[m] : entry_mask[m];
    assign ar_clear[m] = write_now[m] == '0;
    assign aw_clear[m] = (pending_now[m] == '0) & (entry_now[m] == '0);

    // Clear bits as writes are granted, reads are granted and entries are freed.
    // A pending read that is granted hands over the tracker entry it takes at the same edge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_mask[m] <= '0;
        pending_mask[m] <= '0;
        entry_mask[m] <= '0;
      end else begin
        write_mask[m] <= write_now[m] & ~aw_pop;
        pending_mask[m] <= pending_now[m] & ~ar_pop;
        entry_mask[m] <= (entry_now[m] & ~free_slot[aw_slave[m]])
                       | (alloc_slot[aw_slave[m]] & {TRACKER_ENTRIES{|(pending_now[m] & ar_pop)}});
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
