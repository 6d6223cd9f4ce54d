Bench, coverage and mutants
===========================

The sign-off command's function checks ran on the RTL at NUM_LANES = 1.

======================================  ===========  =================================================
Check                                   Commit       Result
======================================  ===========  =================================================
bench, ten runs and two unit benches    b95f353      pass; event_cycles 373, vertex_latency_cycles 431
coverage (lines and branches)           b95f353      pass, 90% reached
mutants, first draw                     b95f353      pass; 26 of 30 and 17 of 20 caught
mutants, after the new tests            56df47b      pass; 28 of 30 and 18 of 20 caught
bench, ten runs and three unit benches  b16b322      pass; event_cycles 373, vertex_latency_cycles 431
coverage (lines and branches)           b16b322      pass; 99.6% and 99.6%, 95.2% and 94.8% by the top
                                                     bench alone
mutants, same draw                      b16b322      pass; 28 of 30 and 18 of 20 caught
======================================  ===========  =================================================

The unit benches run only in the coverage and mutant checks. The merge unit's bench now runs twice, at
one lane as in the product and at two lanes, because only two lanes offer candidates that meet in one
cycle. Each run has its own vectors from the reference model.

Unknown outputs after reset
---------------------------

The top-level bench checks every output for unknown values. Control outputs (trk_ready, vtx_valid,
vtx_last, the AXI readies and valids, bresp, rresp and scan_out) count in every cycle from the first edge
at which their registered reset acts. vtx_data and the read data count only while their valid is high.

Verilator has two states, so these checks cannot fail in the sign-off command. ``make xcheck-bench``
runs the core_reset, cfg_reset and axi runs of the same bench in four states with the simulator. All
three pass. In these runs every control output is known from the first edge of its reset, while two data
outputs are not:

===========  ==========================================  ===================================
Output       Unknown until                               Cause
===========  ==========================================  ===================================
vtx_data     the first record (cycle 522 of core_reset,  the record register has no reset
             cycle 1600 of axi)
s_axi_rdata  the first read (cycle 16 of every run)      the read data register has no reset
===========  ==========================================  ===================================

Both are unknown only while their valid is low, where the interface gives vtx_data no meaning and AXI
gives read data none. The interface's Resets section said that every register in the block is reset; it
now says that data registers travelling with a valid bit are not, and names these two outputs.

``make xcheck-bench-case`` removes the reset of vtx_last from a copy of the RTL. The core_reset run then
fails as it should::

    BENCH FAIL: vtx_last unknown once the core reset has acted (cycle 2)
    ...
    BENCH FAIL: vtx_last unknown once the core reset has acted (cycle 10)
    BENCH FAIL: 9 errors

Survivors
---------

The draw has not moved since 56df47b, and the same four mutants survive. The first draw left seven, and
three of them have had tests since 56df47b:

- A crossing near -8,150 mm, which a dropped range test lets through as a small coordinate once it is cut
  to 13 bits (the limits run).
- A second write address offered while the first is still held (the AXI run).
- A configuration reset with a read response owed, which a lost reset of the read channel's state would
  leave stuck (the configuration reset run; the watchdog fires).

A lost reset of ``vtx_last`` is now caught in four states but still survives in the sign-off command.
The mutant lets vtx_last take its next value through the reset. In two states it differs from the design
only in the cycle after a one-cycle core reset that lands on an event's last record, where vtx_last is
high while vtx_valid is low. The interface gives vtx_last no meaning there, so no run can fail on it. In
four states the same change leaves vtx_last unknown in cycle 2, the first cycle in which the power-up
reset acts, and a copy of the RTL with it fails ``make xcheck-bench`` with the message above. The
sign-off command runs its mutants in two states only.

Three stay, each because no port can show it:

- The read register of a z memory wrapper, changed only after a write to a bank that is then read again
  before any lane uses it.
- ``rank[i] + 1`` stuck at 0 in the merge table, which at one lane runs only when the operand is already 0.
  The merge unit's own bench cannot reach it either, because the command mutates dvf_top alone and runs
  the unit benches on the unchanged RTL.
- A lost reset of the lane's pair tag, which travels with its valid bit and is used only with it.

These rest on reasoning and on identical port traces over the bench's stimuli, not on a proof. The
sign-off prover did not settle them within its time.

The coverage report leaves the test-mode branches of the two memory wrappers unreached, because the
bench holds test_mode at 0. The scan shift and capture check (``make scan-sim``) exercises them on the
netlist.

Release bars
------------

At a release the unit benches do not count, and the command refuses a release run of some checks alone.
The whole release run (runs/release.rst) passed coverage and mutants on the top bench alone: 95.2% of
lines and 94.8% of branches by that bench (the note of the run that recorded the figures), and 28 of 30
and 18 of 20 mutants caught, with the same four survivors.

Release 1.1
-----------

The patched bench has twelve runs: the ten of release 1.0, whose cases now also carry the committed
limit, and two new ones. test=vtx_limit sends events at limits of 1, 5 and 16 records, an event of exactly
limit + 1 vertices, the overflow flag on a limited last record, six full events back to back whose limits
are committed in mid-traffic so that two events with different limits are in flight, and empty and
one-track events at limits of 1 and 3, with EVENTS read after each event. test=vtx_limit_reset sets a
limit and then resets each domain alone in mid-traffic, the core once in mid-emission, with a read and a
write of VTX_LIMIT in the first cycle after each reset. test=axi now covers VTX_LIMIT's byte strobes and
the addresses around it, and the random runs draw limits for some events.

Run on the release 1.0 RTL, the two new runs, test=axi, test=cfg_reset and both random runs fail, each
on the limit or on the answer at 0x02C; the other six pass, as they never set a limit. The merge unit's
bench ties the two new limit inputs to 15, so the limit is tested at the top level only.

======================================  ===========  =================================================
Check                                   Commit       Result
======================================  ===========  =================================================
bench, twelve runs and three unit       49d97ac      pass; event_cycles 373, vertex_latency_cycles 431
benches, patched copy
coverage (lines and branches)           49d97ac      pass; 99.7% and 99.6%, 95.2% and 94.9% by the top
                                                     bench alone
mutants, patched copy                   49d97ac      pass; 28 of 30 and 18 of 20 caught, the same four
                                                     survivors
four states after reset, patched copy   49d97ac      pass; core_reset, cfg_reset, axi, vtx_limit_reset
======================================  ===========  =================================================

The draw of mutants did not fall on the new logic. Fifteen mutants of the new logic written by hand,
among them the faults of review finding E10, were each caught by the patched bench, three of them only by
the new runs; they are not part of the sign-off command's draw.
