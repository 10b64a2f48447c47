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

The design is **not signed off**. The open items are listed below and in
`signoff/pending`.

![Layout of run R1](runs/layout.png)

The picture is run R1's GDS: delay SRAMs in rows A and B, queue SRAMs in
row C, the front ends in band 2 above the south pins.

## Targets and results

The table holds the specification's targets against the latest measured
figure and the run that gave it. R1 is the first full pass to GDS (runs
folder), timed and checked by the `signoff` command on its extracted
layout. Its RTL is commit `ee9d156`, one change before the frozen RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner with OCV, `core_clk` 7.518 ns | slack >= 0 | -0.132 ns (1 path) | R1 |
| Hold, every corner | slack >= 0 | -0.287 ns slow, -0.148 ns typical, -0.076 ns fast (1 path) | R1 |
| `apb_pclk` 20 ns, both modes | slack >= 0 | met | R1 |
| Uncertainty, port budgets, drivers and loads | 0.225/0.6/0.05 ns; 2.7, 3.0, 11 ns; `sg13g2_buf_4`, 10 fF | in the SDC, sdc check passes | R1, CI |
| Starting utilization and outline | 52%, 2:1 | 51.8%, die 2373.84 x 1186.92 um | R2 synthesis |
| Signal routing | Metal1 to Metal5 | Metal2 to Metal5, routing check passes | R1 |
| Supply grid | Metal5 and TopMetal1, nothing on TopMetal2 | TopMetal1 pins, Metal5 over the SRAMs only, no TopMetal2 | R1 |
| Static IR drop per rail | 3% | 0.06% VDD, 0.12% VSS | R1 |
| Idle power / full load | <= 20% | 43% | R1, routed netlist |
| Partial load / full load | <= 40% | 59% | R1, routed netlist |
| Samples per cycle | 32 | 32 | bench, sustained run |
| Cycles per candidate | <= 8 | 8 | bench, sustained run |
| Port to total-sum compare | <= 8 cycles | 7 | specification, bench |
| Baseline update | 1 cycle | 1 | specification, bench |
| Bit-exact against the model | RTL and netlists, three workloads | 12 of 12 runs on RTL; gatesim 24 of 24 on synthesized and final netlists | R1 |
| Clock-pin slew at typical | <= 150 ps | 292 ps on 21 pins | R1 |
| Slew, capacitance, fanout | library limits | 9, 26 and 3 pins over | R1 |
| DRC, LVS | clean | LVS clean; DRC 0 errors in every rule set that finished, latch-up set unfinished | R1 |
| Placed cells (estimate) | about 32,000 | 54,468 | R2 synthesis |

## Status

The RTL is frozen at commit `dd3cf80`. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline is frozen with
it: 308 rows, a core of 2353.44 x 1164.24 um and a die of
2373.84 x 1186.92 um (2:1), which 52% starting utilization gives for the
frozen netlist of 54,468 cells and 848,281 um2 (run R2).

Closed:

- Function. All twelve bench runs pass on the RTL, record by record against
  the reference model, including the idle, partial and sustained workloads,
  each reset alone and together in every handshake phase, long
  back-pressure, the timestamp wrap and a directed case for each review
  finding. Coverage is 99.2% of lines and 98.4% of branches. Mutants: 26 of
  30 caught over all modules and 16 of 20 in control logic.
- Throughput and latency. 32 samples per cycle and 8 cycles per candidate in
  the sustained run. The compare sits 7 register stages behind the sample
  port, and the baseline loop is one cycle.
- Constraints. `signoff run --early` passes sdc, constrained and exceptions
  on the placed database in CI.
- Floorplan and scan. The floorplan check passes (macro rows, orientations,
  the 10 um gap between rows B and C, keep-outs, pin sides and the south pin
  order, routing layers, no TopMetal2, 8 chains within their clocks). The
  scan flush passes on all 8 chains.
- Reset X check. No control output is unknown after reset in a four-state
  simulation.

Open (each stands in `signoff/pending` with its figure):

- Setup at the slow corner: -0.132 ns on one path into the running-sum
  update (R1). The frozen RTL shortens that path; it has not been routed.
- Hold: -0.287 ns slow, -0.148 ns typical, -0.076 ns fast on one path
  between the two region transport registers, across 0.40 ns of core_clk
  skew (R1).
- Clock-pin slew at the typical corner: 292 ps on 21 of 6,602 clock pins,
  against 150 ps (R1).
- Slew, capacitance and fanout: 9 pins over the slew limit, 26 SRAM read
  data pins over their 64 fF limit, 3 gated-clock root buffers at fanout 16
  (R1). The repair stage on the routed database is not written yet.
- Power ratios: 0.43 idle and 0.59 partial load on R1's routed netlist
  (limits 0.20 and 0.40). The clock tree and the registers that the
  function keeps running at idle set a floor above the idle limit (runs,
  power record).
- DRC: the kit's deck found no error in the rule sets that finished on
  R1's GDS, the NWell set included. Its latch-up rule set, which runs on one
  core, had not finished after 80 minutes when this was written, so the
  check is not passed (R1).
- `make signoff` from a clean checkout has not completed at the frozen
  RTL, so `runs/signoff.csv` is not recorded yet.

Decisions that depart from the plan:

- `REGIONS` stays 8. The sizing rule picks the value whose cell count comes
  nearest the 32,000-cell estimate, which is 4 (48,655 cells against
  52,420). The requirements name six buffer SRAMs and a planned count of 8,
  and the region count moves the design by only 7% (runs, region-count
  record).
- The power grid has no Metal5 straps over the standard cells. The rails
  join the TopMetal1 straps by via stacks (specification, section 7.4).

Not checked here: the chip-level feed-point pitch (assumed in the
integration notes), and a clock-pin slew of our own, because the SDC sets
no clock-path slew limit. The `signoff` command judges its own checks; this
project writes no copy of them.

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
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make power-ratio` | idle and partial-load power against the sustained workload |
| `make clock-report` | skew, insertion delay and SRAM clock lead of a database |
| `make signoff` | the whole build from a clean checkout to GDS and every check |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the hook scripts of each stage |
| `scripts/` | the project's own checks (floorplan, scan shift, reset X check, power ratio, clock report) |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the table of runs, run records and the layout picture |
