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

LAYOUT_PICTURE

## Targets and results

TARGET_TABLE

## Status

STATUS

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, version 1.6d), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is not
committed.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration; it runs `make ci` |
| `make ci` | model self-test and case check, `signoff run --only lock,design,bench,mutants`, the four-state reset simulation, the flow through placement with its gate, `signoff run --early` on the placed database, the floorplan and scan check and its fault run |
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
