// Shared-memory bank model

module xbar_tb_bank
  import basanite_pkg::*;
  import xbar_reference::*;
  import xbar_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst_n,
  input logic awvalid,
  output logic awready,
  input logic [SLAVE_ID_BITS-1:0] awid,
  input logic [EXT_ADDR_BITS-1:0] awaddr,
  input logic [7:0] awlen,
  input logic [2:0] awsize,
  input logic [1:0] awburst,
  input logic wvalid,
  output logic wready,
  input logic [DATA_BITS-1:0] wdata,
  input logic [STRB_BITS-1:0] wstrb,
  input logic wlast,
  output logic bvalid,
  input logic bready,
  output logic [SLAVE_ID_BITS-1:0] bid,
  output logic [1:0] bresp,
  input logic arvalid,
  output logic arready,
  input logic [SLAVE_ID_BITS-1:0] arid,
  input logic [EXT_ADDR_BITS-1:0] araddr,
  input logic [7:0] arlen,
  input logic [2:0] arsize,
  input logic [1:0] arburst,
  output logic rvalid,
  input logic rready,
  output logic [SLAVE_ID_BITS-1:0] rid,
  output logic [DATA_BITS-1:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  localparam int STREAM = BANK_STREAM + INDEX;

  typedef struct {
    bit [SLAVE_ID_BITS-1:0] id;
    bit [EXT_ADDR_BITS-1:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    longint ready_cycle;
    int beat;
    longint arrival;
  } bank_access;

  typedef struct {
    bit [SLAVE_ID_BITS-1:0] id;
    longint ready_cycle;
    bit [1:0] resp;
    bit [31:0] line;
  } bank_response;

  bank_access reads[$];
  bank_access writes[$];
  bank_response responses[$];
  bit [DATA_BITS-1:0] early_data[$];
  bit [STRB_BITS-1:0] early_strb[$];
  bit early_last[$];
  bit [1:0] write_resp;

  longint accepted;
  int current;
  bit r_on;
  bit [SLAVE_ID_BITS-1:0] r_id;
  bit [DATA_BITS-1:0] r_data;
  bit [1:0] r_resp;
  bit r_last;
  bit b_on;
  bank_response b_item;
  bit arready_next;
  bit awready_next;
  bit wready_next;
  logic arready_q;
  logic awready_q;
  logic wready_q;
  logic rvalid_q;
  logic bvalid_q;

  // Banks drive no VALID and no READY while they are in reset
  assign arready = arready_q & rst_n;
  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign rvalid = rvalid_q & rst_n;
  assign bvalid = bvalid_q & rst_n;

  // Oldest access of its ID, so one ID is always returned in order
  function automatic bit first_of_id(int index);
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic bit held(bank_access access);
    bit [31:0] line;
    line = line_of(access.addr);
    return read_hold.exists(line) && read_hold[line];
  endfunction

  // Serve a read and a write of one line whole and in the order of acceptance, when asked to keep line order
  function automatic bit read_waits(int index);
    if (!bank_line_order[INDEX])
      return 0;
    foreach (writes[i])
      if (line_of(writes[i].addr) == line_of(reads[index].addr) && writes[i].arrival < reads[index].arrival)
        return 1;
    return 0;
  endfunction

  function automatic bit write_waits(bank_access access);
    if (!bank_line_order[INDEX])
      return 0;
    foreach (reads[i])
      if (line_of(reads[i].addr) == line_of(access.addr) && reads[i].arrival < access.arrival)
        return 1;
    return 0;
  endfunction

  function automatic int choose_read();
    int ready[$];
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].ready_cycle <= cycle + 1 && first_of_id(i) && !held(reads[i]) && !read_waits(i))
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    if (bank_random_order[INDEX])
      return ready[random_range(0, ready.size() - 1, STREAM)];
    return ready[0];
  endfunction

  function automatic int choose_response();
    for (int i = 0; i < responses.size(); i++) begin
      bit blocked;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (responses[j].id == responses[i].id)
          blocked = 1;
      if (!blocked && responses[i].ready_cycle <= cycle + 1
          && !(write_hold.exists(responses[i].line) && write_hold[responses[i].line]))
        return i;
    end
    return -1;
  endfunction

  // Store W beats into the memory once their AW is known
  function automatic void take_beats();
    bank_access access;
    while (writes.size() > 0 && early_data.size() > 0 && !write_waits(writes[0])) begin
      access = writes[0];
      if (early_last[0] != (access.beat == int'(access.len)))
        fail($sformatf("slave %0d W beat %0d of ID %h has wlast %0d for len %0d", INDEX, access.beat, access.id,
                       early_last[0], access.len));
      memory.write(beat_address(access.addr, access.len, access.size, access.burst, access.beat), early_data[0],
                   early_strb[0]);
      void'(early_data.pop_front());
      void'(early_strb.pop_front());
      void'(early_last.pop_front());
      writes[0].beat++;
      if (writes[0].beat > int'(access.len)) begin
        write_resp = random_percent(error_percent[INDEX], STREAM) ? RESP_SLVERR : RESP_OKAY;
        responses.push_back('{id: access.id,
                               ready_cycle: cycle + random_range(write_latency_min[INDEX], write_latency_max[INDEX],
                                                                 STREAM),
                               resp: write_resp, line: line_of(access.addr)});
        void'(writes.pop_front());
      end
    end
  endfunction

  always @(posedge clk) begin
    bank_access access;
    bit [31:0] line;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      early_data.delete();
      early_strb.delete();
      early_last.delete();
      current = -1;
      r_on = 0;
      b_on = 0;
      arready_next = 0;
      awready_next = 0;
      wready_next = 0;
    end else begin
      // Take requests
      if (awvalid && awready) begin
        access = '{id: awid, addr: awaddr, len: awlen, size: awsize, burst: awburst, ready_cycle: 0, beat: 0,
                   arrival: accepted};
        accepted++;
        writes.push_back(access);
      end
      if (arvalid && arready) begin
        access = '{id: arid, addr: araddr, len: arlen, size: arsize, burst: arburst, ready_cycle: 0, beat: 0,
                   arrival: accepted};
        accepted++;
        line = line_of(araddr);
        access.ready_cycle = cycle + random_range(read_latency_min[INDEX], read_latency_max[INDEX], STREAM);
        if (read_extra_latency.exists(line))
          access.ready_cycle += read_extra_latency[line];
        reads.push_back(access);
      end
      if (wvalid && wready) begin
        early_data.push_back(wdata);
        early_strb.push_back(wstrb);
        early_last.push_back(wlast);
      end
      take_beats();

      // Retire the R beat and the B that were taken
      if (rvalid && rready) begin
        r_on = 0;
        reads[current].beat++;
        if (reads[current].beat > int'(reads[current].len)) begin
          reads.delete(current);
          current = -1;
        end
      end
      if (bvalid && bready) begin
        b_on = 0;
        void'(responses.pop_front());
      end

      // Choose the next R beat
      if (!r_on && !random_percent(rgap_percent[INDEX], STREAM)) begin
        if (current < 0 || bank_interleave[INDEX])
          current = choose_read();
        if (current >= 0) begin
          access = reads[current];
          r_on = 1;
          r_id = access.id;
          r_data = memory.read(beat_address(access.addr, access.len, access.size, access.burst, access.beat));
          r_resp = random_percent(error_percent[INDEX], STREAM) ? RESP_SLVERR : RESP_OKAY;
          r_last = access.beat == int'(access.len);
        end
      end

      // Choose the next B, keeping each ID in order
      if (!b_on && !random_percent(bgap_percent[INDEX], STREAM)) begin
        int index;
        index = choose_response();
        if (index >= 0) begin
          b_item = responses[index];
          responses.delete(index);
          responses.push_front(b_item);
          b_on = 1;
        end
      end

      arready_next = !random_percent(arready_low_percent[INDEX], STREAM) && !stall_requests[INDEX];
      awready_next = !random_percent(awready_low_percent[INDEX], STREAM) && !stall_requests[INDEX];
      wready_next = !random_percent(wready_low_percent[INDEX], STREAM) && early_data.size() < 64
                    && (!bank_w_waits_for_aw[INDEX] || writes.size() > 0) && !stall_requests[INDEX];
    end
  end

  always @(negedge clk) begin
    arready_q <= arready_next;
    awready_q <= awready_next;
    wready_q <= wready_next;
    rvalid_q <= r_on;
    rid <= r_id;
    rdata <= r_data;
    rresp <= r_resp;
    rlast <= r_last;
    bvalid_q <= b_on;
    bid <= b_item.id;
    bresp <= b_item.resp;
  end

  initial begin
    accepted = 0;
    current = -1;
    r_on = 0;
    b_on = 0;
    r_id = 0;
    r_data = 0;
    r_resp = 0;
    r_last = 0;
    b_item = '{default: 0};
    arready_next = 0;
    awready_next = 0;
    wready_next = 0;
    arready_q = 0;
    awready_q = 0;
    wready_q = 0;
    rvalid_q = 0;
    bvalid_q = 0;
  end

endmodule
