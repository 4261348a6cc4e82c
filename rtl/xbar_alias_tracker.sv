// Alias tracker

module xbar_alias_tracker import basanite_pkg::*; #(
  parameter int LINE_BITS = EXT_ADDR_BITS - SLAVE_BITS - 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [NUM_MASTERS-1:0]                       grant,
  input  logic [NUM_MASTERS-1:0][ID_BITS-1:0]          head_id,
  input  logic [NUM_MASTERS-1:0][LINE_BITS-1:0]        head_line,
  input  logic [NUM_MASTERS-1:0][GROUP_BITS-1:0]       head_group,
  input  logic [NUM_MASTERS-1:0][WINDOW_BITS-1:0]      head_window,
  input  logic                                         release_valid,
  input  logic [SLAVE_ID_BITS-1:0]                     release_id,
  output logic [TRACKER_ENTRIES-1:0]                   entry_valid,
  output logic [TRACKER_ENTRIES-1:0][LINE_BITS-1:0]    entry_line,
  output logic [TRACKER_ENTRIES-1:0][GROUP_BITS-1:0]   entry_group,
  output logic [TRACKER_ENTRIES-1:0][WINDOW_BITS-1:0]  entry_window,
  output logic [TRACKER_ENTRIES-1:0][MASTER_BITS-1:0]  entry_master,
  output logic                                         full,
  output logic [TRACKER_ENTRIES-1:0]                   alloc_slot,
  output logic [TRACKER_ENTRIES-1:0]                   free_slot
);

  logic                                            alloc;
  logic [LINE_BITS-1:0]                            alloc_line;
  logic [GROUP_BITS-1:0]                           alloc_group;
  logic [WINDOW_BITS-1:0]                          alloc_window;
  logic [SLAVE_ID_BITS-1:0]                        alloc_id;
  logic                                            release_valid_q;
  logic [SLAVE_ID_BITS-1:0]                        release_id_q;
  logic [TRACKER_ENTRIES-1:0][SLAVE_ID_BITS-1:0]   entry_id;
  logic [TRACKER_ENTRIES-1:0][TRACKER_ENTRIES-1:0] older_entries;
  logic [TRACKER_ENTRIES-1:0]                      id_hit;

  // Take the granted head when it is a tracked read
  always_comb begin
    alloc = 1'b0;
    alloc_line = '0;
    alloc_group = '0;
    alloc_window = '0;
    alloc_id = '0;
    for (int m = 0; m < NUM_MASTERS; m++) begin
      alloc = alloc | (grant[m] & (head_group[m] != '0));
      alloc_line = alloc_line | (head_line[m] & {LINE_BITS{grant[m]}});
      alloc_group = alloc_group | (head_group[m] & {GROUP_BITS{grant[m]}});
      alloc_window = alloc_window | (head_window[m] & {WINDOW_BITS{grant[m]}});
      alloc_id = alloc_id | ({MASTER_BITS'(m), head_id[m]} & {SLAVE_ID_BITS{grant[m]}});
    end
  end

  // Register the release beside the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_id_q <= release_id;
  end

  // Pick the lowest free entry
  always_comb begin
    logic free_seen;

    free_seen = 1'b0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      alloc_slot[e] = ~entry_valid[e] & ~free_seen;
      free_seen = free_seen | ~entry_valid[e];
    end
  end

  assign full = &entry_valid;

  // Free the oldest entry with the released ID
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      id_hit[e] = entry_valid[e] & (entry_id[e] == release_id_q);
    end
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      free_slot[e] = release_valid_q & id_hit[e] & ~|(id_hit & older_entries[e]);
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~free_slot) | (alloc_slot & {TRACKER_ENTRIES{alloc}});
    end
  end

  // Write the granted head into the free entry in every cycle; the allocation
  // only marks it valid. The new entry is younger than every live entry.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (alloc_slot[e]) begin
        entry_line[e] <= alloc_line;
        entry_group[e] <= alloc_group;
        entry_window[e] <= alloc_window;
        entry_id[e] <= alloc_id;
        older_entries[e] <= entry_valid;
      end else begin
        older_entries[e] <= older_entries[e] & ~alloc_slot;
      end
    end
  end

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    assign entry_master[e] = entry_id[e][SLAVE_ID_BITS-1 -: MASTER_BITS];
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

  // Check allocation against capacity
  assert property (@(posedge clk) !reset_seen || !rst_n || !alloc || !full);
  assert property (@(posedge clk) !reset_seen || !rst_n || (free_slot & (free_slot - TRACKER_ENTRIES'(1))) == '0);

endmodule
