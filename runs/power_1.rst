.. ----------------------------------------------------------------
.. power_1.rst  Power ratios on the synthesized netlist
.. ----------------------------------------------------------------

=================================================
Power ratios on the synthesized netlist
=================================================

The power-ratio script (``make power-ratio``) simulated the bench's runs
``idle``, ``partial`` and ``sustained_workload`` on the synthesized netlist of
run P5 (commit ``ee9d156``) and computed standard-cell power in OpenSTA at
the typical corner, with no parasitics, from 256 cycles after the last
commit to the end of each run. The synthesized netlist still holds ABC's
buffers, which the flow removes before placement. All three runs passed the
bench on the netlist.

=======================  ===========  ===========  ===========
Figure                   idle         partial      sustained
=======================  ===========  ===========  ===========
Front ends (mW)          17.97        18.17        25.10
Pulse finder (mW)        1.47         2.31         7.92
Delay line (mW)          1.22         1.23         1.34
Everything else (mW)     1.96         6.90         17.35
Standard cells (mW)      22.62        28.61        51.71
Ratio to sustained       0.44         0.55         1
Limit                    0.20         0.40
=======================  ===========  ===========  ===========

Both ratios miss. Registers are 13.4 mW of the 22.6 mW at idle. The first
synthesis of commit ``1a9e5f7`` gave 0.52 and 0.63. Removing the 384
per-channel hit-level registers (commit ``f1bba19``), which ran at idle, and
leaving ABC's buffers out of the count brought idle to 0.44.

Cause
=====

The requirements keep the input register and the 20-bit baseline of every
channel running at idle, because the baseline is updated on every sample.
That is 1,024 scan flip-flops clocked in every cycle, and at idle the noise
moves their low bits too. On the synthesized netlist of commit ``898953b``
they drew 8.9 mW at idle (5.6 mW the baselines, 3.3 mW the input registers),
17% of this sustained load by themselves, before the clock tree that drives them, the
timestamp, the running sums, the delay pointers and the SRAM interface
registers, which also run at idle. The front end's datapath already forms
no difference, so noise around the baseline does not toggle its high bits.
The remaining idle power is the clock and data of registers that the
function keeps running, so the 20% idle target is not reachable by gating
or datapath changes within the specification. The same registers hold the
partial load above 40%.

Routed netlist
==============

On the routed netlist of run R1 with its extracted parasitics the ratios
are 0.43 idle and 0.59 partial. The clock tree now counts, and it is the
largest share at idle.

=======================  ===========  ===========  ===========
Figure                   idle         partial      sustained
=======================  ===========  ===========  ===========
Clock tree, gates (mW)   15.20        21.21        33.97
Front ends (mW)          12.20        12.36        17.84
Everything else (mW)     4.77         10.35        22.72
Standard cells (mW)      32.17        43.92        74.53
Ratio to sustained       0.43         0.59         1
=======================  ===========  ===========  ===========

The library's fanout limit of 8 gives the core tree about 2,400 buffers,
and at idle the whole tree down to the channel gates and the always-running
registers switches. Gates higher in the tree over the front ends' output
stages are the next step to try, but the registers that the function keeps
running set a floor above 20% by themselves.

Run R6
======

On the routed netlist of run R6 (``sg13g2_buf_8`` tree without dummy loads,
ECO stage), with its extracted parasitics:

=======================  ===========  ===========  ===========
Figure                   idle         partial      sustained
=======================  ===========  ===========  ===========
Clock group (mW)         9.53         13.09        20.73
Registers (mW)           11.24        15.99        28.61
Standard cells (mW)      25.45        34.26        59.41
Ratio to sustained       0.43         0.58         1
=======================  ===========  ===========  ===========

The tree's share at idle fell from 16.2 to 9.5 mW, and standard-cell power
by a fifth at every load, so the ratios hardly moved. The registers that run
at idle are now the largest share.

Open
====

Both ratios stand in ``signoff/pending``. The figures are estimates at the
typical corner with the typical SRAM models, from zero-delay simulation with
no glitches.
