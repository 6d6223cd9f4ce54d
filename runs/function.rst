Bench, coverage and mutants
===========================

The sign-off command's function checks ran on the RTL at NUM_LANES = 1.

=====================================  =========  ==============================================
Check                                  Commit     Result
=====================================  =========  ==============================================
bench, ten runs and two unit benches   b95f353    pass; event_cycles 373, vertex_latency_cycles 431
coverage (lines and branches)          b95f353    pass, 90% reached
mutants, first draw                    b95f353    pass; 26 of 30 and 17 of 20 caught
mutants, after the new tests           56df47b    pass; 28 of 30 and 18 of 20 caught
=====================================  =========  ==============================================

The first draw left seven survivors. Three now have tests:

- A crossing near -8,150 mm, which a dropped range test lets through as a small coordinate once it is cut
  to 13 bits (the limits run).
- A second write address offered while the first is still held (the AXI run).
- A configuration reset with a read response owed, which a lost reset of the read channel's state would
  leave stuck (the configuration reset run; the watchdog fires).

Four stay, each because no port can show it:

- The read register of a z memory wrapper, changed only after a write to a bank that is then read again
  before any lane uses it.
- ``rank[i] + 1`` stuck at 0 in the merge table, which at one lane runs only when the operand is already 0.
- A lost reset of the lane's pair tag, which travels with its valid bit and is used only with it.
- A lost reset of ``vtx_last``, which shows only while vtx_valid is low, where the interface gives it no
  meaning.

These rest on reasoning and on identical port traces over the bench's stimuli, not on a proof; the
sign-off prover did not settle them within its time.

The coverage report leaves the test-mode branches of the two memory wrappers unreached, because the
bench holds test_mode at 0. The scan shift and capture check (``make scan-sim``) exercises them on the
netlist.
