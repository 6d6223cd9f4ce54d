Interface of dvf_top
====================

``dvf_top`` takes the track words of one event at a time on its west edge and sends the event's best
vertices, at most 16 records, on its east edge. Software sets the windows, weights and thresholds over
AXI4-Lite on the north edge. This note gives everything that can be seen at the ports and registers.
The arithmetic that turns tracks into vertices is given in the plan (doc/plan.rst, "Arithmetic") and,
bit for bit, by the reference model in ``model/dvf_model.py``.

Ports
-----

=================  ====  =====  ===========  ==========================================================
Port               Dir   Width  Clock        Function
=================  ====  =====  ===========  ==========================================================
core_clk           in    1                   core clock, 924 ps
core_rst_n         in    1      core_clk     core reset, active low, synchronous
cfg_clk            in    1                   configuration clock, 1848 ps, rising edges on core_clk's
cfg_rst_n          in    1      cfg_clk      configuration reset, active low, synchronous (ARESETn)
trk_valid          in    1      core_clk     a track word is offered
trk_data           in    72     core_clk     track word
trk_last           in    1      core_clk     the word ends its event
trk_ready          out   1      core_clk     the block takes the word at this edge
vtx_valid          out   1      core_clk     a vertex record is sent (no back-pressure)
vtx_data           out   64     core_clk     vertex record
vtx_last           out   1      core_clk     the record ends its event
s_axi_aw*          in    12     cfg_clk      write address (awvalid, awready out, awaddr)
s_axi_w*           in    32     cfg_clk      write data (wvalid, wready out, wdata, wstrb[3:0])
s_axi_b*           out   2      cfg_clk      write response (bvalid, bready in, bresp)
s_axi_ar*          in    12     cfg_clk      read address (arvalid, arready out, araddr)
s_axi_r*           out   32     cfg_clk      read data (rvalid, rready in, rdata, rresp)
test_mode          in    1                   test mode, 0 in operation
scan_en            in    1                   scan shift enable, 0 in operation
scan_in            in    8                   scan chain inputs
scan_out           out   8                   scan chain outputs
=================  ====  =====  ===========  ==========================================================

NUM_LANES is a parameter of dvf_top, 1 in this design. The event limit N_MAX follows from it:
26, 36 and 44 tracks for 1, 2 and 3 lanes. The BUILD register gives both.

Track input
-----------

A word is taken at a rising edge of core_clk where trk_valid and trk_ready are both high. trk_ready may
fall while trk_valid is high. The source may raise trk_valid at any time and must hold the word until it
is taken. trk_last marks the final word of an event.

======  ==========  ======  ==========================================================
Bits    Field       Format  Meaning
======  ==========  ======  ==========================================================
71:56   kappa       s16     signed curvature, LSB 2^-22 per mm, positive for a
                            counter-clockwise turn
55:44   phi0        u12     direction at the point of closest approach, LSB 2 pi / 4096
43:32   d0          s12     signed impact parameter, 1 mm per LSB
31:20   z0          s12     z at the point of closest approach, 0.5 mm per LSB
19:4    tan_lambda  s16     dip, LSB 2^-12
3:0     quality     u4      track quality, 0 marks a null track
======  ==========  ======  ==========================================================

The point of closest approach is (-d0 sin phi0, d0 cos phi0) and the centre of the circle lies at
distance d0 + 1/kappa along the same normal.

- A null track (quality 0) is not stored. It may carry trk_last, so an event with no tracks is one null
  word with trk_last.
- An event stores at most N_MAX tracks. Later tracks of the event are taken but not stored. They are
  counted in DROPPED and set the overflow flag of the event's last record.
- trk_ready is low while neither event buffer bank can take the next word, and while the registered core
  reset acts. A word offered in the cycle after a core reset ends can be taken at the following edge if a
  bank is free.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Events at the limit that are offered back to back are taken at one every S(N_MAX, L) + 22 cycles, where
S is the length of the pair stream (doc/plan.rst). That is 373 cycles at one lane, against one event every
486 cycles.

An event's last vertex record leaves at most 450 cycles after its last track word was taken (431 in this
design), provided that events keep the arrival condition: one event is offered in each slot of 486
cycles, and every event's last track word is taken within the same window of 121 cycles of its slot. The
window may lie anywhere in the slot, but it is the same for every event.

Vertex output
-------------

Each event sends between 1 and 16 records on consecutive cycles, in descending score order, with vtx_last
on the final one. Records of different events never interleave. There is no back-pressure. vtx_data and
vtx_last carry no meaning while vtx_valid is low.

From release 1.1 on, an event sends at most VTX_LIMIT + 1 records, using its own committed copy of
VTX_LIMIT. An event whose vertex table holds more vertices sends the highest-scored ones in the usual
order, and the rest are dropped. vtx_last and the overflow flag go on the last record sent. An event with
no vertex still sends its one empty record. Release 1.0 has no such limit.

======  ============  ======  ========================================================
Bits    Field         Format  Meaning
======  ============  ======  ========================================================
63:51   x             s13     vertex x, 1 mm per LSB
50:38   y             s13     vertex y, 1 mm per LSB
37:25   z             s13     vertex z, 0.5 mm per LSB
24:13   score         u12     sum of the candidates' scores, saturating at 4095
12:7    multiplicity  u6      number of candidates folded in, saturating at 63
6:3     event         u4      event number: low bits of the count of trk_last words taken
                              before the event's own, so the first event after both
                              resets carries 0
2       restart       flag    first record after a core reset
1       overflow      flag    the event had tracks beyond N_MAX (last record only)
0       empty         flag    the event has no vertex, and position, score and
                              multiplicity are zero
======  ============  ======  ========================================================

Records of equal score leave in the order of the vertex table's entries, lowest first. An event with no
vertex still sends one record, with empty set and vtx_last, so that every event's end is seen.

The event count runs from the last time both resets were asserted together. A core reset alone does not
clear it, so the receiver can tell which event a record belongs to after a core reset, and how many events
were lost.

Register map
------------

The registers sit on cfg_clk. Addresses are byte addresses, and every register is 32 bits wide.

======  ==========  ======  ==========================  ======================
Offset  Name        Access  Fields                      Reset
======  ==========  ======  ==========================  ======================
0x000   ID          RO      31:0 0x44564631             constant
0x004   BUILD       RO      1:0 NUM_LANES, 13:8 N_MAX   constant
0x010   Z_WINDOW    RW      11:0 z agreement, 0.5 mm    20
0x014   R_MIN       RW      11:0 smallest radius, mm    2
0x018   R_MAX       RW      11:0 largest radius, mm     100
0x01C   WEIGHTS     RW      7:0 quality weight,         16, 4
                            15:8 z weight
0x020   SCORE_MIN   RW      11:0 score threshold        0
0x024   MERGE_XY    RW      7:0 merge window in x       3
                            and y, mm
0x028   MERGE_Z     RW      7:0 merge window in z,      6
                            0.5 mm
0x02C   VTX_LIMIT   RW      3:0 records per event,      15
                            less one (release 1.1)
0x030   COMMIT      WO      0 commit                    
0x034   STATUS      RO      0 commit pending            0, configuration reset
0x040   EVENTS      RO      31:0 events completed       0, core reset
0x044   DROPPED     RO      31:0 tracks not stored      0, core reset
======  ==========  ======  ==========================  ======================

- Unused bits read as zero and ignore writes. Byte strobes apply to their bytes.
- An address that is not in the table, or has bits 1:0 set, answers SLVERR, with read data zero.
- A write to a read-only register is ignored and answers OKAY. COMMIT reads as zero.
- Release 1.0 has no VTX_LIMIT. There, 0x02C is not in the table and answers SLVERR.
- EVENTS counts events whose last record has left, at the core_clk edge that takes that record. DROPPED
  counts tracks not stored because of the event limit, each 13 core_clk cycles after the edge that took it.
- STATUS clears at the stream start that takes the new set, 14 core_clk cycles after the edge that took
  that event's last track word if the event does not wait.
- A read returns the value held at the cfg_clk edge that takes its AR.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The block never works from the RW registers directly. A write to COMMIT with bit 0 set (and strobe 0
set) copies all RW registers at once into a committed set. Each event takes its own copy of the committed
set when its pair stream starts, and keeps it until its last record has left. So an event is always
processed with one complete configuration, and a change that spans several registers takes effect only
with the commit that follows it.

STATUS bit 0 is set by a commit and cleared when a stream has taken the new committed set. While no
event arrives it stays set. A configuration reset clears it, and a core reset alone leaves it as it is.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- AW and W are taken independently, and the slave holds one of each. bvalid rises in the second cfg_clk
  cycle after the edge that takes the later of AW and W. While B waits, the next write address and data
  can be taken and held, and the bvalid of that write rises in the second cycle after the waiting B is
  accepted.
- rvalid rises in the first cfg_clk cycle after the edge that takes AR. arready returns in the cycle after
  R is accepted.
- arready, awready and wready are high in the first cycle after a configuration reset ends.
- A read and a write taken in the same cycle proceed independently. When they name the same register,
  the read returns the value from before the write.
- All ready and valid outputs are low while the registered configuration reset acts.

Collisions and their outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =======================================================
Requests that meet                                     Outcome
=====================================================  =======================================================
AXI read and write to one register in one cycle        the read returns the old value
Commit while an event is in flight                     the event keeps its copy; the next stream takes the
                                                       new set
Commit, then a write before the next stream starts     the stream takes the committed set; the later write
                                                       waits for the next commit
Commit at the edge at which a stream starts            the stream takes the set from before the commit;
                                                       STATUS stays set and the next stream takes the new set
Configuration reset clearing the committed set at the  the stream takes the set from before the reset; the
edge at which a stream starts                          next stream takes the reset values
Two commits before a stream starts                     the stream takes the second
Two candidates of one cycle on one vertex entry        folded in lane order (lane 0 first), as if they had
                                                       come in consecutive cycles
A candidate on an entry that is still being updated    folded after that update, in arrival order
A candidate that meets several entries                 folded into the lowest-numbered entry
Table full, candidate meets no entry                   it replaces the lowest-scored entry if its score is
                                                       strictly higher (lowest-numbered among equals),
                                                       otherwise it is dropped
=====================================================  =======================================================

Resets
------

Each domain has its own reset, registered once on entry, and every control register (state, valid bits,
counters and configuration) is reset synchronously. Data registers that travel with a valid bit are not
reset, nor are registers that are loaded before every use (the configuration shadows and, from release
1.1 on, the record counter of the emission). At the ports this shows in vtx_data and s_axi_rdata, which are unknown after power-up until the
first record and the first read, while their valid is low. A reset of one cycle of its clock is enough.

Core reset alone (core_rst_n)
  The conditioner, event buffers, pair generator, lanes and merge unit are cleared, and every event in
  flight is lost. trk_ready and vtx_valid are low in every cycle whose closing edge resets the logic behind
  them, so no word is taken into a reset and no record leaves from one. The configuration registers, the
  committed set and the event number keep their values. EVENTS and DROPPED are cleared. The first record
  after the reset carries the restart flag, which tells the receiver to close an event left open; the event
  it belongs to may be a fragment, and its event number says which event it is.

Configuration reset alone (cfg_rst_n)
  The RW registers and the committed set return to their reset values, an AXI transaction in progress is
  abandoned with no response owed (the master is reset with the slave, since cfg_rst_n is its ARESETn), and
  all AXI ready and valid outputs are low while it acts. Events already in flight keep their copies. The
  next stream takes the committed set, which now holds the reset values. EVENTS and DROPPED keep their
  values. Track and vertex traffic carries on.

Both resets together
  As both of the above, and the event number returns to zero. It is cleared when core_rst_n is sampled
  low at a core_clk edge and cfg_rst_n was sampled low at the latest cfg_clk edge at or before that edge.

Test inputs
-----------

test_mode and scan_en are 0 in operation. With test_mode at 1 the memories are isolated: their chip
enables are held low, and their read data comes from scan registers. With scan_en at 1 every register
shifts along its scan chain. There are eight chains, scan_in[k] to scan_out[k], each on one clock. The
flops have an inverting output, so a chain may invert the data it shifts.
