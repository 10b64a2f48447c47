.. ----------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------

=================
Firetail-TRG runs
=================

Each row is one run of the flow on a committed state of the design. WNS
and TNS are setup at the slow corner in mode ``func``, hold is the worst
hold slack of any corner, overflow is the global router's, DRC counts the
router's violations, and area is the standard-cell area without macros
(synthesized with scan flops for placement runs). Placement runs are timed
with placement parasitics and ideal clocks before repair, R1 by the sign-off
command on its extracted layout. Each run that decided something has a
record in this folder, named in the last column by its title.

=====  ==========  ==========  =========  ========  ========  ========  =====  ==========  ====================================
Run    Commit      Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ==========  =========  ========  ========  ========  =====  ==========  ====================================
P1     1a9e5f7     placement   -1.155     -139.6    -0.633    n/a       n/a    831,217     Run P1: first placement
P2     898953b     placement   -0.295     -3.9      -0.646    n/a       n/a    864,910     Run P2: front-end timing changes
P3     898953b     placement   -0.974     -76.9     -0.635    n/a       n/a    924,373     Run P3: ABC delay script at placement
P4     65fb083     placement   -0.778     -7.9      -0.609    n/a       n/a    844,605     Runs P4 and P5
P5     ee9d156     placement   -0.078     -0.87     -0.621    n/a       n/a    846,630     Runs P4 and P5
R1     ee9d156     GDS         -0.132     -0.13     -0.287    0         0      1,042,340   Run R1: first full pass and sign-off
R3     2470a1f     global rt.  n/a        n/a       n/a       n/a       n/a    n/a         Runs R3 to R7
T1     R3 place    clock tree  -0.007     -0.01     +0.050    n/a       n/a    n/a         Runs T1 and T2: clock-tree trials
T2     R3 place    clock tree  -0.016     -0.02     +0.047    n/a       n/a    n/a         Runs T1 and T2: clock-tree trials
R4     40bf572     GDS, ECO    -0.098     -0.18     +0.032    0         0      978,907     Runs R3 to R7
R5     5fa757f     GDS, ECO    -0.033     -0.05     +0.030    0         0      979,275     Runs R3 to R7
R6     7389f49     GDS, ECO    +0.072     0         +0.033    0         0      980,830     Runs R3 to R7
R7     8ee1b37     GDS, ECO    +0.165     0         +0.001    0         0      984,464     Runs R3 to R7
T3     R4 place    route       +0.181     0         -0.046    0         0      984,281     Runs T3 and T4
T4     R4 place    route       -0.241     -0.34     +0.009    0         0      988,454     Runs T3 and T4
E1     cc550c4     ECO         +0.137     0         +0.029    n/a       0      984,501     Run E1: the ECO stage routes only the nets it changed
G1     f301a20     final       +0.162     0         -0.018    0         0      1,005,429   Run G1: registers that hold still at idle gated
Q1     c2e340b     GDS         -0.082     -0.08     -0.008    0         0      1,005,034   Run Q1: pairing engine clocked only with work
F1a    2f5929e     clock tree  -9.007     n/a       n/a       n/a       n/a    n/a         Run F1
F1b    501b98d     clock tree  -8.873     n/a       n/a       n/a       n/a    n/a         Run F1
F1     7bacf0b     GDS, ECO    -0.266     -0.95     +0.035    0         0      1,034,330   Run F1: make signoff of the final commit
E2     7bacf0b     ECO         -0.040     -0.04     n/a       n/a       0      n/a         Run F1: make signoff of the final commit
G2     08cf457     GDS         -0.116     -0.12     -0.009    0         0      1,017,015   Run G2: gates in two levels and the pairing engine clock
V1     20108de     ECO         n/a        n/a       n/a       n/a       n/a    n/a         Runs V1 and V2: the ECO stage in rounds
V2     5a5edd3     ECO         +0.100     0         +0.035    n/a       0      n/a         Runs V1 and V2: the ECO stage in rounds
F3     5a5edd3     GDS, ECO    +0.100     0         +0.035    0         0      1,034,594   Runs F3 and F4: make signoff with the ECO stage in rounds
F4     ede889c     GDS, ECO    +0.100     0         +0.035    0         0      1,034,594   Runs F3 and F4: make signoff with the ECO stage in rounds
F5     873c310     GDS, ECO    +0.100     0         +0.035    0         0      1,034,594   Run F5: release 1.2
T5     F4 place    clock tree  -0.350     -5.14     +0.014    n/a       n/a    n/a         Runs T5 to T10: a clock tree from its trunk
T6     F4 place    clock tree  -0.026     -0.03     +0.038    n/a       n/a    n/a         Runs T5 to T10: a clock tree from its trunk
T7     F4 place    clock tree  -0.014     -0.04     +0.051    n/a       n/a    n/a         Runs T5 to T10: a clock tree from its trunk
T8     F4 place    route       +0.128     0         -0.006    0         0      n/a         Runs T5 to T10: a clock tree from its trunk
T9     F4 place    route       -0.094     -0.24     +0.023    0         0      n/a         Runs T5 to T10: a clock tree from its trunk
T10    F4 place    global rt.  -0.039     n/a       +0.050    0         n/a    n/a         Runs T5 to T10: a clock tree from its trunk
F6     4f0ee6a     GDS         +0.226     0         +0.029    0         0      n/a         Runs F6 to F8: make signoff with the designed trunk
F7     32a8c59     GDS         -0.010     -0.01     -0.023    0         0      n/a         Runs F6 to F8: make signoff with the designed trunk
F8     2ba2830     GDS         +0.027     0         +0.006    0         0      n/a         Runs F6 to F8: make signoff with the designed trunk
U1     F9 place    clock tree  -0.042     -0.09     +0.050    n/a       n/a    n/a         Runs U1 and U2: clock power of the balance chains and taps
U2     F9 place    clock tree  -0.076     -0.33     +0.040    n/a       n/a    n/a         Runs U1 and U2: clock power of the balance chains and taps
F9     18ead96     GDS, ECO    -0.025     n/a       +0.058    0         0      1,005,970   Runs F9 to F11: make signoff toward release 1.3
F10    6719209     GDS, ECO    -0.209     n/a       +0.051    0         0      1,013,268   Runs F9 to F11: make signoff toward release 1.3
U3     F9 place    clock tree  -0.028     -0.08     +0.040    n/a       n/a    n/a         Runs F9 to F11: make signoff toward release 1.3
F11    f3ec92c     GDS, ECO    +0.214     0         +0.052    0         0      1,003,802   Runs F9 to F11: make signoff toward release 1.3
J1     F11 ECO     reroute     n/a        n/a       n/a       n/a       0      n/a         Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
F12    945c26d     route       n/a        n/a       n/a       n/a       n/a    n/a         Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
J2     F11 base    reroute     n/a        n/a       n/a       n/a       0      n/a         Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
F13    af9342e     GDS, ECO    +0.132     0         +0.053    0         0      1,003,891   Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
F14    68cf5f0     GDS, ECO    +0.421     0         +0.050    0         0      1,007,926   Run F14: release 1.4
F15    3990a3a     GDS, ECO    +0.395     0         +0.052    0         0      1,011,748   Runs F15, U4 and F16: release 1.5
U4     F15 place   clock tree  n/a        n/a       n/a       n/a       n/a    n/a         Runs F15, U4 and F16: release 1.5
F16    3bdd73b     GDS, ECO    +0.277     0         +0.046    0         0      1,004,675   Runs F15, U4 and F16: release 1.5
=====  ==========  ==========  =========  ========  ========  ========  =====  ==========  ====================================

Four further records decide no run of their own: the choice of the region
count, the power ratios on the synthesized and routed netlists, the
power census of run R7, and the exception census of R7's constraints (with
its generated table).

Run R2, ``make signoff`` from a clean build at the frozen RTL (commit
``dd3cf80``), gave the frozen netlist's size and outline (54,468 cells,
848,281 um2, die 2373.84 x 1186.92 um). Freezing the outline in the flow
settings made the flow restart it from the floorplan, and it did not reach
GDS. Run R3 was stopped in global routing (see its record). T1 and T2 are
clock-tree trials on R3's placement, timed after the tree's own repair with
placement parasitics. T3 and T4 are clock-tree trials on R4's placement,
routed and timed by the flow's own final report, without the ECO stage.
R4 to R7 are timed by the sign-off command on the
ECO stage's result; their commit is the one of the closure step. G1, G2 and Q1
are timed by the flow's own extraction at its final stage, without the
ECO stage. Q1's engine gate is an alternative that was not adopted (see
its record).

E1 repeats only the ECO stage on a copy of R4's routed block, with the
stage now routing only the nets that its edits change, and runs part of
the sign-off on its result.

F1 is ``make signoff`` of commit ``7bacf0b`` from an empty build folder,
run once without a stop and timed by the sign-off command; F1a and F1b
were stopped at the tree stage, and E2 is a second ECO round on a copy of
F1's layout, timed by part of the sign-off (record of run F1).

V1 and V2 run only the ECO stage in rounds on copies of F1's base flow
results; V1 was stopped in its second round, and V2 is timed by part of
the sign-off. F3 and F4 are ``make signoff`` from an empty build folder,
each run once without a stop; F3's commit still held the open item for
setup, and F4, on the final commit, is the run of record. A run F2 was
stopped in its flow stages (record of runs F3 and F4). The sign-off
figures of F4 are in ``signoff.csv``, written by ``signoff run
--record``, and the layout picture ``layout.png`` was F4's GDS until
release 1.3.

F5 is ``make signoff`` of commit ``873c310`` (release 1.2) from an empty
build folder, followed by ``make handoff``, ``make handoff-fault``, ``make
handoff-route``, ``make handoff-route-fault`` and ``signoff run --release``,
each run once without a stop. Its base and final databases are equal bit
for bit to F4's, and ``runs/signoff.csv`` was written again unchanged.

Runs C1 to C3 are trial chip routes of the abstract, not flow runs (record
of runs C1 to C3). Run B1 is the clock report on F4's databases and runs
no flow (record of run B1). Run K1 is the equivalence proof of mutant 9, and run M5
a mutants check of the same RTL (verification plan, section 5).


Runs U1 to U3 repeat only the tree stage on run F9's placement, at 6
threads, and are timed by the tree stage's own report (records of runs U1
and U2 and of runs F9 to F11). F9 to F11 are ``make signoff`` from an
empty build folder, timed by the sign-off command. F9 and F10 ended with
SIGNOFF FAIL on setup (F10 also on one DRC marker). F11 stopped in its
third ECO round on an error of the resizer and was continued from there
with the fixes of commits ``a21f9fb`` and ``0a42490``, so it is not a
release run. It ended with SIGNOFF FAIL on one DRC marker, the only check
that failed.

Runs A0 to A3 placed commit ``51c1be1`` and runs A4 to A6 commit
``421e935``, all at 4 threads, A0 with the flow as committed and A1 to A6
with trial ABC mappings. A5's mapping was adopted into the flow, the
others were not. They are timed at placement like the P runs (record of
runs A0 to A6).

Runs J1 and J2 route one net again on copies of run F11's databases, J1
followed by the sign-off DRC of the result, J2 inside the flow's own stage
frame (record of runs J1, J2, F12 and F13). F12 is ``make signoff`` of
commit ``945c26d`` from an empty build folder, stopped in its
detailed-route stage on a fault of the new step. F13 is ``make signoff``
of commit ``af9342e`` (release 1.3) from an empty build folder, followed by
``make handoff``, ``make handoff-fault``, ``make handoff-route``, ``make
handoff-route-fault`` and ``signoff run --release``, each run once without
a stop.

F14 is ``make signoff`` of commit ``68cf5f0`` (release 1.4) from an empty
build folder, followed by ``make handoff``, ``make handoff-fault``, ``make
handoff-route``, ``make handoff-route-fault`` and ``signoff run
--release``, each run once without a stop (record of run F14).

F15 is ``make signoff`` of commit ``3990a3a`` from an empty build folder,
followed by the hand-off targets and ``signoff run --release``. It passed
sign-off, but its closure step failed the latest register clock, so it
did not release. U4 repeats only the tree stage on F15's placement, judged
by the clock report with placement parasitics. F16 is ``make signoff`` of
commit ``3bdd73b`` (release 1.5) from an empty build folder, followed by
``make handoff``, ``make handoff-fault``, ``make handoff-route``, ``make
handoff-route-fault`` and ``signoff run --release``, each run once without
a stop. Its sign-off figures are in ``signoff.csv``, written by ``signoff
run --record``, and ``layout.png`` is its GDS (record of runs F15, U4 and
F16).
