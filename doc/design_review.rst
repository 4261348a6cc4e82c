Basanite-XBAR design review
===========================

The plan of Basanite-XBAR was checked against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Cases R1 to R7 and the lesser points come from that check. R8 was found while
the specification was written, and R9 to R12 later. Each fault below has a
failing case that can be shown, and the Basanite-XBAR specification carries
every fix. Run names refer to the testbench runs in the specification,
section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Master 0 alone issues single-beat reads back to back. After A is
       granted in cycle 3, the arbiter masks master 0 in cycle 4 because its
       request register still holds A, and B is granted only in cycle 5. The
       master gets 0.5 beats per cycle, and B reaches the slave in 7 cycles.
     - high
     - Requests cross the spine in a transport cycle into request buffers at
       the spine centre, fed by credits. The grant reads only the buffer
       heads and pops locally, so a master can be granted in consecutive
       cycles. The SRAM takes the window index straight from the port, which
       keeps the latency at six cycles.
     - ``master_throughput``, ``latency``
   * - R2
     - Master 1 has tracked reads X (ID 1, line L1) and Y (ID 2, line L2) at
       slave 1, and the slave returns Y first. Entries held no ID, so X's
       entry could be freed, and master 0's aliasing write to L1 granted
       while X was outstanding. An untracked read of ID 1 returning ahead of
       a tracked one did the same.
     - high
     - Each entry holds the slave-port ID, entries are kept in age order,
       and a last R beat frees the oldest entry with its ID. Tracked and
       untracked reads of one ID count as different destinations in the
       ordering rule.
     - ``alias`` (returns out of ID order), Murphi message model
   * - R3
     - Cores 1 and 2 poll line X through group-3 windows and reissue as soon
       as each read ends. Core 0's write to X through its own group-3 window
       always finds a matching entry and is never granted.
     - high
     - A write waits only for the reads recorded when it reached the head of
       its request buffer. Later reads are not ordered ahead of it.
     - ``alias`` (polling readers, G5), Murphi grant model
   * - R4
     - With slave 0's tracker empty, master 1's tracked AR and master 2's
       aliasing AW to line L are at their heads in the same cycle. The AW
       sees no entry, both are granted, and the read can return the new
       data.
     - high
     - In the write's first cycle at its head, a matching tracked read at
       any AR head of its slave also holds it, and the entry that this read
       takes when granted joins the write's wait mask. This first-cycle hold
       was later replaced by the order at the heads (R9).
     - ``alias`` (same cycle, cases (c) and (h)), Murphi grant model
   * - R5
     - Master 0 reads consecutive 256-byte lines with one ID. Each burst goes
       to the next slave and waits until the previous one completes, so 32
       beats take 52 cycles at a slave latency of 16 (0.62 beats per cycle).
     - high
     - None in the design. Returning one ID in order across slaves would
       need a reorder buffer of a whole burst per ID, or could deadlock
       between slaves. The specification states the rule, the integration
       notes ask for one ID per slave or per outstanding line, and the
       throughput figures are measured that way.
     - ``single_id``
   * - R6
     - 4,800 um2 of cells at 53% gave a 9,086 um2 partition, but utilization
       counts macros, and (4,800 + 702) / 9,086 is 60.6%.
     - medium
     - The core is sized for cells, taps and macros, about 10,400 um2. The
       partition is about 130 x 80 um and the die about 580 x 290 um.
     - floorplan check in CI
   * - R7
     - ``scan_en`` reaches about 50,000 scan and clock-gate pins. Timed at
       1 GHz with the master-port budget, it has about 455 ps from the west
       edge to the farthest partition against 390 to 650 ps needed, and
       every register would fall under the port-register skew check.
     - medium
     - ``test_mode`` and ``scan_en`` are held at 0 by case analysis in
       ``func``. In ``shift``, ``test_mode`` is held at 1 and ``scan_en`` is
       timed against ``scan_clk``.
     - sign-off timing in func and shift at both levels
   * - R8
     - The credit loop between a partition's request register and the top's
       request buffer is four cycles (send, buffer, pop, and the credit back
       into the credit register). Three entries give 0.75 requests per
       cycle.
     - high
     - Request buffers, W buffers and slave port queues have four entries.
     - ``master_throughput``
   * - R9
     - A matching read that reached its AR head after a waiting write, or
       that was at its head but lost its slave's arbitration in the write's
       first cycle, escaped the first-cycle hold. It could be granted before
       the write, and the write was then granted with the read outstanding.
     - high
     - Order at the heads. In its first cycle at the head, a write records
       the matching tracker entries (entry mask) and the AR heads that hold
       a matching read (pending mask). A read records the AW heads that hold
       an earlier matching write (write mask). Each waits until its masks
       are empty.
     - ``alias`` (read after a waiting write, G2), Murphi grant model
   * - R10
     - Windows that software never wrote hold random valid and permission
       bits after power-up, so a stray access could be translated with a
       random base.
     - medium
     - Software must write all 256 windows of a master, unused ones invalid,
       before it first sets that master's enable bit.
     - ``errors``
   * - R11
     - The order-at-the-heads rule, with masks loaded as plain registers in a
       head's first cycle and that cycle's events applied only from the next
       cycle: a write granted in a read's first cycle stays in the read's
       write mask and the read waits forever; an entry freed in a write's
       first cycle hangs the write; a pending read granted in the write's
       first cycle leaves its entry out of the mask, and the write is later
       granted with that read outstanding.
     - high
     - The masks recorded in a head's first cycle include that cycle's
       grants and frees, and a head is eligible in its first cycle by those
       masks.
     - Murphi grant model (``grant_registered_*`` variants fail, the rule
       passes), ``alias`` (G3 in both forms, G4 and its tracked form); the
       RTL's masks, formed in the cycle before the load, against the
       first-cycle masks: ``make check-mask-equivalence`` (random runs pass,
       the proof is undecided)
   * - R12
     - A read that reaches its head after a matching write is ordered only
       against the write's grant. The AR and AW output queues are separate,
       so a bank that interleaves the beats of the two returns a mix of old
       and new data.
     - medium
     - None in the block: ordering the read after the write's B would need
       a second tracker for writes. The integration notes require the bank
       never to interleave a read and a write of one line.
     - Murphi message model (``message_later_read`` fails without the bank
       rule), ``alias`` (M4, with a bank that keeps line order)
   * - L1
     - A table write with partial strobes would write the unstrobed bytes
       with stale data, because the SRAM has no write mask.
     - low
     - The write answers SLVERR and changes nothing.
     - ``errors``
   * - L2
     - The SRAMs power up random, so a master could translate through random
       entries before software has written its table.
     - low
     - Each master has an enable bit, reset to 0, and a disabled master's
       requests complete with DECERR.
     - ``errors``, ``cfg_reset``
   * - L3
     - A table access cut off by a core reset had no defined response.
     - low
     - It completes with SLVERR.
     - ``core_reset``
   * - L4
     - WRAP and FIXED bursts had no defined outcome.
     - low
     - WRAP bursts within one line pass to the slave, and FIXED bursts
       complete locally with SLVERR.
     - ``errors``
   * - L5
     - The figures had no stated run or window, so a figure could be taken
       from a run that favoured it.
     - low
     - Each figure is printed by one run only, over 1,024 cycles after 256
       cycles of warm-up.
     - ``workload``, ``master_throughput``, ``latency``, ``single_id``
   * - L6
     - The grant cycle carried a half-die wire, which closed on paper only
       with LVT cells.
     - low
     - The grant reads only registers beside the arbiters, and the long
       wires sit in the transport cycles.
     - sign-off timing in func and shift at both levels
