// AXI4 master driver

module xbar_tb_master
  import basanite_pkg::*;
  import xbar_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst_n,
  output logic awvalid,
  input logic awready,
  output logic [ID_BITS-1:0] awid,
  output logic [ADDR_BITS-1:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,
  output logic [2:0] awprot,
  output logic wvalid,
  input logic wready,
  output logic [DATA_BITS-1:0] wdata,
  output logic [STRB_BITS-1:0] wstrb,
  output logic wlast,
  output logic bready,
  output logic arvalid,
  input logic arready,
  output logic [ID_BITS-1:0] arid,
  output logic [ADDR_BITS-1:0] araddr,
  output logic [7:0] arlen,
  output logic [2:0] arsize,
  output logic [1:0] arburst,
  output logic [2:0] arprot,
  output logic rready
);

  // Values for the next cycle, computed at the rising edge and driven at the falling edge
  bit ar_on;
  bit aw_on;
  bit w_on;
  int ar_wait;
  int aw_wait;
  int w_wait;
  bit ar_started;
  bit aw_started;
  bit w_started;
  tb_address ar_item;
  tb_address aw_item;
  tb_beat w_item;
  bit rready_next;
  bit bready_next;
  logic arvalid_q;
  logic awvalid_q;
  logic wvalid_q;
  logic rready_q;
  logic bready_q;

  // Cores drive no VALID and no READY while they are in reset
  assign arvalid = arvalid_q & rst_n;
  assign awvalid = awvalid_q & rst_n;
  assign wvalid = wvalid_q & rst_n;
  assign rready = rready_q & rst_n;
  assign bready = bready_q & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_on = 0;
      aw_on = 0;
      w_on = 0;
      ar_started = 0;
      aw_started = 0;
      w_started = 0;
      rready_next = 0;
      bready_next = 0;
      ar_queue[INDEX].delete();
      aw_queue[INDEX].delete();
      w_queue[INDEX].delete();
      aw_pushed[INDEX] = 0;
      aw_sent[INDEX] = 0;
    end else begin
      // Retire the items that were taken
      if (arvalid && arready) begin
        void'(ar_queue[INDEX].pop_front());
        ar_on = 0;
        ar_started = 0;
      end
      if (awvalid && awready) begin
        void'(aw_queue[INDEX].pop_front());
        aw_on = 0;
        aw_started = 0;
        aw_sent[INDEX]++;
      end
      if (wvalid && wready) begin
        void'(w_queue[INDEX].pop_front());
        w_on = 0;
        w_started = 0;
      end

      // Offer the next AR after its gap
      if (!ar_on && ar_queue[INDEX].size() > 0) begin
        if (!ar_started) begin
          ar_started = 1;
          ar_wait = ar_queue[INDEX][0].gap;
        end
        if (ar_wait > 0)
          ar_wait--;
        else begin
          ar_on = 1;
          ar_item = ar_queue[INDEX][0];
        end
      end

      // Offer the next AW after its gap
      if (!aw_on && aw_queue[INDEX].size() > 0) begin
        if (!aw_started) begin
          aw_started = 1;
          aw_wait = aw_queue[INDEX][0].gap;
        end
        if (aw_wait > 0)
          aw_wait--;
        else begin
          aw_on = 1;
          aw_item = aw_queue[INDEX][0];
        end
      end

      // Offer the next W beat after its gap, after its AW when asked to, and not while W is stalled
      if (!w_on && w_queue[INDEX].size() > 0 && !stall_write_data[INDEX]
          && (!w_waits_for_aw[INDEX] || w_queue[INDEX][0].aw_number < aw_sent[INDEX])) begin
        if (!w_started) begin
          w_started = 1;
          w_wait = w_queue[INDEX][0].gap;
        end
        if (w_wait > 0)
          w_wait--;
        else begin
          w_on = 1;
          w_item = w_queue[INDEX][0];
        end
      end

      rready_next = !stall_responses[INDEX] && !random_percent(rready_low_percent[INDEX], MASTER_STREAM + INDEX);
      bready_next = !stall_responses[INDEX] && !random_percent(bready_low_percent[INDEX], MASTER_STREAM + INDEX);
    end
  end

  always @(negedge clk) begin
    arvalid_q <= ar_on;
    arid <= ar_item.id;
    araddr <= ar_item.addr;
    arlen <= ar_item.len;
    arsize <= ar_item.size;
    arburst <= ar_item.burst;
    arprot <= ar_item.prot;
    awvalid_q <= aw_on;
    awid <= aw_item.id;
    awaddr <= aw_item.addr;
    awlen <= aw_item.len;
    awsize <= aw_item.size;
    awburst <= aw_item.burst;
    awprot <= aw_item.prot;
    wvalid_q <= w_on;
    wdata <= w_item.data;
    wstrb <= w_item.strb;
    wlast <= w_item.last;
    rready_q <= rready_next;
    bready_q <= bready_next;
  end

  initial begin
    ar_on = 0;
    aw_on = 0;
    w_on = 0;
    ar_started = 0;
    aw_started = 0;
    w_started = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    rready_next = 0;
    bready_next = 0;
    ar_item = '{default: 0};
    aw_item = '{default: 0};
    w_item = '{default: 0};
    arvalid_q = 0;
    awvalid_q = 0;
    wvalid_q = 0;
    rready_q = 0;
    bready_q = 0;
  end

endmodule
