Basanite-XBAR interface guide
=============================

Basanite-XBAR connects the eight DSP cores of a cluster to the cluster's
four shared-memory banks. Each core has an AXI4 master port and a window
table of its own, which translates the 32-bit address into a 40-bit extended
address, and the request then leaves on the AXI4 slave port of the bank that
owns the 256-byte line. The window tables and the enable bits are written
through an AXI4-Lite port. The block is the top ``basanite_xbar`` with eight
copies of the partition ``xbar_master``, and you can verify either level at
its own ports. The checks of a request and its local responses are in the
Basanite-XBAR specification, section Request checks and responses.

Top-level ports
---------------

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, synchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration-domain reset, active low, synchronous to ``cfg_clk``
   * - ``cfgclk_en``
     - in
     - 1
     - high in every core cycle that ends on a ``cfg_clk`` rising edge
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Master port i (``mst<i>_``, i = 0 to 7), AXI4 slave side
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction as seen by the block)
   * - AW
     - in ``awvalid``, out ``awready``, in ``awid[3:0]``, ``awaddr[31:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awprot[2:0]``
   * - W
     - in ``wvalid``, out ``wready``, in ``wdata[63:0]``, ``wstrb[7:0]``,
       ``wlast``
   * - B
     - out ``bvalid``, in ``bready``, out ``bid[3:0]``, ``bresp[1:0]``
   * - AR
     - in ``arvalid``, out ``arready``, in ``arid[3:0]``, ``araddr[31:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arprot[2:0]``
   * - R
     - out ``rvalid``, in ``rready``, out ``rid[3:0]``, ``rdata[63:0]``,
       ``rresp[1:0]``, ``rlast``

Slave port k (``slv<k>_``, k = 0 to 3), AXI4 master side
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction as seen by the block)
   * - AW
     - out ``awvalid``, in ``awready``, out ``awid[6:0]``, ``awaddr[39:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awprot[2:0]``
   * - W
     - out ``wvalid``, in ``wready``, out ``wdata[63:0]``, ``wstrb[7:0]``,
       ``wlast``
   * - B
     - in ``bvalid``, out ``bready``, in ``bid[6:0]``, ``bresp[1:0]``
   * - AR
     - out ``arvalid``, in ``arready``, out ``arid[6:0]``, ``araddr[39:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arprot[2:0]``
   * - R
     - in ``rvalid``, out ``rready``, in ``rid[6:0]``, ``rdata[63:0]``,
       ``rresp[1:0]``, ``rlast``

Configuration port (``cfg_``), AXI4-Lite slave side on ``cfg_clk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction as seen by the block)
   * - AW
     - in ``awvalid``, out ``awready``, in ``awaddr[15:0]``
   * - W
     - in ``wvalid``, out ``wready``, in ``wdata[31:0]``, ``wstrb[3:0]``
   * - B
     - out ``bvalid``, in ``bready``, out ``bresp[1:0]``
   * - AR
     - in ``arvalid``, out ``arready``, in ``araddr[15:0]``
   * - R
     - out ``rvalid``, in ``rready``, out ``rdata[31:0]``, ``rresp[1:0]``

Partition ports (``xbar_master``)
---------------------------------

The master side keeps the AXI4 names with the prefix ``mst_`` (``mst_awvalid``
and so on, widths as at the top). The other ports are below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock (``scan_clk`` in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs
   * - ``tbl_valid``
     - in
     - 1
     - high for one cycle per table access
   * - ``tbl_write``
     - in
     - 1
     - 1 for a write, with ``tbl_valid``
   * - ``tbl_index``
     - in
     - 8
     - window index, with ``tbl_valid``
   * - ``tbl_wdata``
     - in
     - 32
     - entry to write, with ``tbl_valid``
   * - ``tbl_enable``
     - in
     - 1
     - the master's enable bit
   * - ``tbl_done``
     - out
     - 1
     - high for one cycle when the access is done
   * - ``tbl_rdata``
     - out
     - 32
     - read entry, valid with ``tbl_done``
   * - ``xb_ar_valid``
     - out
     - 1
     - high for one cycle per read request
   * - ``xb_ar_id``
     - out
     - 4
     - master ID
   * - ``xb_ar_addr``
     - out
     - 40
     - extended address
   * - ``xb_ar_len``, ``xb_ar_size``, ``xb_ar_burst``, ``xb_ar_prot``
     - out
     - 8, 3, 2, 3
     - as received
   * - ``xb_ar_group``
     - out
     - 4
     - alias group of the window
   * - ``xb_ar_window``
     - out
     - 8
     - window index (``addr[31:24]``)
   * - ``xb_ar_credit``
     - in
     - 1
     - high for one cycle per AR request-buffer entry freed
   * - ``xb_aw_*``
     - out, in
     -
     - as ``xb_ar_*``, for writes
   * - ``xb_w_valid``
     - out
     - 1
     - high for one cycle per W beat
   * - ``xb_w_data``, ``xb_w_strb``, ``xb_w_last``
     - out
     - 64, 8, 1
     - the beat
   * - ``xb_w_credit``
     - in
     - 1
     - high for one cycle per W buffer entry freed
   * - ``xb_r_valid``
     - in
     - 1
     - high for one cycle per R beat
   * - ``xb_r_id``, ``xb_r_data``, ``xb_r_resp``, ``xb_r_last``
     - in
     - 4, 64, 2, 1
     - the beat
   * - ``xb_r_credit``
     - out
     - 1
     - high for one cycle per read data buffer slot freed
   * - ``xb_b_valid``
     - in
     - 1
     - high for one cycle per B response
   * - ``xb_b_id``, ``xb_b_resp``
     - in
     - 4, 2
     - the response
   * - ``xb_b_credit``
     - out
     - 1
     - high for one cycle per B buffer slot freed

Every ``xb_`` and ``tbl_`` output is driven from a flip-flop, and every
``xb_`` and ``tbl_`` input enters a flip-flop. A ``tbl_valid`` pulse in cycle T
holds ``mst_arready`` and ``mst_awready`` low in cycle T+2, when the SRAMs
are accessed, and is answered by ``tbl_done`` in cycle T+4. The next
``tbl_valid`` to the partition comes after ``tbl_done``.

Register map
------------

The configuration port decodes ``awaddr[15:2]`` and ``araddr[15:2]``, and
ignores bits 1:0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000 to 0x1FFC
     - ``WINDOW[m][w]``
     - RW
     - random
     - window entry ``w`` (``addr[9:2]``) of master ``m`` (``addr[12:10]``),
       in the format of the specification, section Addresses and windows
   * - 0x2000
     - ``CTRL``
     - RW
     - 0
     - Bits 7:0 enable masters 7 to 0. The other bits read 0.
   * - 0x2004
     - ``STATUS``
     - RO
     - live
     - Bit 0 is 1 while the top's core reset register holds the core domain
       in reset. That register follows ``rst_n`` one ``clk`` cycle later. The
       other bits read 0.

Configuration port
------------------

The port holds one AW, one W and one AR, and runs one access at a time. A
write is waiting once both its AW and its W are held, in either order. A
channel that holds an AW, W or AR keeps its ready low until the response of
that access has been handshaken. Table accesses are carried out in the core
domain, and the other registers answer from the configuration domain.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect or read data
   * - table write, ``wstrb`` = 0xF
     - OKAY
     - both copies of the entry written in the same core cycle, before the B
   * - table write, any other ``wstrb``
     - SLVERR
     - nothing written, because the SRAM has no write mask
   * - table read
     - OKAY
     - the write-channel copy, all 32 bits
   * - table access while the core domain is in reset, or cut by a core reset
     - SLVERR
     - read data 0. A write that was cut may or may not have updated both
       copies, but not one alone.
   * - ``CTRL`` write
     - OKAY
     - bits 7:0 written when ``wstrb[0]`` is 1, nothing otherwise
   * - ``CTRL`` read
     - OKAY
     - the enable bits
   * - ``STATUS`` write
     - OKAY
     - nothing changes
   * - ``STATUS`` read
     - OKAY
     - bit 0 as above
   * - any other address
     - DECERR
     - nothing written, read data 0

Master ports
------------

The readys and valids that the block drives come from flip-flops.
``arready`` and ``awready`` are low while the master's queue of 24 requests
is full, counting the request in the port slice and one being accepted and
ignoring one that leaves in the same cycle. Both are also low in one cycle of
each table access to that master. ``awready`` is also low while 37 accepted
AWs still have W beats to pass through the partition (see One master), and
``wready`` is low while the partition holds 16 W beats. A request handshaken
in cycle 0 with no contention is offered at its slave port in cycle 6. An R
beat or a B accepted at a slave port in cycle E is offered at the master port
in cycle E+6 at the earliest.

Slave ports
-----------

The slave-port ID is ``{master index[2:0], master ID[3:0]}``. ``len``,
``size``, ``burst`` and ``prot`` pass through unchanged, and the address is
the extended address. AR, AW and W leave from four-entry queues, and R and B
enter two-entry buffers whose ready is high while the second entry is free.
The block expects each ID's R bursts and B responses in the order in which
the slave accepted the requests, and it frees a tracker entry when a last R
beat is accepted.

Requests that meet
------------------

The Run column names the testbench run that checks each case
(Basanite-XBAR specification, section Verification). A case marked none is
not checked by the testbench, so you must cover it yourself. A request's head
is the head of its master's request buffer at the spine centre, where the
arbiters and the alias masks act. A request with nothing ahead of it in its
queue or request buffer, and no earlier transaction of its ID to wait for,
reaches its head three cycles after its master handshake, so two such
requests accepted in the same cycle reach their heads together.

One master
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - two requests on one channel, any IDs
     - they leave the queue in the order accepted, and forwarded ones are
       granted in that order. A request that waits at the head of its queue
       or request buffer holds every later one on its channel.
     - ``random``
   * - an AR and an AW in one cycle
     - independent, unless they form an alias pair (see One line)
     - ``random``
   * - two requests of one ID and one destination
     - both leave in order, and the slave returns them in order
     - ``random``, ``errors``
   * - two requests of one ID and different destinations: two slaves, a
       tracked and an untracked read, or a local error and a forwarded
       request
     - the later one waits at its queue head until every earlier transaction
       of its ID has handed its last R beat or its B to the master
     - ``single_id``, ``alias`` (case ``a``), ``errors``
   * - a 32nd request of one ID
     - waits at its queue head until one of the 31 has handed its last R beat
       or its B to the master
     - ``errors``
   * - a read and a write of one ID
     - not ordered against each other
     - ``random``
   * - responses of different IDs
     - any order. R beats of different IDs can interleave beat by beat,
       between slaves and between a local error and slave data. Local and
       slave B responses alternate while both wait.
     - ``errors``, ``random``
   * - W beats ahead of their AW
     - up to 16 beats are held in the partition. They leave it only once
       their AW has been accepted and checked.
     - ``random``
   * - AWs ahead of their W beats
     - at the partition's own ports up to 37 (``QUEUE_DEPTH`` + 13) are
       accepted, and ``awready`` then stays low until the last beat of the
       oldest of them has passed through the partition, sent or dropped. At
       the top, when every AW is forwarded, 36 are accepted (the queue's 24,
       the request buffer's 4 and the W order queue's 8), and the full queue
       then holds ``awready`` low.
     - ``errors``
   * - W beats of two writes to different slaves
     - they leave in the order of the AWs, so the second write's beats wait
       until the first write's last beat has left the W buffer at the spine
       centre
     - ``workload``, ``random``
   * - W beats of a write that completes locally
     - accepted and dropped up to ``wlast``. Its B follows the last beat, in
       the order of its ID.
     - ``errors``
   * - a read and a write of one line through one window
     - not ordered. Either can reach the slave first.
     - ``alias`` (case ``no_match``)
   * - a read and a write of one line through two windows of one nonzero
       alias group
     - an alias pair, ordered as if they came from two masters
     - ``random``, ``alias_stress``

One line
^^^^^^^^

A read and a write form an alias pair when they go to the same line
(``ext_addr[39:8]``) through windows of the same nonzero alias group and
differ in master index or window index. The block compares the alias group,
the master and window indexes, the slave and the line's offset in its window
(``ext_addr[23:10]``), and leaves out the window's base. Every window of one
nonzero alias group, in every master's table, must therefore hold the same
base. If windows of different bases share a group, a read and a write at the
same offset in them are ordered as an alias pair too (a false match), and
the cases below hold for them as well. Cycle E is the cycle in which the
slave port accepts the read's last R beat.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - the read of an alias pair reaches its head before the write
     - the write's AW is offered at the slave port no earlier than cycle
       E+6, and in E+6 when nothing else holds it
     - ``alias`` (cases ``a``, ``d``, ``g3_free``, ``g4``, ``g4_tracked``,
       ``i``)
   * - both reach their heads in the same cycle
     - the read goes first, as above
     - ``alias`` (cases ``c`` and ``h``)
   * - the read is at its head in the write's first cycle there, but loses
       its slave's AR arbitration
     - the read goes first, as above
     - ``alias`` (case ``g2``)
   * - the read reaches its head after the write
     - the read is granted at least one cycle after the write, and it returns
       the old or the new line, whole, from a bank that keeps line order
       (Basanite-XBAR integration notes, section Bank controller
       requirements)
     - ``alias`` (cases ``d``, ``g3``, ``m4``)
   * - reads that reach their heads while a write waits for earlier reads
     - they wait for the write's grant, and the write waits only for the reads
       that reached their heads before it or with it
     - ``alias`` (cases ``b``, ``g5``)
   * - two reads of one line
     - not ordered against each other
     - ``random``
   * - two writes of one line
     - not ordered by the block. They reach the slave in the order of their
       AW grants, and their W beats follow that order.
     - ``random``
   * - a read or a write through a group-0 window, or windows of two groups
     - not ordered
     - ``alias`` (case ``no_match``, group 0 only)
   * - a ninth tracked read to one slave
     - the slave's tracker holds eight. The read waits at its head, and holds
       its master's later reads, until an entry is freed, and its AR is then
       offered no earlier than cycle E+6 of the read that freed it. Untracked
       reads pass.
     - ``alias`` (case ``e``)

One slave
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - requests of several masters for one slave in one cycle
     - round robin, with one AR and one AW grant a slave a cycle. After a core
       reset the lowest master index goes first, and afterwards the next index
       after the last grant.
     - ``workload`` (order not checked)
   * - an AR and an AW for one slave in one cycle
     - both can be granted, by separate arbiters
     - ``random``
   * - requests of two masters with the same ID to one slave
     - independent, because the slave-port ID carries the master index
     - ``random``
   * - a stream of requests to one slave
     - at most four AR and four AW handshakes at the slave port in any five
       consecutive cycles. W beats can follow one a cycle.
     - none
   * - a slave that holds ``arready``, ``awready`` or ``wready`` low
     - four requests or beats wait in that channel's queue, and then that
       slave gets no further grant or beat on the channel. A head that waits
       for it holds its master's later requests on that channel, to every
       slave. The W beats of the master at the head of the slave's W order
       also wait, with that master's beats to other slaves behind them, and
       once the four-beat W buffer at the spine centre and the partition's 16
       beats are full, that master's ``wready`` falls.
     - ``random``, ``core_reset``
   * - a ninth write to one slave, or from one master, while eight granted
       writes there still have W beats to send
     - it waits at its head until the oldest of the eight has sent its last
       beat from the W buffer at the spine centre
     - ``errors`` (one master only)
   * - W beats of several writes to one slave
     - the slave receives them in the order of its AWs, each write's beats
       together. It waits for the beats of the write at the head of that
       order while other masters' beats are ready.
     - ``workload``, ``random``
   * - a write's AW and its first W beats
     - While earlier AWs wait in the slave's AW queue, the W beats of the
       writes behind them can be offered ahead of their own AW's VALID.
       Otherwise the first W beat comes in the cycle of its AW's VALID at
       the earliest, and it can come ahead of the AW's handshake while the
       slave holds ``awready`` low.
     - ``random``
   * - R or B beats of one slave for a master whose read data or B buffer is
       full
     - the slave port's ``rready`` or ``bready`` falls once its two-entry
       buffer fills, and the beats of other masters from that slave wait
       behind, until that master takes beats. A master that holds ``rready``
       or ``bready`` low can stall other masters in this way.
     - ``random`` (B credits of one master only)
   * - R or B beats of several slaves for one master
     - round robin over the slaves, beat by beat. After a core reset slave 0
       goes first.
     - ``random`` (order not checked)
   * - last R beats of one slave-port ID
     - each frees the oldest tracker entry of that ID at that slave, and none
       when no entry has it
     - ``alias`` (case ``a``)

Window table accesses
^^^^^^^^^^^^^^^^^^^^^

A change of a window or an enable bit meets the master's traffic at the
lookup, in the cycle after the master handshake. A request keeps what it saw
there, in its queue, on its way to the slave and in the alias tracker.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - request through a window whose entry is being written
     - A request handshaken at or before the edge at which the
       configuration port holds both the AW and the W sees the old entry.
       One handshaken at or after the edge at which ``cfg_bvalid`` rises
       sees the new entry. One in between sees either, whole. A read and a
       write accepted in the same cycle see the same entry, because both
       copies change in one core cycle.
     - ``tables``
   * - request accepted before a table write and still waiting when it ends
     - keeps the old translation, checks and alias group. While a window's
       group changes, a read and a write that saw different groups are not
       ordered.
     - ``tables``
   * - table read or write of a master's window while that master offers
       requests
     - that master's ``arready`` and ``awready`` are low for one cycle, and
       no other master is affected
     - none
   * - request while its master's enable bit is being written
     - A request handshaken at or before the edge at which ``cfg_bvalid``
       rises sees the old bit, and one handshaken after that edge sees the
       new bit. A request that saw the bit at 0 completes with DECERR in the
       order of its ID, and requests past the lookup finish normally.
     - ``tables``, ``cfg_reset``
   * - a write (AW and W held) and a read waiting in the same ``cfg_clk``
       cycle, whatever their addresses
     - the write first, so a read of the same entry returns the new value
     - ``tables``
   * - two table writes to one entry
     - done in the order that the port accepted them, and the later value
       stays
     - ``tables``
   * - table access while the core domain is in reset, or cut by a core
       reset
     - SLVERR, as in section Configuration port. An access counts as such
       when ``STATUS`` bit 0 is 1 in any cycle from its start to the edge at
       which its response is offered. It starts at the edge at which the
       configuration port holds the whole access, or at the later edge at
       which the response of the access before it is handshaken. Within one
       core cycle of either edge it may answer either way. ``CTRL`` and
       ``STATUS`` accesses are served as usual. After ``STATUS`` bit 0 reads
       0, table accesses are served again.
     - ``core_reset``
   * - configuration reset during an access
     - the access is dropped without a response, and so is a transfer
       handshaken after ``cfg_rst_n`` falls and before the port falls quiet.
       A table write whose AW and W were both held may already have started
       in the core domain. It then still writes both copies, unless a core
       reset cuts it, so the entry holds the old or the new value, the same in
       both copies. The next table access waits until it has finished there.
     - ``cfg_reset``

Resets and traffic
^^^^^^^^^^^^^^^^^^

The clock edges at which each port falls quiet and is ready again are given
in the Basanite-XBAR integration notes, section Resets.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - core reset in mid-traffic
     - every transaction in flight is dropped without a response at either
       side, including transfers handshaken after ``rst_n`` falls and before
       the ports fall quiet. Every credit count restarts full on both sides of
       its loop, so no credit from before the reset is used after it. Tables
       and ``CTRL`` keep their values.
     - ``core_reset``
   * - request in the first cycle after a core reset
     - taken at the fourth rising edge of ``clk`` with ``rst_n`` high, and
       served
     - ``core_reset``
   * - configuration reset in mid-traffic
     - the enable bits clear. A request handshaken at a master port at or
       before ``cfg_clk`` edge 2 of the reset (edges counted as in the
       Basanite-XBAR integration notes, section Resets) sees the enable bit
       as it was. One handshaken after that edge sees it at 0 and completes
       with DECERR. Requests past the lookup finish normally, and the
       tables keep their contents.
     - ``cfg_reset``
   * - configuration access in the first ``cfg_clk`` cycle after a
       configuration reset
     - taken at the third rising edge of ``cfg_clk`` with ``cfg_rst_n`` high,
       and served
     - ``cfg_reset`` (served, edge not checked)
   * - both resets asserted together
     - the outcomes of the core and the configuration reset together. A
       table write cut by both gets no response, and the entry holds the old
       or the new value, the same in both copies.
     - none
