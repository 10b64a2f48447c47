<!-- ---------------------------------------------------------------
     README.md  Firetail-TRG block repository
     --------------------------------------------------------------- -->

# Firetail-TRG

Firetail-TRG is the S1/S2 pulse trigger of a 32-channel digitizer for
compact dual-phase xenon detectors, hardened as one flat IHP SG13G2 block
at 133 MHz (7.518 ns) with six SRAMs. Every cycle it takes 32 twelve-bit
samples, tracks and subtracts each channel's baseline, sums eight regions,
keeps them in a look-back delay line (four two-port SRAMs), integrates and
classifies pulses, queues the candidates in start order (two single-port
SRAMs) and pairs each S2 with the single S1 that precedes it by the
programmed drift window. Pair records leave on a 64-bit valid/ready port.
Configuration and status are on APB at 50 MHz.

Run F16, one `make signoff` of commit `3bdd73b` (release 1.5) from an
empty build folder, ends **SIGNOFF PASS**: every check of the `signoff`
command passes, setup at the slow corner by +0.277 ns and hold at the fast
corner by +0.046 ns, and `signoff run --release` on its build passes as
well. In release 1.5 the S1 of a decided pair stays in the candidate ring
until the pair record enters the record output, so a drift-window commit
while the pair waits no longer lets a later candidate take its place
(specification, sections 4.3 and 4.4). The specification is still not met
in full. The project's own power check fails (0.278 idle and 0.451
partial load, against 0.20 and 0.40), the register clock spread before the
ECO stage reads 0.602 ns against 0.50 ns, and the starting utilization is
52.07% against 52%. Each open item stands in `signoff/pending` with its
figure and cause.

![Layout of run F16](runs/layout.png)

The picture is run F16's GDS: delay SRAMs in rows A and B, queue SRAMs in
row C, the front ends in band 2 above the south pins.

## Building and testing

The project needs these tools on the machine, found through `PATH` and
the variables `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE`:

| Tool | Used for | Version on the build machine |
|---|---|---|
| OpenROAD flow scripts (`$FLOW_HOME`) | flow stages, platform files of IHP SG13G2 | as installed |
| IHP SG13G2 kit (`$PDK_ROOT`) | cells, SRAMs, rule decks | as installed |
| Yosys with `read_slang` | synthesis, equivalence inputs, formal front end | 0.69 |
| OpenROAD and OpenSTA | flow, ECO stage, hand-off views, trial chip route | 26Q2 |
| KLayout with its Python module (`$PYTHON_EXE`) | GDS, layout picture, metal density | 0.30.8 |
| Verilator, Icarus Verilog | testbench, gate-level and four-state runs | 5.046, 13.0 |
| SymbiYosys, `yosys-smtbmc` with z3 | formal proof of mutant 9 | as installed |
| `signoff` | the project's sign-off: only its SIGNOFF PASS signs the block off | 1.6d |

The `signoff` command is installed on the machine and is not part of this
repository. The project writes no copy, wrapper or test of its checks.

| Command | What it does | Time (run) |
|---|---|---|
| `make ci` | the test command of CI (`.ci/run`): model, bench, four-state check, proof of mutant 9, flow through placement with its gate, `signoff --early`, floorplan and scan check | about 11 min |
| `make signoff` | clean flow to GDS, the ECO stage, the project's own checks and `signoff run --record` | 94 min (F16) |
| `make handoff` | hand-off views in `build/handoff`, then their check | 4.1 min (F16) |
| `make handoff-fault` | damaged copies of the views, each of which the check must fail | 52 s (F16) |
| `make handoff-route`, `make handoff-route-fault` | trial chip route of the abstract, and the bad inputs that must fail it | 8 s and 16 s (F16) |
| `make prove-mutant-9` | the equivalence proof of mutant 9 (verification plan, section 5.2) | 15 s |
| `make clock-report` | clock arrival by band and gate level, tree and hold buffers, SRAM lead and clock-pin slew of a database (`CLOCK_REPORT_ODB`) | about 1 min (B1) |
| `make power-census` | power by unit, register group and clock-tree part of a routed netlist (`POWER_NETLIST`, `POWER_SPEF`), from the activity of `make power-ratio` on it | about 40 s (F11) |
| `make closure-fault` | copies of the clock reports and the sign-off record, each with one figure past its closure target, which the closure check must fail | 1 s (B1) |

`build/` may be a link to a scratch folder. The flow stages of `make
signoff` run on 8 threads (`NUM_CORES` in `flow/config.mk`), and runs
repeat exactly at that count. Run F13 took at most 7.6 GB of memory.
`make handoff` writes the views into `build/handoff` (integration notes,
section 1).

## Targets and results

The table holds the specification's targets against the figures of run
F16 (release 1.5), timed and checked by the `signoff` command on its
extracted layout and recorded in `runs/signoff.csv` (runs folder, record
of runs F15, U4 and F16).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner with OCV, `core_clk` 7.518 ns | slack >= 0; ECO goal +0.25 ns | +0.277 ns (typical +1.968, fast +2.827; shift +2.087 ns) | F16 |
| Hold, every corner | slack >= 0; +0.035 ns at fast | +0.051 ns slow, +0.096 ns typical, +0.046 ns fast | F16 |
| `apb_pclk` 20 ns, both modes | slack >= 0 | met | F16 |
| Uncertainty, port budgets, drivers and loads | 0.225/0.6/0.05 ns; 2.7, 3.0, 11 ns; `sg13g2_buf_4`, 10 fF | in the SDC, sdc check passes; port skew 0.340 ns at most 0.5 | F16, CI |
| Starting utilization and outline | 52%, 2:1 | 52.07% at the frozen outline, open (51.97% in release 1.3) | F16 |
| Die area, goal of the frozen outline | <= 2,817,600 um2 | 2,817,558 um2 | F16 |
| Signal routing | Metal1 to Metal5 | Metal2 to Metal5, routing check passes | F16 |
| Supply grid | Metal5 and TopMetal1, nothing on TopMetal2 | TopMetal1 pins, Metal5 over the SRAMs only, no TopMetal2 | F16 |
| Static IR drop per rail | 3% | 0.044% VDD, 0.042% VSS | F16 |
| Idle power / full load | <= 20% | 27.8% (17.65 of 63.41 mW) | F16, routed netlist, steady spans |
| Partial load / full load | <= 40% | 45.1% (28.61 of 63.41 mW) | F16, routed netlist, steady spans |
| Samples per cycle | 32 | 32 | bench, sustained run |
| Cycles per candidate | <= 8 | 8 | bench, sustained run |
| Port to total-sum compare | <= 8 cycles | 7 | specification, bench |
| Baseline update | 1 cycle | 1 | specification, bench |
| Bit-exact against the model | RTL and netlists, three workloads | 12 of 12 runs of the bench on RTL, gatesim 24 of 24 on synthesized and final netlists; 4 more runs on RTL alone (verification plan, section 7) | F16 |
| Clock-pin slew at typical | <= 150 ps | 48.6 ps at sign-off; 81.7 ps typical and 121.5 ps slow before the ECO stage | F16 |
| SRAM clock lead at slow | 0.5 to 0.8 ns | 0.58 to 0.76 ns | F16, clock report |
| Register clock spread before the ECO stage, slow | <= 0.50 ns | 0.602 ns, open (sample-bus registers 0.25 ns ahead) | F16, clock report |
| Latest register clock before the ECO stage, slow | <= 2.5 ns | 2.143 ns | F16, clock report |
| Hold buffers in the final block | <= 339 | 52 | F16, clock report |
| Slew, capacitance, fanout | library limits | none over | F16 |
| DRC, LVS | clean | LVS clean; DRC 0 markers in the main rule sets (extra sets left out, see below) | F16 |
| Placed cells (estimate) | about 32,000 | 65,523 without fill | F16 |

## Status

The RTL was frozen at commit `dd3cf80` with the outline. After the freeze
it changed three times. Registers that hold still at idle take no clock,
the gates stand in two levels and the pairing engine is clocked only with
work, with their reasons in the power records (specification, section
5.6; design review, section 3; runs G1, G2 and Q1). The APB bank decodes a
transfer that waits in its access phase and refuses END_THRESHOLD = 0
(release 1.4). The pairing engine keeps a decided pair's S1 in the ring
until the pair record enters the record output (release 1.5). The outline
stayed as frozen.

`make signoff` runs the flow from a clean build to GDS (44 minutes on 8
threads in run F16), the ECO stage on the routed block in three rounds
(32 minutes), the project's own checks and the `signoff` command (18
minutes, with `--record`). `make handoff` then writes the hand-off views
from its result. Runs F4, F5, F13, F14 and F16 each ran both, once,
without a stop.

Closed:

- Function. All twelve bench runs pass on the RTL, record by record against
  the reference model, including the idle, partial and sustained workloads,
  each reset alone and together in every handshake phase, long
  back-pressure, the timestamp wrap and a directed case for each review
  finding. Four more runs on a second instance of the bench cover a
  transfer in each of the first three cycles after an APB reset and after
  both resets, a write of END_THRESHOLD = 0, and a drift-window commit
  while a decided pair waits under a stall and the ring wraps. The first
  three fail on the APB bank of release 1.3 (runs, record of run F14), the
  fourth on the pairing engine of release 1.4 (record of runs F15, U4 and
  F16). Coverage is 99.5%
  of lines and 98.9% of branches. Mutants: 26 of
  30 caught over all modules and 17 of 20 in control logic. The seven
  survivors cannot be caught at the ports (verification plan, section 5).
  Mutant 9 is proved equivalent by a k-induction miter of the delay line
  and a proof of the flag invariant that it assumes (`make
  prove-mutant-9`, in CI, with two fault runs that must fail). The other
  six rest on the reasoning of that section.
- Throughput and latency. 32 samples per cycle and 8 cycles per candidate in
  the sustained run. The compare sits 7 register stages behind the sample
  port, and the baseline loop is one cycle.
- Setup. +0.277 ns at the slow corner in F16, past the ECO stage's goal of
  +0.25 ns (+0.421 ns in F14). The ECO stage runs in rounds, each later one
  on the block that the one before routed, as the `signoff` command
  extracts it, cuts the delay chains that timing repair strings on side
  paths back to their last buffer, and signs off the best of its rounds
  (specification, section 7.6; runs, records of runs V1 and V2, F3 and F4,
  F9 to F11, F14 and F16).
- Clock tree. The `core_clk` tree runs from a designed trunk on Metal4 and
  Metal5 with a non-default rule to a tap in each of 14 tiles, with clock
  gates cloned per tile, loads that a tile cannot hold joining a clone of
  their own band, and the gate levels balanced at each tap
  (specification, section 7.5). Before the ECO stage the latest register
  is clocked at 2.143 ns at slow (F4 3.815 ns, F15 2.589 ns before the
  clones kept to their band), no tree pin is over 121.5 ps at slow or
  81.7 ps at typical, and the final block holds 52 hold buffers (F4
  1,019). The closure step of `make signoff` judges these
  figures and the margins against their targets (`make check-closure`,
  shown failing on every item by `make closure-fault`).
- ECO stage. It routes only the nets that its edits change (2,036 of
  about 66,100 in F16's first round, after which the block met both goals
  and the later rounds made no edit) and keeps every other wire (runs,
  record of run E1).
- Router faults. The sign-off DRC of F16 marks nothing, so the flow routes
  no net again (specification, section 7.7). The step that routed the net
  of the Metal2 notch of runs F10 and F11 again, `flow/archive/route_post.tcl`
  with its list `flow/archive/route_again.txt`, is kept outside the build
  and CI, and runs at commit `af9342e` (release 1.3).
- Constraints. `make exception-census` counts the endpoints under each
  exception; each bound covers the reset or crossing that its comment names
  (runs, exception census record).
- Hold, electrical, layout. Hold at every corner (+0.046 ns at fast), slew,
  capacitance and fanout, port skew, DRC (main rule sets), LVS, antenna,
  routing, grid, static IR drop, equivalence and gate-level simulation of
  both netlists pass on F16.
- Own checks on F16: scan flush of all 8 chains, four-state reset check of
  the RTL and of the final netlist, floorplan and scan check (37 of 38, the
  starting utilization open, below).
- Hand-off views: `make handoff` builds them and their check passes
  (integration notes, section 1). The abstract opens a Metal2 channel
  from the edge to each signal pin and cuts each supply strap out of the
  TopMetal1 obstruction, and every signal pin carries its antenna figures.
  `make handoff-route` routes a trial chip to the abstract and feeds every
  supply strap from a TopMetal2 grid, and release 1.1's abstract fails it
  (integration notes, section 8).

Open (each stands in `signoff/pending` with its figure):

- Power ratios: 0.278 idle and 0.451 partial load on F16's routed netlist
  (limits 0.20 and 0.40), after three attempts at the causes that the power
  census found. The lower bits of the input registers and baselines, which
  the specification keeps running, their logic and the tree above the
  gates draw most of the 17.6 mW at idle (power report).
- Register clock spread before the ECO stage: 0.602 ns against 0.50 ns,
  because the registers that capture the sample bus are clocked 0.25 ns
  ahead for the bus's input hold. Without that lead the spread was
  0.457 ns (run F6), and the base block needed 382 hold buffers.
- Starting utilization: 52.07% of the frozen core against 52% (51.97% in
  release 1.3, 52.15% in release 1.4). The front ends are mapped apart in
  synthesis (runs, record of runs A0 to A6), and since the APB bank's
  change of release 1.4 ABC maps their channels larger, with their RTL
  unchanged, because their mapping follows the order and names that the
  synthesis of the whole design gives its input (record of run F14).

Weaknesses of release 1.5, listed though no check fails on them:

- An ECO round's electrical repair can split a high-fanout control tree
  with a weak buffer that its own estimate does not punish. In F14 the
  first round put a `sg13g2_buf_1` (0.90 ns) into the tree that holds the
  clock gates open in reset and ended 0.60 ns below its estimate; the
  second round upsized it, and the third round's result was signed off
  (record of run F14).
- The ECO stage times its rounds with the flow's constraints, which time
  the `scan_en` and `test_mode` trees into the APB domain within one core
  period. The sign-off modes hold both pins constant and time no path from
  them, so the rounds' setup figures can be set by paths that sign-off
  does not judge (F14: +0.101 ns after round 2 on the `scan_en` tree).
- The four runs of the second bench instance are not simulated on the
  netlists, and the release check does not play them (verification plan,
  section 7).
- The decision-time bound of the pairing engine (specification, section
  4.4) rests on the arbitration of the engine's reads and on traces of the
  RTL in random runs of the queue, engine and record output outside the
  repository. No test of the repository checks it, and a drift-window
  commit that restarts a scan is not covered by those traces.

Decisions that depart from the plan:

- `REGIONS` stays 8. The sizing rule picks the value whose cell count comes
  nearest the 32,000-cell estimate, which is 4 (48,655 cells against
  52,420). The requirements name six buffer SRAMs and a planned count of 8,
  and the region count moves the design by only 7% (runs, region-count
  record).
- The power grid has no Metal5 straps over the standard cells. The rails
  join the TopMetal1 straps by via stacks (specification, section 7.4).
- DRC runs the kit's main rule sets only (`decks.extra_rules = false`), as
  the `signoff` command does at a release of a block of over 10,000 cells.
  On run R1 five of the six extra sets finished with no marker; the
  latch-up set had not finished after 80 minutes on one core. The deck did
  not check density, and the GDS has no density fill. `make handoff`
  measures each layer's density against the kit's rules for the chip,
  which fills the block (integration notes, section 7).

The floorplan and scan check reads the open items too: a miss listed there
under `floorplan_NAME` prints OPEN with its reason and does not stop the
check, as the `signoff` command treats its own open items.

Not checked here: the chip-level feed-point pitch (assumed in the
integration notes). The `signoff` command judges its own checks; this
project writes no copy of them.

## Release 1.5

Release 1.5 is commit `3bdd73b`, built by run F16 (`make signoff`, then
`make handoff`, `make handoff-fault`, `make handoff-route` and `make
handoff-route-fault`, from a fresh clone with an empty build folder, once
and without a stop). The `signoff` command gives it SIGNOFF PASS, 28 checks
passed, and `signoff run --release` on F16's build (its own output folder)
gives SIGNOFF PASS, 29 checks passed, its record check comparing 19
figures with `runs/signoff.csv`, which F16 wrote with `signoff run
--record`. The hand-off check passed 44 of 44 items, the damaged copies
failed it as required, and the trial chip route passed its 9 checks
(integration notes). The commits after `3bdd73b` change only documents,
run records, `signoff/pending`, `runs/signoff.csv` and the layout picture.

Release 1.5 changes the pairing engine. While a decided pair waits for the
record output, the head of the candidate ring now stops at the pair's S1
entry, so that entry is neither retired nor written over until the pair
record has taken its S1 fields, whatever a drift-window commit does
meanwhile (specification, sections 4.3 and 4.4). In release 1.4 a commit
that lowered DRIFT_MAX below the pair's drift made the S1 retirable, and
once the ring wrapped the record carried a later candidate's S1. The ring
now holds that entry for the whole wait, so DROPPED_FULL can count one
candidate more than before. The comment on the front ends' local
configuration registers now says that CHANNEL_THRESHOLD applies one sample
before K, HOLD and MAX_WIDTH, as the specification's section 5.3 gives it.
The clock-gate clones of the tree stage now keep loads that a tile cannot
hold in their own band (specification, section 7.5). Run F15 laid out the
new RTL without that change, passed sign-off and missed the latest-clock
target at 2.589 ns, because two loads in band 1 hung on a clone in band 2
(record of runs F15, U4 and F16; design review, case K10).

The table compares F16 with F14 (release 1.4). Tree figures are the clock
report of the routed block before the ECO stage, slack and port skew the
`signoff` command's, and power the power-ratio script's on the final
routed netlist at the typical corner.

| Figure | F14 | F16 | Target |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, `func` | +0.421 ns | +0.277 ns | >= 0 (sign-off), +0.25 ns (goal) |
| Hold, fast corner | +0.050 ns | +0.046 ns | >= +0.035 ns |
| Register clock spread, slow | 0.604 ns | 0.602 ns | <= 0.50 ns |
| Latest register clock, slow | 2.188 ns | 2.143 ns | <= 2.5 ns |
| Clock-tree pin slew, slow / typical | 120.1 / 83.2 ps | 121.5 / 81.7 ps | 150 / 135 ps |
| Hold buffers, final block | 49 | 52 | <= 339 |
| Port skew from the mean arrival | 0.330 ns | 0.340 ns | <= 0.5 ns |
| Standard cells, idle / partial / full | 17.88 / 28.84 / 63.79 mW | 17.65 / 28.61 / 63.41 mW | |
| Power ratios, idle / partial | 0.280 / 0.452 | 0.278 / 0.451 | 0.20 / 0.40 |
| Starting utilization | 52.15% | 52.07% | 52% |
| Placed cells | 65,876 | 65,523 | |
| `core_clk` insertion at the port, slow (Liberty) | 1.14 to 2.18 ns | 1.12 to 2.11 ns | |

What stays open (`signoff/pending`):

- The power ratios, 0.278 and 0.451 against 0.20 and 0.40, with the causes
  of release 1.2 (power report).
- The register clock spread, 0.602 ns against 0.50 ns, because the
  registers that capture the sample bus are clocked 0.25 ns ahead by
  design.
- The starting utilization, 52.07% against 52%, from the front ends'
  mapping.

What was not run: the trial chip's layout was not run through the kit's
DRC, and its pins have no driver cells. The counterexample search of
mutant 9 (about 20 minutes) is not part of `make ci` or of F16. The kit's
extra DRC rule sets are left out, as in every release. The four runs of
the second bench instance are not simulated on the netlists, and the
release check does not play them.

## Release 1.4

Release 1.4 is commit `68cf5f0`, built by run F14 (`make signoff`, then
`make handoff`, `make handoff-fault`, `make handoff-route` and `make
handoff-route-fault`, from a fresh clone with an empty build folder, once
and without a stop). The `signoff` command gives it SIGNOFF PASS, 28 checks
passed, and `signoff run --release` on F14's build (its own output folder)
gives SIGNOFF PASS, 29 checks passed, its record check comparing 19
figures with `runs/signoff.csv`, which F14 wrote with `signoff run
--record`. The hand-off check passed 44 of 44 items, the damaged
copies failed it as required, and the trial chip route passed its 9 checks
(integration notes). The commits after `68cf5f0` change documents, run
records, `signoff/pending`, `runs/signoff.csv`, the layout picture, and the
testbench, its model and cases, which add three runs on a second bench
instance. `signoff run --release` of commit `604d528`, the configuration
with that second instance, on F14's build gives SIGNOFF PASS as well, 29
checks passed and record 19 of 19 (gatesim 24 of 24, the first instance's
runs).

Release 1.4 changes the function at the APB port. A transfer whose setup
phase falls in the release cycles of the APB reset synchronizer waits in
its access phase until `apb_pready` rises and then takes effect, and a
write of END_THRESHOLD = 0 completes with `apb_pslverr` and leaves the
register unchanged (specification, sections 5.2 and 5.6; interface
document, sections 1.2, 2 and 3). In release 1.3 the first completed
without effect, and the second left the pulse finder waiting for good
after its first LONG pulse. The flow no longer routes a net again after the
detailed route, because F14's layout has no notch for the rule deck to
mark (specification, section 7.7). The step and its list, which release
1.3 needed, stay in `flow/archive` and run at commit `af9342e`.

The table compares F14 with F13 (release 1.3). Tree figures are the clock
report of the routed block before the ECO stage, slack and port skew the
`signoff` command's, and power the power-ratio script's on the final
routed netlist at the typical corner (runs, record of run F14).

| Figure | F13 | F14 | Target |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, `func` | +0.132 ns | +0.421 ns | >= 0 (sign-off), +0.25 ns (goal) |
| Hold, fast corner | +0.053 ns | +0.050 ns | >= +0.035 ns |
| Register clock spread, slow | 0.563 ns | 0.604 ns | <= 0.50 ns |
| Latest register clock, slow | 2.150 ns | 2.188 ns | <= 2.5 ns |
| Clock-tree pin slew, slow / typical | 119.2 / 81.9 ps | 120.1 / 83.2 ps | 150 / 135 ps |
| Hold buffers, final block | 73 | 49 | <= 339 |
| Port skew from the mean arrival | 0.341 ns | 0.330 ns | <= 0.5 ns |
| Standard cells, idle / partial / full | 17.88 / 28.96 / 63.88 mW | 17.88 / 28.84 / 63.79 mW | |
| Power ratios, idle / partial | 0.280 / 0.453 | 0.280 / 0.452 | 0.20 / 0.40 |
| Starting utilization | 51.97% | 52.15% | 52% |
| `core_clk` insertion at the port, slow (Liberty) | 1.22 to 2.13 ns | 1.14 to 2.18 ns | |

The new synthesis moved the front ends' mapping (3,940 um2 more with their
RTL unchanged), so the starting utilization now misses its target, and the
whole layout is new. Its ECO stage met the setup goal of +0.25 ns at the
slow corner in its third round, which F9 to F13 had missed.

What stays open (`signoff/pending`):

- The power ratios, 0.280 and 0.452 against 0.20 and 0.40, with the causes
  of release 1.2 (power report).
- The register clock spread, 0.604 ns against 0.50 ns, because the
  registers that capture the sample bus are clocked 0.25 ns ahead by
  design.
- The starting utilization, 52.15% against 52%, from the front ends'
  mapping.

What was not run: the trial chip's layout was not run through the kit's
DRC, and its pins have no driver cells. The counterexample search of
mutant 9 (about 20 minutes) is not part of `make ci` or of F14. The kit's
extra DRC rule sets are left out, as in every release. The three runs of
the second bench instance are not simulated on the netlists, and the
release check does not play them.

## Release 1.3

Release 1.3 is commit `af9342e`, built by run F13 (`make signoff`, then
`make handoff`, `make handoff-fault`, `make handoff-route` and `make
handoff-route-fault`, from a fresh clone with an empty build folder, once
and without a stop). The `signoff` command gives it SIGNOFF PASS, 28 checks
passed, and `signoff run --release` on F13's build (its own output folder)
gives SIGNOFF PASS, 29 checks passed, its record check comparing 19
figures with `runs/signoff.csv`, which F13 wrote with `signoff run
--record`. The hand-off check passed 44 of 44 items, the
damaged copies failed it as required, and the trial chip route passed its
9 checks on the new abstract (integration notes). The commits after
`af9342e` change only documents, run records, `signoff/pending`,
`runs/signoff.csv` and the layout picture.

Release 1.3 changes the clock tree, the synthesis mapping and one routing
step, not the function. The table compares F13 with run F4 (releases 1.1
and 1.2, whose databases are equal). Tree figures are the clock report of
the routed block before the ECO stage, slack and port skew the `signoff`
command's, and power the power-ratio script's on the final routed netlist
at the typical corner (runs, record of runs J1, J2, F12 and F13).

| Figure | F4 | F13 | Target |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, `func` | +0.100 ns | +0.132 ns | >= 0 (sign-off), +0.25 ns (goal) |
| Hold, fast corner | +0.035 ns | +0.053 ns | >= +0.035 ns |
| Register clock spread, slow | 1.155 ns | 0.563 ns | <= 0.50 ns |
| Latest register clock, slow | 3.815 ns | 2.150 ns | <= 2.5 ns |
| Clock-tree pin slew, slow / typical | 133.0 / 89.8 ps | 119.2 / 81.9 ps | 150 / 135 ps |
| Hold buffers, final block | 1,019 | 73 | <= 339 |
| Port skew from the mean arrival | 0.472 ns | 0.341 ns | <= 0.5 ns |
| Clock group, idle / full load | 7.48 / 26.89 mW | 7.04 / 25.81 mW | |
| Standard cells, idle / partial / full | 18.54 / 29.79 / 65.71 mW | 17.88 / 28.96 / 63.88 mW | idle and partial not above F4 |
| Power ratios, idle / partial | 0.282 / 0.453 | 0.280 / 0.453 | 0.20 / 0.40 |
| Starting utilization | 52.78% | 51.97% | 52% |
| `core_clk` insertion at the port, slow (Liberty) | 2.36 to 3.80 ns (F5) | 1.22 to 2.13 ns | |

What changed. The trunk runs from a `sg13g2_buf_16` at the port up the
corridor to a tap in each of 14 tiles, five buffers from the port to every
tap, on Metal4 and Metal5 with a non-default rule of double width and
spacing. Clock gates are cloned per tile, the gate levels of each tap are
balanced by delay chains that follow their gate where its enable allows,
and the registers that capture the sample bus are clocked 0.25 ns ahead
for their input hold (specification, section 7.5). The ECO stage repairs
toward +0.25 ns of setup and signs off the best of its three rounds
(section 7.6). The front ends are mapped apart in synthesis (runs, record
of runs A0 to A6). A net that the router had laid 5 nm off its track
beside its own via, a Metal2 notch in runs F10 and F11, is routed again
after the first detailed route (section 7.7). The clock group draws
7.04 mW at idle against F4's 7.48 mW, of which the trunk takes 1.38 mW,
and the balance chains behind a closed gate stop with it (power report,
section 4).

Runs F9 to F11 and F12 before F13 did not release. F9 and F10 ended with
SIGNOFF FAIL on setup, F10 and F11 on the Metal2 notch, F11 stopped once in
its third ECO round, and F12 stopped in its detailed-route stage on a
fault of the new routing step (records of runs F9 to F11 and of runs J1,
J2, F12 and F13; design review, cases K6 to K9).

What stays open (`signoff/pending`):

- Setup at the slow corner, +0.132 ns against the +0.25 ns goal (F11
  reached +0.214 ns with the same tree). The worst path runs inside the
  pairing engine from `low[7]` through about 6.5 ns of logic, with 0.32 ns
  of skew between the engine gate and one of its clones against it. Each
  ECO round loses 0.2 to 0.4 ns between its estimate and the sign-off
  extraction of its routed edits, and in F13 the third round's resizer
  stopped on a net of that path.
- The register clock spread, 0.563 ns against 0.50 ns, because the
  registers that capture the sample bus are clocked 0.25 ns ahead by
  design. Without that lead the spread was 0.457 ns (run F6), and the base
  block then needed 382 hold buffers.
- The power ratios, 0.280 and 0.453 against 0.20 and 0.40, with the
  causes of release 1.2 (power report).

What was not run: the trial chip's layout was not run through the kit's
DRC, and its pins have no driver cells. The counterexample search of
mutant 9 (about 20 minutes) is not part of `make ci` or of F13. The
kit's extra DRC rule sets are left out, as in every release.

## Release 1.2

Release 1.2 is commit `873c310`, built by run F5 (`make signoff`, then
`make handoff`, `make handoff-fault`, `make handoff-route` and `make
handoff-route-fault`, from a fresh clone with an empty build folder, once
and without a stop). The `signoff` command gives it SIGNOFF PASS, 28
checks passed, and `signoff run --release` on F5's build (its own output
folder) gives SIGNOFF PASS, 29 checks passed, its record check comparing
19 figures with `runs/signoff.csv`. F5's final database is equal bit for
bit to that of release 1.1. The specification is still not met in full.
Its open items are the project's own: power ratios 0.282 idle and 0.453
partial load against 0.20 and 0.40, and the starting utilization of
52.78% against 52% (`signoff/pending`).

Release 1.2 changes the views. The abstract opens a Metal2 channel from
the edge to each signal pin and cuts each TopMetal1 supply strap out of
its obstruction, and every signal pin carries its antenna figures. The
hand-off check holds the abstract to the final GDS as well (44 of 44
items), and the trial chip route passes on it (9 checks) and fails on
release 1.1's abstract. `make handoff` also writes each layer's metal
density against the kit's rules, since the block has no density fill
(integration notes, sections 1, 7 and 8; runs, record of run F5). The
commits after `873c310` change only documents and run records.

What was not run: the trial chip's layout was not run through the kit's
DRC, and its pins have no driver cells. The counterexample search of
mutant 9 (about 20 minutes) is not part of `make ci` or of F5.

## Release 1.1

Release 1.1 is commit `ede889c`, built by run F4 (`make signoff`, then
`make handoff`, from a fresh clone). The `signoff` command gives it
SIGNOFF PASS, and `signoff run --release` on F4's build (its own output
folder, after `make handoff`) gives SIGNOFF PASS too, with 29 checks
passed, its record check comparing 19 figures with `runs/signoff.csv`.
The specification is not met in full: its open items are the project's own, power
ratios 0.282 and 0.453 against 0.20 and 0.40, and the starting utilization
of 52.78% against 52%. The hand-off views are GDS, the LEF abstract,
Liberty models at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF at the three corners and plain SDC of `func` and
`shift`, in `build/handoff` (integration notes, section 1); their check
passed 34 of 34 items. The commits after it change only documents, run
records, the wording of the open items, `runs/signoff.csv` and the layout picture.

Release 1.0 was commit `7bacf0b`, built by run F1, with setup at the slow
corner open (-0.266 ns on 5 endpoints).
