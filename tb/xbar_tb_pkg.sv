// Testbench shared state

package xbar_tb_pkg;

  import basanite_pkg::*;
  import xbar_reference::*;

  // Address and data items queued for the master drivers
  typedef struct {
    bit [ID_BITS-1:0] id;
    bit [ADDR_BITS-1:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    bit [2:0] prot;
    int gap;
  } tb_address;

  typedef struct {
    bit [DATA_BITS-1:0] data;
    bit [STRB_BITS-1:0] strb;
    bit last;
    int gap;
    int aw_number;
  } tb_beat;

  tb_address ar_queue[NUM_MASTERS][$];
  tb_address aw_queue[NUM_MASTERS][$];
  tb_beat w_queue[NUM_MASTERS][$];
  int aw_pushed[NUM_MASTERS];
  int aw_sent[NUM_MASTERS];

  // Master driver settings
  int rready_low_percent[NUM_MASTERS];
  int bready_low_percent[NUM_MASTERS];
  bit w_waits_for_aw[NUM_MASTERS];
  bit stall_responses[NUM_MASTERS];
  bit stall_write_data[NUM_MASTERS];

  // Bank settings
  int read_latency_min[NUM_SLAVES];
  int read_latency_max[NUM_SLAVES];
  int write_latency_min[NUM_SLAVES];
  int write_latency_max[NUM_SLAVES];
  int arready_low_percent[NUM_SLAVES];
  int awready_low_percent[NUM_SLAVES];
  int wready_low_percent[NUM_SLAVES];
  int rgap_percent[NUM_SLAVES];
  int bgap_percent[NUM_SLAVES];
  int error_percent[NUM_SLAVES];
  bit bank_w_waits_for_aw[NUM_SLAVES];
  bit bank_random_order[NUM_SLAVES];
  bit bank_interleave[NUM_SLAVES];
  bit bank_line_order[NUM_SLAVES];
  bit stall_requests[NUM_SLAVES];
  bit read_hold[bit [31:0]];
  bit write_hold[bit [31:0]];
  int read_extra_latency[bit [31:0]];

  // Time and reset state
  longint cycle;

  // Memory behind the four banks, and the configuration as software wrote it
  xbar_memory memory;
  xbar_config_model config_model;

  // Mismatch count
  int error_count;
  int errors_printed;

  function automatic void fail(string message);
    error_count++;
    if (errors_printed < 40) begin
      errors_printed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers of the bench, independent of the simulator's
  //
  // Each driver and bank draws from a stream of its own, so the stimulus
  // does not depend on the order in which the simulator runs processes.
  localparam int TEST_STREAM = 0;
  localparam int TRAFFIC_STREAM = 1;
  localparam int MASTER_STREAM = 2;
  localparam int BANK_STREAM = MASTER_STREAM + NUM_MASTERS;
  localparam int STREAMS = BANK_STREAM + NUM_SLAVES;

  longint unsigned random_state[STREAMS];

  function automatic void random_seed(int seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ ((longint'(seed) * 64'hBF58_476D_1CE4_E5B9)
                                                        + longint'(stream) * 64'h94D0_49BB_1331_11EB);
      if (random_state[stream] == 0)
        random_state[stream] = 1;
    end
  endfunction

  function automatic int unsigned random_word(int stream = TEST_STREAM);
    random_state[stream] ^= random_state[stream] >> 12;
    random_state[stream] ^= random_state[stream] << 25;
    random_state[stream] ^= random_state[stream] >> 27;
    return int'((random_state[stream] * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Uniform in [low, high]
  function automatic int random_range(int low, int high, int stream = TEST_STREAM);
    if (high <= low)
      return low;
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent, int stream = TEST_STREAM);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  function automatic bit [63:0] random_data(int stream = TEST_STREAM);
    return {random_word(stream), random_word(stream)};
  endfunction

  // Return every setting to a quiet default
  function automatic void default_settings();
    for (int m = 0; m < NUM_MASTERS; m++) begin
      rready_low_percent[m] = 0;
      bready_low_percent[m] = 0;
      w_waits_for_aw[m] = 1;
      stall_responses[m] = 0;
      stall_write_data[m] = 0;
    end
    for (int k = 0; k < NUM_SLAVES; k++) begin
      read_latency_min[k] = 4;
      read_latency_max[k] = 4;
      write_latency_min[k] = 4;
      write_latency_max[k] = 4;
      arready_low_percent[k] = 0;
      awready_low_percent[k] = 0;
      wready_low_percent[k] = 0;
      rgap_percent[k] = 0;
      bgap_percent[k] = 0;
      error_percent[k] = 0;
      bank_w_waits_for_aw[k] = 0;
      bank_random_order[k] = 0;
      bank_interleave[k] = 0;
      bank_line_order[k] = 0;
      stall_requests[k] = 0;
    end
    read_hold.delete();
    write_hold.delete();
    read_extra_latency.delete();
  endfunction

  // Drop every queued driver item, as a core reset does to the cores
  function automatic void clear_driver_queues();
    for (int m = 0; m < NUM_MASTERS; m++) begin
      ar_queue[m].delete();
      aw_queue[m].delete();
      w_queue[m].delete();
      aw_pushed[m] = 0;
      aw_sent[m] = 0;
    end
  endfunction

endpackage
