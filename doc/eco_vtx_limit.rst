Release 1.1: vertex record limit
================================

The vertex merger beside the block takes the records of all nine slices and needs a bound, set by
software, on how many records one slice sends for one event. Release 1.1 adds that bound as a register,
VTX_LIMIT, and makes the change as an ECO on the routed database of release 1.0. This note is the plan of
the ECO: the change as seen at the registers and ports, the RTL change by unit, the netlist and layout
change with its estimates, and the tests.

Function
--------

- VTX_LIMIT is a new RW register at 0x02C. Bits 3:0 give the number of records that an event may send,
  less one. Its reset value is 15. Bits 31:4 read as zero and ignore writes. The address answers OKAY,
  where release 1.0 answers SLVERR, and that is the only difference that a block which never writes
  VTX_LIMIT shows.
- VTX_LIMIT is part of the committed set. A commit copies it with the other RW registers, each event takes
  its copy when its pair stream starts, and the event keeps that copy until its last record has left.
- An event whose vertex table holds more vertices than its limit sends only that many records, the highest
  scores first in the usual order, with vtx_last on the last one sent. The overflow flag keeps its meaning
  and goes on that last record. The vertices that are not sent are dropped with the table.
- An event with no vertex still sends one empty record, whatever the limit.
- Fewer records only shorten an event's emission, so the event period and the latency can only improve.
  Both goals stay as they are.

The model takes the committed limit of each event with the rest of its configuration and cuts the
event's record list after limit + 1 records, moving vtx_last and the overflow flag to the last record sent.

Per-event copy
~~~~~~~~~~~~~~

Release 1.0 keeps two configuration shadows in the control unit, selected by the event tag, because the
lanes and the merge unit still hold the previous event when the next stream starts. A stream starts only
while fewer than two events are in flight, and an event leaves flight with its last record, so the shadow
of an event's tag is not loaded again until that event's last record has left.

The limit joins both shadows as a 4-bit register beside the other fields, loaded with them at the stream
start. It is kept out of the packed configuration structures, because a new field there would renumber
every flop of the committed set and the shadows. The
emission logic takes the event's limit from the shadow of its tag when the event's end marker arrives
(end_valid), into a 4-bit down-counter of records still allowed. The end marker arrives after the event's
last candidate and at least three cycles before its first record, and the next event's end marker cannot
arrive before this event's last record, as in release 1.0 for the event number and the overflow flag,
which are taken at the same edge. Each record sent counts down, and the record sent at a count of zero is
the last. One signal, the last record sent, drives vtx_last, the overflow flag, the table clear and the
end of emission, so the in-flight count and EVENTS follow it. The restart flag is still cleared by the
first record after a core reset.

Cases worked through the plan:

- Two events in flight. Event A (tag 0) emits while event B (tag 1) streams. B's stream start loaded
  shadow 1 only; A's counter was loaded from shadow 0 at A's end marker, which came before B's records.
  A third stream cannot start before A's emit_done, so shadow 0 is not reloaded while A emits.
- Commit in the cycle in which an event takes its copy. The committed set and the shadow are written at
  the same edge, so the shadow takes the set from before the commit. STATUS stays set, and the next
  stream takes the new limit, as for every other field in release 1.0.
- Configuration reset alone in mid-traffic. The committed set returns to the reset values, the limit to
  15. Events whose stream has started keep their shadow copy, and the first stream that starts after the
  reset takes a limit of 16 records. A stream that starts at the edge at which the reset clears the
  committed set takes the set from before the reset (doc/interface.rst, collisions).
- Core reset alone in mid-traffic. The counter is a data register loaded at every end marker and read only
  while records are sent, so it needs no reset. The emission state is cleared as in release 1.0, and
  the first record after the reset carries the restart flag.
- Limit of 1 (VTX_LIMIT = 0). The first record is the last, with the overflow flag if the event had
  one. An empty event sends its one empty record.
- Limit of 16 (VTX_LIMIT = 15). The count reaches zero at the sixteenth record, which is also the last
  entry of a full table, so the output is release 1.0's.

RTL change
----------

=====================  ==========================================================  =========  =====
Unit                   Change                                                      Registers  Gates
=====================  ==========================================================  =========  =====
dvf_axil_regs          RW register at 0x02C, reset 15; committed copy; read        8          35
                       multiplexer and address decode
dvf_control            limit registers beside both shadows, loaded at the stream   8          10
                       start
dvf_pair_gen           end_tag register, which release 1.0 does not read, so that  1          0
                       synthesis removed it there
dvf_merge_emit         down-counter loaded at the end marker from the shadow of    4          35
                       the event's tag; the last record is the natural last or
                       the one sent at a count of zero; the table clear follows
dvf_merge_sort         end_tag and the shadow limits passed to the emission logic  0          0
Total                                                                              21         80
=====================  ==========================================================  =========  =====

The RTL, model, testbench and test changes are one patch, ``eco/vtx_limit.patch``, which make applies to a
copy of the repository's sources under the build folder. The release 1.0 sources stay as they are, so make
still rebuilds and signs off release 1.0.

Netlist and layout change
-------------------------

The ECO starts from the routed database of release 1.0 after the leakage pass. No tool computes a
functional patch, so we compute it from the netlists:

1. The patched RTL is synthesized with the flow's synthesis script. That netlist is the reference of the
   sign-off equivalence check.
2. The patched netlist and the routed netlist are simulated together on random register and port values
   (registers matched by name). Every compare point of the patched netlist (register input, clock gate
   enable, macro input and output port) whose function differs from the routed netlist's is marked.
3. From each marked point the patched netlist's cone is copied back to the first nets whose function the
   routed netlist already has. Those nets are reused, so only new logic is added.
4. The new cells are placed on free sites at the centre of the cells that they connect to, with every cell
   of the start database locked, and legalized.
5. The new flops are scan flops, stitched at the ends of the chains of their own clock: the eight cfg_clk
   flops at the end of chain 7, the thirteen core_clk flops at the end of a core_clk chain. Each clock pin
   joins a leaf net of the same branch as in the patched netlist, ungated for every new flop, and the
   leaf is taken among those of the flops that the new flop exchanges data with, never one behind a lane's
   or a macro's clock gate.
6. Cells whose outputs no longer drive anything are removed.
7. Only the new and changed nets are routed, incrementally.
8. Before the timing stage, the patched database's netlist is proved equal to the patched RTL. Random
   signatures only propose which nets can be reused. A net that is nearly constant on the random values
   (the decode of one address among 4,096, say) is never reused, and the proof catches any false match.

The block's ECO stage (flow/eco.tcl, taking this database as ECO_FROM) then repairs setup and hold on
extracted wires, and the fill, the leakage pass, GDS, netlist and hand-off views follow as for release 1.0.
The leakage pass runs again because the new and repair cells are LVT and SLVT, and release 1.0 ends just
above the RVT floor of 35%.

Estimates, written before the first layout run of the ECO:

============================  ========  ===============================================================
Figure                        Estimate  Basis
============================  ========  ===============================================================
Cells added by the patch      100       21 scan flops and 80 gates from the table above
Cells added by timing repair  300       about ten hold buffers for each of 30 new short paths: 20 scan
                                        links into the new flops, 8 committed-to-shadow paths between
                                        the two trees, the register copies and the counter
cells_added                   400       goal at most 800
cells_moved                   10        start cells that a resize in the timing stage pushes off their
                                        site; every start cell is otherwise locked; goal at most 20
cells_removed                 30        the old cones of the changed compare points
RVT share                     35.8%     release 1.0's 36.0% with 400 cells more, before the leakage pass
Chain lengths                 1,757     the chains of 1,744 and 231 cycles become at most 1,757 and 239
============================  ========  ===============================================================

Sign-off
--------

The ECO has its own sign-off configuration, ``signoff/dvf_top_vtx_limit.toml``. It includes the locked
limits file unchanged, names the patched copy as its design and the patched netlist as files.synth, and
holds the goals above. Its [frozen] table starts from the release 1.0 database and keeps ports, pins,
pin_order, outline, placement and clock_tree. The exceptions are listed by name, each with its reason: the
new flops (new sinks of the tree), the removed cells, and any start cell that the timing stage resizes and
moves.

The project's own checks run on the ECO's database as on release 1.0's: scan shift and capture through
every chain at the new lengths, the four-state runs after each reset, the Vt mix, the clock report and the
floorplan check.

Tests
-----

The patched testbench is written from this note and doc/interface.rst by an author other than the RTL
change's. It covers a limit of 1, a limit below the event's vertex count, the default of 16, a commit of a
new limit in mid-traffic that applies from the next event's copy on, a configuration reset alone in
mid-traffic (the limit returns to 16), a core reset alone in mid-traffic, and an access in the first cycle
after each reset ends. The review of this plan added a count of exactly limit + 1, two events in flight
with different limits, EVENTS after limited events, empty and one-track events back to back at limits 1
and 3, the overflow flag on a limited last record, byte strobes on VTX_LIMIT, and reads around its
address. Mutants and coverage on the patched copy meet the same bars as release 1.0.
