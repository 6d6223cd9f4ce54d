Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second
reading of the plan against the requirements added the cases D1 to D5. Each row gives the failing case,
its severity, the fix now in the specification, and the run or check that covers it. Runs named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 36-track events back to back: the bank swap on the last write let event 2 be written into a bank
       still being read.
     - high
     - Bank states empty, filling, full, reading. The conditioner writes only an empty or filling bank,
       trk_ready is low otherwise, and a full bank is read only when the read side is free.
     - test=workload (every record against the model); bench assertion that no word is taken while
       the next word's bank is full or being read.
   * - R2
     - Candidates (0,5) and (0,6) of one vertex in consecutive cycles: a multi-cycle merge compares the
       second against a table without the first and splits the vertex.
     - high
     - Compare stage with same-cycle and update-stage forwarding, one combined update a cycle, unsorted
       table with score order made at emission, fold by selection. Merge unit planned at 7,000 cells.
     - dvf_merge_tb (same-cycle and consecutive meetings, forwarding, evictions); test=random and
       test=limits with dense vertices.
   * - R3
     - Lane flops start at random; the reset closes the lanes' clock gates, so stale valid bits reach the
       merge unit when the first stream opens them.
     - high
     - Every clock gate is enabled while its domain's registered reset is asserted.
     - Gate-level runs of sign-off from random and all-ones starts; the four-state run after reset
       (``make xcheck``).
   * - R4
     - core_rst_n falls with trk_valid and trk_ready high; a word is taken at the edge that resets the
       logic behind it and is lost. The same on AXI ready and vtx_valid.
     - high
     - trk_ready, vtx_valid and the AXI ready and valid outputs are gated by the registered reset.
     - test=core_reset and test=cfg_reset, with handshakes pending at the reset.
   * - R5
     - Back-to-back events gave S + 78 cycles, and a waiting event 818 cycles of latency.
     - high
     - The next stream may start 22 cycles after the previous stream's last read; event tag on every
       pair; two configuration shadows; arrival condition; back-to-back period S + 22.
     - test=workload (FIGURE event_cycles) and test=latency (FIGURE vertex_latency_cycles).
   * - R6
     - A core reset after 12 of 30 tracks makes tracks 13 to 30 a whole event; a reset in mid-emission
       leaves the receiver without vtx_last; a write taken before cfg_rst_n owes a response.
     - medium
     - Restart flag on the first record after a core reset; cfg_rst_n is the interface's ARESETn.
     - test=core_reset (mid-event and mid-emission), test=cfg_reset (mid-transaction), each with a
       transfer in the first cycle after the reset ends.
   * - R7
     - A radius window moved by two writes; a stream starting between them runs with a mixed window.
     - medium
     - Commit register and committed set; shadows loaded only from the committed set; STATUS bit.
     - test=config_change.
   * - R8
     - The outline sized from the netlist before scan starts placement at 58%, not 52%.
     - medium
     - Outline computed from the scan netlist and the macros at 52%.
     - The floorplan check in CI (utilization at the start of placement).
   * - D1
     - A commit loads only the shadow of the next event, so every second event runs with the old
       windows; loading from the live registers instead exposes uncommitted writes.
     - high
     - A commit copies the registers at once into a committed set on cfg_clk; every stream start loads
       its own shadow from that set. A configuration reset returns the set to defaults, which the next
       stream takes.
     - test=config_change (consecutive events on both shadows, and a write between commit and stream
       start); test=cfg_reset.
   * - D2
     - A full event followed by one-track events: three events in flight, and the third overwrites the
       shadow that the first still uses in the merge unit. An empty event has no last read to count from.
     - high
     - A stream also waits until fewer than two events are in flight; an empty event is a one-cycle
       marker stream, which counts as its last read.
     - test=short_events, with a commit pending.
   * - D3
     - After a core reset the receiver cannot tell whether the restart record belongs to the event it
       expects or to the one after, so the slice falls one event behind the other eight.
     - high
     - Every record carries the low four bits of the count of trk_last words taken, a counter that a
       core reset alone does not clear.
     - test=core_reset (event numbers across the reset).
   * - D4
     - Events whose last tracks keep the least permitted gap (347 cycles) in succession: the third event's
       latency is 466 cycles, and each further one adds 16.
     - high
     - The arrival condition is a window: every event's last track falls within the same 121 cycles of its
       486-cycle slot, so consecutive last tracks are at least 366 cycles apart. At one lane an event then
       waits at most 7 cycles and the wait does not carry over, so the latency stays within 431 cycles.
     - test=latency (late, early and late events in succession).
   * - D5
     - In scan capture the memory isolation register drives the read-data register through the wrapper's
       multiplexer; func and shift both block that path, so it has no hold check.
     - medium
     - A capture mode (test_mode 1, scan_en 0, both clocks at 10 ns), timed at the slow and fast corners.
     - The capture mode's timing in sign-off (signoff/dvf_top.toml).
