.. ----------------------------------------------------------------
.. route_1.rst  First full pass to GDS and sign-off
.. ----------------------------------------------------------------

=========================================
Run R1: first full pass and sign-off
=========================================

Run R1 took the placed database of run P5 (RTL of commit ``ee9d156``)
through the clock tree, global and detailed routing, fill and GDS, and ran
the whole sign-off on it, so that every remaining miss is known.

Stages
======

The table gives each stage's result at the slow corner in mode ``func``
unless it says otherwise.

=================  ===============================================================
Stage              Result
=================  ===============================================================
Clock tree         core_clk skew 0.580 ns slow, 0.338 ns fast, mean insertion
                   1.879 ns; SRAM clock lead 0.71 to 0.84 ns slow; repair after
                   the tree: setup +0.003 ns, 568 hold buffers
Global route       no overflow, 4.28 m of wire (Metal2 54%, Metal3 46%); repair:
                   setup -0.356 ns, TNS -2.1 ns on 18 endpoints, 34 hold buffers,
                   hold repair took 35 minutes on one endpoint it could not fix
Detailed route     0 violations; the first attempt stopped when 12 antenna diodes
                   found no room among fillers placed before routing (DPL-0036),
                   so fillers now go in after routing; 0 antenna violations
Final (flow STA)   setup +0.132 ns, hold -0.212 ns slow and -0.112 ns fast, one
                   endpoint each; 67,572 cells, 1,042,340 um2 without fill,
                   58.9% of the core with the macros
Clock (extracted)  core_clk skew 0.395 ns slow, 0.173 ns fast, mean 1.369 ns;
                   SRAM clock lead 0.63 to 0.76 ns slow, 0.27 to 0.34 ns fast
=================  ===============================================================

Sign-off
========

``signoff run`` on R1's database passed design, bench, size, antenna,
placement, parasitics, coverage, corners, equiv, grid, macros, constrained,
exceptions, sdc, gatesim (24 of 24, synthesized and final netlists from
random and all-ones starts), power, routing, ir, rtl, mutants and lvs. It
failed these::

    FAIL  slack        setup/func/slow: -0.13164 ns, u_total_marks.g_transport[6].aligned[0]
                       to u_pulse_finder.g_running[6].sum[23]
                       hold/func/slow: -0.28742 ns, u_total_marks.g_transport[5].second[8]
                       to u_total_marks.g_transport[5].aligned[8] (typical -0.148, fast -0.076)
    FAIL  clocks       slew/func/typ_1p20V_25C: 291.91 ps (at most 150); 21 of 6602 pins over
    FAIL  electrical   slew: 9 pins over, worst 2.89 ns (at most 2.507)
                       capacitance: 26 pins over, worst SRAM A_DOUT[48] 89.55 fF (at most 64)
                       fanout: 3 pins over, clkbuf_0 of three gated clocks at 16 (at most 8)
    FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1]
    FAIL  crossings    319 crossings with no [[crossing]] entry

DRC had not finished when this record was written. The kit's deck found
0 errors in the front-end, back-end and well rule sets and in five of its
six extra rule sets, the NWell set included. The latch-up set, which runs on
one core, was still running after 80 minutes, so DRC counts as not passed.

Structure and crossings were configuration: the byte-offset bits are
unread by design, and the resets and the two handshakes now have their
schemes. Both pass with those entries on R1's database.

The setup path is the running-sum update, which the carry-save form of
commit ``e913049`` shortens by one carry chain; it is not in R1. The hold
path crosses 0.40 ns of skew between the two region transport registers,
one in each band. The slew, capacitance and fanout misses are left for a
repair stage on the routed database, which is not written yet.

The project's own checks on R1's final database: the floorplan and scan
check passes 38 of 38 items, the scan flush passes on all 8 chains (869 or
870 flops on each core chain, 513 on the APB chain), and the power ratios
are 0.43 idle and 0.59 partial on the routed netlist with extracted
parasitics (limits 0.20 and 0.40). On that netlist the clock tree and
clock gates are 15.2 mW of 32.2 mW at idle, the largest single share.
