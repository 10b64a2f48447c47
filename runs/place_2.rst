.. ----------------------------------------------------------------
.. place_2.rst  Placement after the front-end timing changes
.. ----------------------------------------------------------------

====================================
Run P2: front-end timing changes
====================================

Run P1 missed by 1.155 ns at placement, almost all of it in the front
ends. The RTL changes of commit ``898953b`` address each cause that P1's
paths showed, and P2 places them with the same flow settings.

Causes and fixes
================

* The shadow of ``K`` fanned out to 32 baseline loops (about 3.9 ns of
  buffering). Each region of four channels now has its own registered copy
  of the front-end configuration, loaded one cycle after the shadows through
  one clock gate, with ``K`` decoded to a one-hot shift select.
* The borrow of the baseline update went through a 20-bit compare into the
  adder's carry input. The low 8 bits of ``x << 8`` are zero, so the borrow
  needs only the low bits of the baseline, and a compound adder gives both
  sums from one prefix tree for the borrow to select.
* The hit compare formed ``(b >> 8) - x`` and then compared it with the
  threshold. ``x + CHANNEL_THRESHOLD`` is now registered beside ``x`` at
  the port, and the hit is one 12-bit compare against the baseline.
* The pulse finder's saturation muxed the carry out into the integral
  registers. A sticky overflow flag per region now replaces it.
* The delay-line guard was combinational from the ``L`` shadow to all 128
  delayed bits. It is now a register.

Every change is bit-exact to the specification. A standalone test of the
channel over 4 million cycles, all ``K`` from 2 to 9, found no mismatch,
and the bench passes as before.

Results
=======

The table compares the worst slack per unit at the slow corner in mode
``func``, placement parasitics, before timing repair.

==================  ============  ============  ===========
Unit                P1 (ns)       P2 (ns)       P2 TNS (ns)
==================  ============  ============  ===========
Front end           -1.155        +0.422        0
Pulse finder        -0.709        -0.189        -0.54
Classifier          -0.037        -0.275        -0.49
Pairing engine      -0.471        -0.295        -2.60
Status counters     +0.125        -0.058        -0.29
Delay line          +1.075        +0.693        0
Whole design        -1.155        -0.295        -3.9
==================  ============  ============  ===========

The worst slack of -0.295 ns is within 5% of the period (0.376 ns). The
design grew by 2,281 cells to 54,695 and by 33,693 um2 to 864,910 um2, and
the outline derived from it to 2388.96 x 1194.48 um. 384 of the 480 new
flip-flops are the per-channel hit levels, which run at idle, so the idle
power ratio is measured again on this netlist.

Open after P2: the classifier's 27 x 4 product stage (-0.275 ns), the
pulse finder's three-operand running-sum add (-0.189 ns), the pairing
engine's unscanned count (-0.295 ns) and a status-counter path through the
``L`` change compare (-0.058 ns). Hold before the clock tree is unchanged
(-0.646 ns at the queue memories' data inputs).
