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

The design is **not signed off**. Run F1, one `make signoff` of commit
`7bacf0b` from an empty build folder, ends SIGNOFF FAIL on one check:
setup at the slow corner misses by 0.266 ns on 5 of 13,945 endpoints.
Every other check of the `signoff` command passes, the clock-pin slew
included. The project's own checks pass except the power ratios (0.282
idle and 0.453 partial load, against 0.20 and 0.40); the starting
utilization of the frozen outline reads 52.78% against 52% since the
clock gating for those ratios. Each open item stands in `signoff/pending`
with its figure and cause.

![Layout of run F1](runs/layout.png)

The picture is run F1's GDS: delay SRAMs in rows A and B, queue SRAMs in
row C, the front ends in band 2 above the south pins.

## Targets and results

The table holds the specification's targets against the figures of run F1,
timed and checked by the `signoff` command on its extracted layout and
recorded in `runs/signoff.csv` (runs folder, record of run F1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner with OCV, `core_clk` 7.518 ns | slack >= 0 | -0.266 ns on 5 endpoints (typical +1.928, fast +2.811; shift +6.199 ns) | F1 |
| Hold, every corner | slack >= 0 | +0.142 ns slow, +0.091 ns typical, +0.035 ns fast | F1 |
| `apb_pclk` 20 ns, both modes | slack >= 0 | met | F1 |
| Uncertainty, port budgets, drivers and loads | 0.225/0.6/0.05 ns; 2.7, 3.0, 11 ns; `sg13g2_buf_4`, 10 fF | in the SDC, sdc check passes; port skew 0.472 ns at most 0.5 | F1, CI |
| Starting utilization and outline | 52%, 2:1 | 52.78% at the frozen outline (51.8% at RTL freeze, run R2) | F1 |
| Die area, goal of the frozen outline | <= 2,817,600 um2 | 2,817,560 um2 | F1 |
| Signal routing | Metal1 to Metal5 | Metal2 to Metal5, routing check passes | F1 |
| Supply grid | Metal5 and TopMetal1, nothing on TopMetal2 | TopMetal1 pins, Metal5 over the SRAMs only, no TopMetal2 | F1 |
| Static IR drop per rail | 3% | 0.055% VDD, 0.101% VSS | F1 |
| Idle power / full load | <= 20% | 28.2% | F1, routed netlist, steady spans |
| Partial load / full load | <= 40% | 45.3% | F1, routed netlist, steady spans |
| Samples per cycle | 32 | 32 | bench, sustained run |
| Cycles per candidate | <= 8 | 8 | bench, sustained run |
| Port to total-sum compare | <= 8 cycles | 7 | specification, bench |
| Baseline update | 1 cycle | 1 | specification, bench |
| Bit-exact against the model | RTL and netlists, three workloads | 12 of 12 runs on RTL; gatesim 24 of 24 on synthesized and final netlists | F1 |
| Clock-pin slew at typical | <= 150 ps | 68.2 ps at sign-off; 89.8 ps typical and 133.0 ps slow before the ECO stage | F1 |
| SRAM clock lead at slow | 0.5 to 0.8 ns | 0.66 to 0.79 ns | F1, clock report |
| Slew, capacitance, fanout | library limits | none over | F1 |
| DRC, LVS | clean | LVS clean; DRC 0 markers in the main rule sets (extra sets left out, see below) | F1 |
| Placed cells (estimate) | about 32,000 | 70,037 without fill | F1 |

## Status

The RTL was frozen at commit `dd3cf80` with the outline. After the freeze
it changed once, with its reasons in the power records: registers that
hold still at idle take no clock, the gates stand in two levels and the
pairing engine is clocked only with work (specification, section 5.6;
design review, section 3; runs G1, G2 and Q1). The outline stayed as
frozen.

`make signoff` runs the flow from a clean build to GDS (46 minutes on 8
threads in run F1), the ECO stage on the routed block (30 minutes), the
project's own checks and the `signoff` command (21 minutes, with
`--record`). `make handoff` then writes the hand-off views from its
result in about 4 minutes. Run F1 ran both, once, without a stop.

Closed:

- Function. All twelve bench runs pass on the RTL, record by record against
  the reference model, including the idle, partial and sustained workloads,
  each reset alone and together in every handshake phase, long
  back-pressure, the timestamp wrap and a directed case for each review
  finding. Coverage is 99.5% of lines and 98.9% of branches. Mutants: 26 of
  30 caught over all modules and 17 of 20 in control logic. The seven
  survivors cannot be caught at the ports (verification plan, section 5).
- Throughput and latency. 32 samples per cycle and 8 cycles per candidate in
  the sustained run. The compare sits 7 register stages behind the sample
  port, and the baseline loop is one cycle.
- Clock tree. The tree stage meets the clock-pin slew limit itself: on
  F1's routed block before the ECO stage no tree pin is over 133.0 ps at
  the slow corner or 89.8 ps at typical, and the ECO stage had no clock
  net to edit (runs, record of trials T3 and T4).
- ECO stage. It routes only the nets that its edits change (1,641 of
  70,620 in F1) and keeps every other wire (runs, record of run E1).
- Constraints. `make exception-census` counts the endpoints under each
  exception; each bound covers the reset or crossing that its comment names
  (runs, exception census record).
- Hold, electrical, layout. Hold at every corner (+0.035 ns at fast), slew,
  capacitance and fanout, port skew, DRC (main rule sets), LVS, antenna,
  routing, grid, static IR drop, equivalence and gate-level simulation of
  both netlists pass on F1.
- Own checks on F1: scan flush of all 8 chains, four-state reset check of
  the RTL and of the final netlist, floorplan and scan check (37 of 38, one
  open).
- Hand-off views: `make handoff` builds them and their check passes
  (integration notes, section 1).

Open (each stands in `signoff/pending` with its figure):

- Setup at the slow corner: -0.266 ns on 5 endpoints, the total-sum
  transport registers into the pulse finder's integrals. The clock tree's
  repeaters across the bands clock those registers 1.0 ns after the
  integrals; the ECO stage read +0.073 ns before routing its changes, and
  the route and extraction took 0.34 ns back. A second ECO round on a
  copy of F1's layout (run E2, not part of `make signoff`) left -0.040 ns
  on 2 endpoints (runs, record of run F1).
- Power ratios: 0.282 idle and 0.453 partial load on F1's routed netlist
  (limits 0.20 and 0.40), after three attempts at the causes that the power
  census found. The lower bits of the input registers and baselines, which
  the specification keeps running, their logic and the tree above the
  gates draw 17.9 of the 18.5 mW at idle (power report).
- Starting utilization: 52.78% of the frozen core against 52%, since the
  clock gates and enables of the power attempts came after the freeze.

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
  not check density.

The floorplan and scan check reads the open items too: a miss listed there
under `floorplan_NAME` prints OPEN with its reason and does not stop the
check, as the `signoff` command treats its own open items.

Not checked here: the chip-level feed-point pitch (assumed in the
integration notes). The `signoff` command judges its own checks; this
project writes no copy of them.

## Release 1.0

Release 1.0 is commit `7bacf0b`, built by run F1 (`make signoff`, then
`make handoff`, from a fresh clone). It is not signed off, so `signoff run
--release` was not run. Its open items are those above: setup -0.266 ns on
5 endpoints at the slow corner, power ratios 0.282 and 0.453, starting
utilization 52.78%. The hand-off views are GDS, the LEF abstract, Liberty
models at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF at the three corners and plain SDC of `func`
and `shift`, in `build/handoff` (integration notes, section 1). The
commits after it change only documents, run records, the open items and
the header line of the feed-point file.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is not
committed.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration; it runs `make ci` |
| `make ci` | model self-test and case check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement with its gate, `signoff run --early` on the placed database, the floorplan and scan check and its fault run |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow by stage into `build/flow` |
| `make stage-<target>` | one ORFS stage on the saved databases, to restart from the stage that changed |
| `make scan-shift` | flush of every scan chain on a database's netlist |
| `make xcheck` | four-state reset simulation in Icarus of the RTL, or of a netlist with `XCHECK_NETLIST=FILE` (`make closure` runs both, the netlist being the final one) |
| `make power-ratio` | idle and partial-load power against the sustained workload |
| `make power-census` | power of every register group and clock-tree segment in each workload, after `make power-ratio` |
| `make clock-report` | skew, insertion delay and SRAM clock lead of a database |
| `make exception-census` | endpoints and startpoints under each SDC exception, per mode, on a database |
| `make eco` | the ECO stage on the routed block in three rounds (variants `eco1`, `eco2` and `eco`, each on the finished block of the one before; a later round whose source meets timing makes no edit): each repairs against the parasitics that `signoff run --only parasitics` extracts, removes delay chains of buffers and routes only the changed nets, then the flow's fill and finish stages run; GDS and layout picture of variant `eco` |
| `make closure` | `make eco`, then the project's own checks and `signoff run --record` on its result |
| `make signoff` | the whole build from a clean checkout to GDS, then `make closure` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration from the final database and sign-off's parasitics, then their check against the database |
| `make handoff-fault` | damaged copies of the hand-off views, each of which must fail its check |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration, the hook scripts of each stage and the ECO stage |
| `scripts/` | the project's own checks (floorplan, scan shift, reset X check, power ratio, power census, clock report, exception census, hand-off views) and the writers of the hand-off views |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the table of runs, run records and the layout picture |
