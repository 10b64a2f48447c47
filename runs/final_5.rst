.. ----------------------------------------------------------------
.. final_5.rst  Runs F9 to F11, make signoff toward release 1.3
.. ----------------------------------------------------------------

=====================================================
Runs F9 to F11: make signoff toward release 1.3
=====================================================

Each run started ``make signoff`` in a fresh clone with an empty build
folder, on 8 threads. F9 ran commit ``18ead96`` (the flow of runs F6 to F8
with both fixes of that record). F10 ran commit ``6719209``, which moves
the balance chains of gated groups after their gate and makes the tile
taps ``sg13g2_buf_4`` (record of runs U1 and U2). F11 ran commit
``f3ec92c``, which changes the balance of the leaves and lets the ECO
stage keep its best round. F9 and F10, and F10 and F11, overlapped on the
machine, so their times are longer than a run alone.

1 Run F9
========

F9's base block met the tree targets except the register spread, as F8's
did (clock report of the base ``6_final``).

==============================================  ===============
Figure                                          F9
==============================================  ===============
Spread of register arrival, slow (ns)           0.641
Latest register arrival, slow (ns)              2.246
Worst clock-tree pin slew, slow / typical (ps)  123.4 / 85.3
Hold buffers, base / final                      67 / 81
==============================================  ===============

Its ECO stage gave the rounds below, each result as the sign-off command
extracts it (the next round's source) and, for comparison, as the flow's
own extraction reads it.

=====================================  ========  ========  ========
Setup at slow, mode func (ns)          Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source, sign-off extraction            -0.123    +0.056    +0.069
Round's estimate of its edits          +0.423    +0.354    +0.304
Result, flow's extraction              +0.258    +0.253    +0.186
Result, sign-off extraction            +0.056    +0.069    -0.025
Nets routed again                      1,986     922       1,082
=====================================  ========  ========  ========

Round 3 started below the +0.25 ns goal and edited, and its routed result
lost 0.094 ns against its source. ``make signoff`` ended with SIGNOFF FAIL:
27 checks passed and ``slack`` failed on setup at the slow corner,
-0.025 ns on paths from the pairing engine's ``low[7]`` register. Hold at
the fast corner was +0.058 ns. The closure step failed
``closure_setup_func_slow`` and passed latest arrival, slew and the hold
buffers (81 against 339), with the spread pending.

The power-ratio check on F9's final netlist read 18.66 mW idle, 30.07 mW
at partial load and 64.72 mW at full load (ratios 0.288 and 0.465), above
run F4's 18.54 and 29.79 mW at idle and partial load. The clock group drew
7.83, 13.54 and 26.60 mW.

2 Run F10
=========

F10_PLACEHOLDER

3 Run F11
=========

F11_PLACEHOLDER
