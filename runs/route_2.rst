.. ----------------------------------------------------------------
.. route_2.rst  Full runs of the frozen RTL with the ECO stage
.. ----------------------------------------------------------------

=====================================================
Runs R3 to R5: the frozen RTL to GDS and sign-off
=====================================================

All three runs build the frozen RTL (commit ``dd3cf80``) from a clean
build folder with ``make signoff`` in a checkout of their own, 8 threads.
Figures at the slow corner in mode ``func`` unless said otherwise.

Run R3
======

``make signoff`` at commit ``2470a1f``, with the clock tree of run R1. It
was stopped in global routing once trials T1 and T2 (clock-tree trials
record) had shown the cause of R1's hold miss: hold repair had again spent
its time on one endpoint behind a far clock gate. Its placement served the
two trials.

Run R4
======

``make signoff`` at commit ``703534b``: the tree of trial T2 (buffers beside
far clock gates, root fanout split to 8, ``sg13g2_buf_8`` only, no dummy
loads) and repair margins of 20%. The flow reached GDS in 47 minutes.
Its closure step (the ECO stage, then the checks) was restarted three times
in the same checkout while the ECO stage was written; the run that
finished is ``make closure`` at commit ``40bf572``, whose earlier stages
equal ``703534b``'s.

=================  ===============================================================
Stage              Result
=================  ===============================================================
Clock tree         core_clk skew 0.489 ns slow, 0.303 ns fast, mean insertion
                   1.928 ns; SRAM clock lead 0.72 to 0.81 ns slow; 6 hold
                   buffers after the tree (568 in R1)
Global route       no overflow, 4.24 m of wire; repair: setup -0.141 ns at the
                   router's estimate, 88 hold buffers, 8.5 minutes (38 in R1)
Detailed route     0 violations, 0 antenna violations, 24 minutes
Final (flow STA)   setup +0.036 ns, hold +0.120 ns slow, +0.006 ns fast; 66,409
                   cells, 976,902 um2 without fill and macros
Clock (extracted)  core_clk skew 0.509 ns slow, 0.220 ns fast, mean 1.277 ns;
                   SRAM clock lead 0.55 to 0.83 ns slow
Sign-off, base     setup -0.296 ns on 26 endpoints (running-sum update), hold
                   +0.024 ns; clock-pin slew 187 ps at typical on 14 pins; 9
                   SRAM read-data pins over 64 fF (worst 77.1), one SRAM input
                   slew over (timing group only)
=================  ===============================================================

The flow's own extraction read the base layout 0.33 ns better in setup than
sign-off's. The ECO stage therefore repairs against the parasitics that the
sign-off command extracts from the routed block (``signoff run --only
parasitics``), which reproduced sign-off's -0.296 ns exactly.

ECO stage of R4: a buffer beside one clock gate (63 fF of load), 11 leaf
clock drivers raised to ``sg13g2_buf_16``, 6 splits and 6 repeaters on
slow leaf and SRAM clock nets, 29 SRAM read outputs buffered, 13 buffers
and one resize from electrical repair, 29 hold buffers, 8 cells upsized by
setup repair. Detailed routing of the whole block again from new global
routes: 0 violations, 0 antenna violations, 27 minutes.

Sign-off of R4 (``signoff run``, 12 minutes): 24 checks passed, DRC (main
rule sets) and LVS among them, hold +0.032 ns, clock-pin slew within
150 ps. It failed on:

- setup -0.098 ns, ``g_transport[6].aligned[11]`` to
  ``g_running[6].sum[23]``: the ECO's repair had read +0.076 ns before
  routing again;
- electrical: ``A_DIN[27]`` of a queue SRAM at 0.739 ns slew and
  ``A_ADDR[4]`` at 0.605 ns (limit 0.595), ``A_DOUT[44]`` at 67.4 fF;
- three pending rows that no longer matched a miss (hold, clock-pin slew,
  DRC), which the pending list drops.

The ECO's edits on the SRAM clock nets (stronger drivers and repeaters for
slew) cost lead: the delay-line SRAMs 0 and 1 now lead by 0.46 and 0.48 ns
at the slow corner, under the plan's 0.5 ns. Hold and setup at the SRAM
pins are met at every corner.

The project's own checks on R4's final database: scan flush passes on all
8 chains, the reset X check passes, the floorplan and scan check passes 38
of 38 items (it first failed in the closure for want of the synthesized
database in the ECO variant; fixed in commit ``7b58e74`` and run again), the
power ratios are 0.43 idle and 0.58 partial (standard cells 25.4, 34.2 and
59.4 mW; R1 32.2, 43.9 and 74.5). The clock tree fell from 16.2 to 9.5 mW
at idle, but the sustained load fell with it.
