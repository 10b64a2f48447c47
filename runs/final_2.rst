.. ----------------------------------------------------------------
.. final_2.rst  Runs F3 and F4, make signoff with the ECO stage in rounds
.. ----------------------------------------------------------------

=============================================================
Runs F3 and F4: make signoff with the ECO stage in rounds
=============================================================

Run F4 is ``make signoff`` and then ``make handoff`` of commit ``ede889c``
from a fresh clone with an empty build folder, on 8 threads, run once
without a stop. It is the run of record: the README's table,
``signoff.csv`` and the layout picture are F4's.

Run F3 is the same ``make signoff`` of commit ``5a5edd3``, whose open
items still held the setup row of run F1. F3 ran to its end alongside F4.
Its verdict was SIGNOFF FAIL on that row alone ("nothing fails under the
pending row"), with 27 checks passed. Commit ``ede889c`` removes the row
and changes nothing else that ``make signoff`` reads. A run F2 was started
on commit ``7c50456`` and stopped in its flow stages, when run V1 showed
the fault in the ECO stage's chain removal (record of runs V1 and V2).

The flow to the base GDS is unchanged since F1. F3's and F4's base
``6_final.odb`` are bit-equal to F1's (same MD5), as is F3's base
``6_final.v``; F3's and F4's ECO rounds read the same figures as run V2 on
a copy of F1's base results, and F3's final ``6_final.odb`` of variant
``eco`` is bit-equal to F4's.

ECO rounds
==========

::

  round 1  ECO before slow setup  wns   -0.387  tns    -2.382
           ECO nets  1637 changed, 1243 wires removed, 68949 nets kept
           ECO edited slow setup  wns    0.061  tns     0.000
  round 2  ECO before slow setup  wns   -0.249  tns    -0.813
           ECO nets  153 changed, 134 wires removed, 70452 nets kept
           ECO edited slow setup  wns    0.090  tns     0.000
  round 3  ECO before slow setup  wns    0.100  tns     0.000
           ECO round 3: the source meets timing and the electrical rules, no edit

Results
=======

The sign-off command's result on F4 is **SIGNOFF PASS**, with 28 checks
passed and lock, frozen, rebuilt, levels, faults and record not applicable
(the lock is compared where the locked limits are at hand, which a fresh
clone does not hold). ``make signoff`` took 125 min 42 s: 48 min to the
GDS of the flow, 57 min for the three ECO rounds with their extractions,
fill, finish and GDS, and 21 min for the project's checks and
``signoff run --record``. It exits with an error, because the project's
power-ratio check fails (below). F3's figures in ``report.json`` equal
F4's to the last digit; F3 is 125 min 15 s.

``make handoff`` then wrote the hand-off views from F4's database
in 3 min 31 s, and their check passed 34 of 34 items.

==================================  ==================================  ==========================
Figure                              F4                                  F1
==================================  ==================================  ==========================
Setup, func, slow / typ / fast      +0.100 / +1.929 / +2.812 ns         -0.266 / +1.928 / +2.811
Setup, shift, slow                  +6.200 ns                           +6.199 ns
Hold, slow / typ / fast             +0.149 / +0.092 / +0.035 ns         +0.142 / +0.091 / +0.035
Clock-pin slew, typical             67.1 ps, none over 150              68.2 ps
Port skew, core_clk slow            0.472 ns (at most 0.5)              0.472 ns
Electrical, DRC, LVS, antenna       pass                                pass
Static IR drop VDD / VSS            0.056% / 0.100%                     0.055% / 0.101%
Gate-level simulation, equivalence  24 of 24, equal                     24 of 24, equal
Idle / partial ratio                0.282 / 0.453                       0.282 / 0.453
Cells without fill, cell area       70,025, 1,034,594 um2               70,037, 1,034,330 um2
==================================  ==================================  ==========================

The sign-off command's slack items for the two margins:

::

  setup/func/slow_1p08V_125C  0.10045 ns (at least 0), u_sample_path.u_pulse_finder.width_count[1]$_DFFE_PN0P_/Q to u_record_side_gate.u_cell/GATE
  hold/func/fast_1p32V_m40C   0.034849 ns (at least 0), adc_sample[29] to u_sample_path.u_front_end.g_channel[2].u_channel.x_upper[1]$_DFF_PN0_/D
  SIGNOFF PASS firetail_trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The hold margin at the fast corner is +0.035 ns (func and shift). In mode
``shift`` the setup item reads +6.200 ns on register paths; the report's
figure ``setup_slack_shift_slow_1p08V_125C_ns`` reads +2.190 ns, the
bounded path from the reset port ``core_rst_n`` into ``u_commit_core``. The
clock report of the final block reads no clock-tree pin over 133.3 ps at
the slow corner, 90.4 ps at typical and 64.8 ps at fast, and an SRAM
clock lead of 0.66 to 0.78 ns at the slow corner, inside the plan's 0.5
to 0.8 ns. The setup margin at the slow corner is held by the enable of
the clock gate ``u_record_side_gate``, whose clock arrives 1.45 ns into
the tree while the pulse finder's registers that feed it are clocked at
3.9 ns (specification, section 5.6).

Own checks
==========

Scan flush of all 8 chains, the four-state reset check of the RTL and of
the final netlist, the feed points, and the floorplan check (37 passed,
starting utilization open at 52.78%) passed. The power-ratio check failed
(0.2821 idle, 0.4533 partial load), the open items of the power records.

Release run
===========

``signoff run --release -j 6 --out build/signoff_release`` on F4's build,
after ``make handoff``, took 12 min 31 s and gave SIGNOFF PASS, with 29
checks passed; its record check compared 19 figures with the
``signoff.csv`` that F4 had written.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS firetail_trg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Power report
============

The power report (``doc/power.rst``) holds F4's figures. Its row
"Everything else" read 0.30 and 0.31 mW at idle and partial load in run
F1's version, where the units that it names sum to 0.26 and 0.29 mW in
F1's output as in F4's; it now holds the sums.

Not done
========

The extra DRC rule sets were not run (a block of over 10,000 cells), and
the DRC deck did not check density. The power ratios stay open; the
sign-off command does not judge them.
