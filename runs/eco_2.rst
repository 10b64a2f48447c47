.. ----------------------------------------------------------------
.. eco_2.rst  Runs V1 and V2, the ECO stage in rounds
.. ----------------------------------------------------------------

==========================================
Runs V1 and V2: the ECO stage in rounds
==========================================

Run F1 missed setup at sign-off by 0.266 ns on 5 endpoints, and a second
ECO round on a copy of its layout (run E2) left 0.040 ns on 2. Two causes
were read from the paths of F1 and E2 and from F1's ECO log:

- The first ECO round judges its edits with estimated wires on the edited
  nets. In F1 it read +0.073 ns and lost 0.34 ns in routing and
  extraction. A second round, which reads the first round's wires as the
  sign-off command extracts them, took most of that back (E2).
- E2's worst path, into the enable of the status-counter clock gate
  ``u_status_counters.u_count_gate``, ran through 21 ``sg13g2_buf_1`` and
  one ``sg13g2_buf_2`` in series, each driving only the next, all within
  15 um of each other: 2.2 ns of delay that the setup repair of F1's ECO
  round had strung on a side branch of net ``_071350_``, while it stalled
  at +0.073 ns for 50 iterations. The base flow's block held one more such
  chain of 14 buffers.

The ECO stage now runs in rounds, each later one on the finished block of
the one before and with the sign-off command's extraction of it, and it
removes such delay chains before and after its timing repair
(specification, section 7.6). V1 and V2 run only the ECO stage
(``make eco``) on a copy of run F1's base flow results, on 8 threads, and
are not ``make signoff`` runs.

Run V1 (commit ``20108de``)
===========================

V1 removed each delay chain whole. The first round read +0.188 ns after
its edits, but the sign-off extraction of its routed block read -0.838 ns:
with the chain's last buffer gone, the ``sg13g2_nand4_1`` that had fed the
chain drove the clock-gate enable 300 um away itself, at 69 fF and
1.26 ns of slew, and that net also lies on the path into the enable of
``u_record_side_gate``. V1 was stopped in its second round. A chain now
keeps its last buffer as the driver of its load.

Run V2 (commit ``5a5edd3``)
===========================

V2 ran the three rounds of ``make eco`` in 58 min 40 s, three extractions
and the fill, finish and GDS stages included.

::

  round 1  ECO before slow setup  wns   -0.387  tns    -2.382
           ECO chain rebuffer25759   14 buffers within 18.2 um to _146734_/A, all but the last removed
           ECO chain rebuffer26385   22 buffers within  1.7 um to u_status_counters.u_count_gate.u_cell/GATE, all but the last removed
           ECO nets  1637 changed, 1243 wires removed, 68949 nets kept
           ECO edited slow setup  wns    0.061  tns     0.000
  round 2  ECO before slow setup  wns   -0.249  tns    -0.813
           ECO nets  153 changed, 134 wires removed, 70452 nets kept
           ECO edited slow setup  wns    0.090  tns     0.000
  round 3  ECO before slow setup  wns    0.100  tns     0.000
           ECO round 3: the source meets timing and the electrical rules, no edit

The first round's repair rebuilt the 22-buffer chain, which was then cut
back to its last buffer; the repair after that, without new buffers,
ended at +0.061 ns. Its route and the extraction lost 0.31 ns, and the
second round took it back with 153 changed nets; its own route lost
nothing that the third round's reading shows (+0.090 estimated, +0.100
extracted). The first round took 25 min (9 min detailed route and 13 min
of antenna repair rounds), the second 16 min.

The sign-off command's parasitics, slack, clocks, electrical, routing and
antenna checks on V2's result (``--only``, its own output folder) passed
everything but one item: setup +0.100 ns (func, slow), hold +0.035 ns, and
``slack`` failed only on the open item for setup, under which nothing
failed any more. That row was removed, and ``make signoff`` was started
again on the commit without it (run F4).

Not done
========

V2 was not run through DRC, LVS, the function checks or the power check;
``make signoff`` does that on the final commit. The loss of the first
round (0.31 ns) remains: the rounds absorb it rather than remove it.
