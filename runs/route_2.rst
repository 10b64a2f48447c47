.. ----------------------------------------------------------------
.. route_2.rst  Full runs of the frozen RTL with the ECO stage
.. ----------------------------------------------------------------

=====================================================
Runs R3 to R7: the frozen RTL to GDS and sign-off
=====================================================

All five runs build the frozen RTL (commit ``dd3cf80``) with ``make
signoff`` in a checkout of their own, 8 threads; R5 to R7 repeat only its
closure step (ECO stage and checks) on a copy of R4's routed block. In
those three the copy left out the flow's scan-chain report, so the scan
flush of the closure stopped with "scan chain report not found"; with the
report copied, ``make scan-shift`` on the final database of R6 and R7 then
passed on all 8 chains.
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

Run R5
======

``make closure`` at commit ``5fa757f`` on a copy of R4's routed block: the
ECO stage with a setup margin of 0.20 ns, electrical margins of 20% and
SRAM outputs buffered from 70% of their limit. Its repair read +0.201 ns
before routing again; the flow's extraction read +0.286 ns after.

Sign-off of R5: the same 24 checks passed; setup -0.033 ns on 3
endpoints (TNS -0.049 ns), ``g_transport[6].aligned[9]`` to
``g_running[6].sum[23]``; one SRAM input slew over (``A_DIN[27]``,
0.612 ns against 0.595) and one SRAM output load (``B_DOUT[11]`` of a delay
SRAM, 68.2 fF). Power ratios 0.43 and 0.58.

The worst path of both R4 and R5 leaves an ``sg13g2_sdfrbpq_1`` transport
register whose Q drives 217 to 226 fF across the die, through a hold buffer
of the smallest size driving another 200 fF: 2.2 to 2.6 ns of the path in
two cells. Its launch clock comes through a gated branch 0.55 ns after the
capture clock. The timing repair in the ECO had fixed the path by other
cells, and the reroute took the gain back. The ECO stage now raises weak
drivers of heavy nets near the critical paths before the timing repair.

Run R6
======

``make closure`` at commit ``7389f49`` on a copy of R4's routed block: the
ECO stage of R5, with 181 weak drivers of nets over 60 fF within 1 ns of
setup slack raised a size before the timing repair (``hold25053`` and the
transport registers of R5's path among them), SRAM outputs buffered from
60% of their limit and electrical margins of 30%. Detailed routing again:
0 violations, 0 antenna violations.

=================  ===============================================================
Check              Result
=================  ===============================================================
Setup              +0.072 ns func slow, +2.155 ns shift slow
Hold               +0.130 ns slow, +0.081 ns typical, +0.033 ns fast
Clocks             clock-pin slew 145 ps at typical (limit 150), port skew and
                   trees pass; core_clk skew 0.508 ns slow, 0.219 ns fast (own
                   report); SRAM lead 0.46 to 0.70 ns slow
Electrical         one SRAM input slew over (delay SRAM 3 ``A_DIN[12]``,
                   0.608 ns against 0.595) and one SRAM read output over
                   (delay SRAM 0 ``B_DOUT[11]``, 69.1 fF against 64); that output
                   was under 60% of its limit when the ECO read it
Layout             DRC main rule sets 0 markers, LVS, antenna, routing, grid
                   pass; IR drop 0.05% VDD, 0.14% VSS
Function           bench, coverage, mutants (26 of 30), gatesim 24 of 24, equiv
                   and rtl pass
Size               66,569 placed cells, 980,830 um2 of cells, 56.7% of the core
Own checks         scan flush 8 of 8 chains (run again, see above), reset X
                   check, floorplan and scan check 38 of 38, power ratios 0.43
                   idle and 0.58 partial
=================  ===============================================================

The sign-off run of the closure (12 minutes) failed only on pending rows
that no longer matched a miss (setup, hold, clock-pin slew, DRC), which
the pending list then dropped; it recorded R6's figures, which R7's have
since replaced. A second ``signoff run`` on R6 with that list ended SIGNOFF
OPEN: 28 checks passed, record among them, and electrical open.

Open after R6: the two electrical pins and the power ratios. Both
electrical nets moved past their limits in the last routing.

Run R7
======

``make closure`` at commit ``8ee1b37`` on a copy of R4's routed block: R6's
ECO stage, and every SRAM pin on a net that spans more than 150 um gets a
``sg13g2_buf_4`` beside the macro (288 pins). Detailed routing again: 0
violations, 0 antenna violations.

=================  ===============================================================
Check              Result
=================  ===============================================================
Setup              +0.165 ns func slow, +2.164 ns shift slow
Hold               +0.068 ns slow, +0.024 ns typical, +0.001 ns fast
Clocks             clock-pin slew 162.9 ps at typical on 2 of 6,602 pins
                   (``g_transport[0].second`` registers on one gated leaf),
                   port skew and trees pass; SRAM lead 0.46 to 0.70 ns slow
Electrical         no pin over any limit; worst SRAM input slew 0.353 ns
                   (limit 0.595)
Layout             DRC main rule sets 0 markers, LVS, antenna, routing, grid
                   pass; IR drop 0.06% VDD, 0.14% VSS
Function           bench, coverage, mutants (26 of 30), gatesim 24 of 24, equiv
                   and rtl pass
Size               66,839 placed cells, 984,464 um2 of cells, 56.8% of the core
Own checks         scan flush 8 of 8 chains (run again, see above), reset X
                   check, floorplan and scan check 38 of 38, power ratios 0.43
                   idle and 0.58 partial
=================  ===============================================================

The SRAM pin rule cleared the electrical misses and gave setup 0.09 ns
more, but the reroute moved two leaf clock pins past the slew limit and
hold at the fast corner to 0.001 ns. R7 is the run of record:
``runs/signoff.csv`` holds its figures, and ``layout.png`` is its GDS.
With the pending list of that commit, ``signoff run`` on R7 ends SIGNOFF
OPEN with only ``clocks`` open.

Open after R7: the two clock pins and the power ratios. Each closure so far
traded a few misses for others when the whole block was routed again; an
ECO that routes only the changed nets would hold the rest, but the
detailed router stopped on the flow's own wires (DRT-1010). The ECO's
clock-slew rule should also read the typical corner, where the limit is
set. The SRAM clock lead of delay SRAMs 0 and 1 (0.46 and 0.48 ns) stays
under the plan's 0.5 ns.
