.. ----------------------------------------------------------------
.. verification.rst  Firetail-TRG verification plan and case format
.. ----------------------------------------------------------------

===============================
Firetail-TRG verification plan
===============================

1 Approach
==========

The reference model (``model/``, Python) turns a case's samples and APB
operations into the exact pair-record stream and the counter values. The
generator ``model/gen_cases.py`` writes every case into ``tests/cases/``.
The self-checking testbench (``tb/``) plays a case into the RTL or a netlist
cycle by cycle and compares each record and each register read with the
model's. Cases are generated files and are committed with their generator.

2 Runs
======

The testbench has the twelve runs below, selected by ``+test=NAME``, which
is also the folder of the case under ``tests/cases/``.

=======================  ==============================================================
Run                      Content
=======================  ==============================================================
``idle``                 noise only, baselines tracking
``partial``              pulses on a quarter of the channels, a tenth of the time
``sustained_workload``   pulses on all channels, one candidate per 8 cycles, L = 16;
                         prints the throughput figures, gives the power activity
``sustained_l255``       the same at L = 255
``core_reset``           core reset alone in mid-traffic, at its minimum length, in
                         each phase of the commit and snapshot handshakes, with an
                         access in the first cycle after it ends; exact LOST reads
                         where the reset falls inside the APB keep check
``apb_reset``            APB reset alone, the same cases
``both_resets``          both resets together and overlapping
``backpressure``         ``rec_ready`` low for 3,000 cycles during a candidate train,
                         then a full ring with exact drops and an S2 inside an S1
                         train
``directed_front_end``   one- and two-sample pulses at hold 0 and 15, window edges,
                         a lone sample just under the threshold, a positive
                         excursion that needs the pulse length limit, a core reset
                         with front ends on the reset configuration
``directed_window``      commit of a new L mid-pulse, refill with nonzero region sums,
                         pulses in the first allowed sample after the guard, a dip
                         right after reset that the baseline must follow
``time_wrap``            timestamp loaded near 2^32, S1 and S2 across the wrap, ageing,
                         backward timestamp load with a carry across a byte,
                         retirement under a long stall
``directed_apb``         out-of-range writes, writes during a commit, burst drops,
                         large S2 areas for the classifier widths
=======================  ==============================================================

3 Case format
=============

Each case folder holds three files for ``$readmemh``. Every file begins
with a comment line naming its generator. Numbers are hexadecimal, and the
words of one line are separated by single spaces.

3.1 ``samples.hex``
-------------------

One line per core cycle, in order, each a 384-bit word of 96 hex digits
(channel 31 first, ``adc_sample[383]`` as the first bit). Line ``i`` is
driven on ``adc_sample`` for the rising edge ``i`` of ``core_clk``, counted
from 0 at the first edge of the run. The run lasts as many cycles as the file
has lines.

3.2 ``ops.hex``
---------------

Timed operations, five 32-bit words a line: ``CYCLE OPCODE A B C``. An
operation starts at the first suitable clock edge at or after core edge
``CYCLE``. Operations are listed in order of ``CYCLE``. APB operations run one
at a time, in order, each starting no earlier than the end of the previous
one. Reset and ``rec_ready`` operations start on their cycle regardless of
APB traffic.

======  ===================  ==========================================================
Opcode  Operation            Words
======  ===================  ==========================================================
1       APB write            A address, B data, C expected ``apb_pslverr`` (0 or 1)
2       APB read and check   A address, B expected data, C mask (bits compared)
3       core reset           ``core_rst_n`` low for A core cycles, from a
                             ``core_clk`` falling edge
4       APB reset            ``apb_presetn`` low for A APB cycles, from an
                             ``apb_pclk`` falling edge
5       record stall         ``rec_ready`` low for A core cycles, then high
6       APB wait             poll A until (read AND B) == C, at most 1,000 APB cycles
7       offset start times   from here on, S2_START fields are compared after adding a
                             constant learned from the first record that follows
======  ===================  ==========================================================

Both resets are low from time 0. Every case begins with a core reset and an
APB reset at cycle 0, and their ends release the block. ``rec_ready`` is high
unless an operation 5 holds it low. ``apb_pclk`` runs at
20 ns and ``core_clk`` at the run's ``+period_ns``, starting together at time 0.
APB operations wait for ``apb_pready``.

3.3 ``records.hex``
-------------------

The expected pair records in order, one per line as two 64-bit words:
beat 0 then beat 1. The bench fails on a missing, extra or different record,
and checks at the end that every record arrived. The bench prints
``FIGURE records N`` with the count.

4 Throughput figures
====================

The run ``sustained_workload`` prints ``FIGURE samples_per_cycle`` as 32 times
the timestamp advance over the number of core cycles between two snapshots,
and ``FIGURE cycles_per_candidate`` as the core cycles of the pulse train over
the candidates counted by ``SNAP_CANDIDATES`` in the same interval.
