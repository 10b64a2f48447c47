#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py  Scan chain flush on the netlist with scan
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ================================================================
# Settings
# ================================================================

RESULTS     = "build/flow/results/ihp-sg13g2/firetail_trg/base"
REPORTS     = "build/flow/reports/ihp-sg13g2/firetail_trg/base"
DEFAULT_ODB = f"{RESULTS}/3_place.odb"
CHAIN_FILE  = f"{REPORTS}/scan_chains.txt"
OUT_DIR     = "build/dft/scan_shift"

NETLIST_TCL = "scripts/scan_netlist.tcl"
SIM_TOP     = "scripts/scan_shift_top.sv"
OWN_MODELS  = ["scripts/models/sg13g2_slgcp_1.v"]

CHAINS         = 8
PREAMBLE       = "00110101"
PATTERN_LENGTH = 64

KIT             = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_VERILOG    = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES      = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# cells a scan path may pass through: input, output, inverting
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
    (re.compile(r"^sg13g2_inv_\d+$"),                "A", "Y", 1),
]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} not found: {path}")


def run_logged(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                cwd=ROOT, env=environment)
    return result.returncode


def relative(path):
    return os.path.relpath(path, ROOT)


def plain_name(name):
    return name.replace("\\", "").strip()


# ================================================================
# Netlist
# ================================================================

def write_netlist(odb, folder):
    need_file(odb, "database")
    netlist = os.path.join(folder, "netlist.v")
    log = os.path.join(folder, "netlist.log")
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(ROOT, NETLIST_TCL)]
    print(f"netlist: writing from {relative(odb)}, log {relative(log)}")
    if run_logged(command, log, environment) != 0 or not os.path.isfile(netlist):
        fail(f"netlist export failed, see {log}")
    return netlist


class Netlist:
    def __init__(self, path):
        need_file(path, "netlist")
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        self.cells = {}              # instance: cell
        self.pins = {}               # instance: {pin: net}
        self.loads = {}              # net: [(instance, pin)]
        self.output_bits = set()
        self.aliases = {}            # net: [net] from assign statements
        self.widths = {}

        declaration = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
        instance    = re.compile(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
        connection  = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
        assignment  = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
        outputs     = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            match = declaration.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = plain_name(name)
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind == "output":
                        outputs.append(name)
                continue
            match = assignment.match(statement)
            if match:
                target, source = (self.bits(side) for side in match.groups())
                if len(target) != len(source):
                    fail(f"assign of unequal widths: {statement}")
                for bit_target, bit_source in zip(target, source):
                    self.aliases.setdefault(bit_source, []).append(bit_target)
                continue
            match = instance.match(statement)
            if not match:
                fail(f"netlist statement not understood: {statement[:80]}")
            cell, name, body = match.groups()
            name = plain_name(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, nets in connection.findall(body):
                bits = self.bits(nets)
                if len(bits) == 1:
                    self.pins[name][pin] = bits[0]
                for bit in bits:
                    self.loads.setdefault(bit, []).append((name, pin))
        for port in outputs:
            self.output_bits.update(self.bits(port))

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in expression[1:-1].split(","):
                result.extend(self.bits(part))
            return result
        name = plain_name(expression)
        if not name:
            return []
        if name in self.widths and not name.endswith("]"):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def scan_flops(self):
        return sorted(name for name, pins in self.pins.items() if "SCD" in pins and "Q" in pins)


# ================================================================
# Chain tracing
# ================================================================

def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


def scan_sinks(netlist, net):
    # scan inputs and scan_out ports that a net reaches through buffers
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in netlist.aliases.get(net, []):
            pending.append((alias, parity))
        if net.startswith("scan_out[") and net in netlist.output_bits:
            sinks.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            through = pass_cell(cell)
            if through and pin == through[0]:
                output = netlist.pins[name].get(through[1])
                if output is not None:
                    pending.append((output, parity ^ through[2]))
            elif pin == "SCD":
                sinks.append(("flop", name, parity))
    return sinks


def trace_chain(netlist, index):
    # flops from scan_in to scan_out, the chain's parity and a fault if any
    net = f"scan_in[{index}]"
    flops = []
    visited = set()
    parity = 0
    while True:
        sinks = scan_sinks(netlist, net)
        after = flops[-1] if flops else f"scan_in[{index}]"
        if len(sinks) != 1:
            names = ", ".join(sink[1] for sink in sinks[:4])
            return flops, parity, f"{len(sinks)} scan loads after {after} {names}".rstrip()
        kind, name, step = sinks[0]
        parity ^= step
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, parity, f"ends at {name}"
            return flops, parity, None
        if name in visited:
            return flops, parity, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, parity, f"{name} has no Q net"


def read_chain_report(path):
    need_file(path, "scan chain report")
    pattern = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)")
    chains = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                index, domain, count, first, last = match.groups()
                chains[int(index)] = (int(count), plain_name(first), plain_name(last))
    if not chains:
        fail(f"no chains in {path}")
    return chains


# ================================================================
# Patterns
# ================================================================

def chain_pattern(index, length):
    # fixed preamble, then a 16-bit LFSR seeded from the chain's index
    bits = [int(bit) for bit in PREAMBLE]
    state = (0xACE1 ^ (0x1F35 * (index + 1))) & 0xFFFF
    if state == 0:
        state = 1
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def measured_length(sent, received, parity):
    # the shortest shift at which every bit after the flush matches
    expected = [bit ^ parity for bit in sent]
    cycles = len(sent)
    for length in range(1, cycles - PATTERN_LENGTH + 2):
        if received[length - 1:] == expected[:cycles - length + 1]:
            return length
    return None


# ================================================================
# Simulation
# ================================================================

def generate_cell_models(folder):
    need_file(STDCELL_LIBERTY, "standard-cell Liberty")
    models = os.path.join(folder, "sg13g2_cells.v")
    if os.path.isfile(models) and os.path.getmtime(models) >= os.path.getmtime(STDCELL_LIBERTY):
        return models
    log = os.path.join(folder, "cell_models.log")
    script = f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; write_verilog -noattr {models}.tmp"
    if run_logged(["yosys", "-q", "-l", log, "-p", script], log + ".out") != 0:
        fail(f"cell model generation failed, see {log}")
    with open(models + ".tmp") as file:
        text = file.read()
    with open(models, "w") as file:
        file.write(f"// Generated by scripts/scan_shift.py (Yosys read_liberty of {os.path.basename(STDCELL_LIBERTY)})\n")
        file.write(text)
    os.remove(models + ".tmp")
    return models


def model_sources(netlist, models):
    sources = [models] + [os.path.join(ROOT, path) for path in OWN_MODELS]
    defined = set()
    for path in sources:
        need_file(path, "cell model")
        with open(path) as file:
            defined |= set(re.findall(r"^\s*module\s+([\w$]+)", file.read(), flags=re.M))
    macros = sorted({cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13_")})
    if macros:
        sources += [os.path.join(SRAM_VERILOG, name) for name in SRAM_CORES]
        sources += [os.path.join(SRAM_VERILOG, f"{macro}.v") for macro in macros]
        defined |= set(macros)
    missing = sorted(set(netlist.cells.values()) - defined)
    if missing:
        fail("no simulation model for cells " + " ".join(missing))
    return sources


def build_simulation(folder, netlist_path, sources, threads):
    binary = os.path.join(folder, "obj", "scan_shift_sim")
    sources = sources + [netlist_path, os.path.join(ROOT, SIM_TOP)]
    for source in sources:
        need_file(source, "simulation source")
    if os.path.isfile(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in sources):
        print(f"simulation: reusing {relative(binary)}")
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL",
               "--top-module", "scan_shift_top", "-j", str(threads),
               "--Mdir", os.path.join(folder, "obj"), "-o", "scan_shift_sim"] + sources
    log = os.path.join(folder, "verilator.log")
    print(f"simulation: building with Verilator, log {relative(log)}")
    if run_logged(command, log) != 0 or not os.path.isfile(binary):
        fail(f"Verilator build failed, see {log}")
    return binary


def simulate(binary, folder, patterns):
    cycles = len(patterns[0])
    stimulus = os.path.join(folder, "stimulus.hex")
    response = os.path.join(folder, "response.hex")
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            file.write(f"{word:02x}\n")
    if os.path.exists(response):
        os.remove(response)

    # Flops and latches start from random values, so that a chain that does
    # not shift cannot pass on a lucky reset state.
    log = os.path.join(folder, "simulation.log")
    command = [binary, f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", "+verilator+seed+7"]
    code = run_logged(command, log)
    if code != 0 or not os.path.isfile(response):
        fail(f"simulation failed (exit {code}), see {log}")
    with open(response) as file:
        words = [line.strip() for line in file if line.strip()]
    if len(words) != cycles:
        fail(f"simulation gave {len(words)} of {cycles} cycles, see {log}")
    received = [[] for chain in range(CHAINS)]
    for word in words:
        if not re.fullmatch(r"[0-9a-fA-F]{1,2}", word):
            fail(f"scan_out read as '{word}', see {response}")
        value = int(word, 16)
        for chain in range(CHAINS):
            received[chain].append((value >> chain) & 1)
    return received


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the netlist in shift mode.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", default=DEFAULT_ODB, help="database whose netlist is simulated")
    source.add_argument("--netlist", help="netlist with scan, in place of --odb")
    parser.add_argument("--chains", default=CHAIN_FILE, help="chain report of the stitching step")
    parser.add_argument("--out", default=OUT_DIR, help="work folder")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(ROOT, arguments.out))
    os.makedirs(folder, exist_ok=True)

    # Netlist and its chains
    if arguments.netlist:
        netlist_path = os.path.abspath(arguments.netlist)
    else:
        netlist_path = write_netlist(os.path.abspath(os.path.join(ROOT, arguments.odb)), folder)
    print(f"netlist: {relative(netlist_path)}")
    netlist = Netlist(netlist_path)
    reported = read_chain_report(os.path.join(ROOT, arguments.chains))

    traces = [trace_chain(netlist, index) for index in range(CHAINS)]
    chained = set()
    for flops, parity, fault in traces:
        chained |= set(flops)
    unchained = [name for name in netlist.scan_flops() if name not in chained]

    # Shift
    longest = max(len(flops) for flops, parity, fault in traces)
    longest = max(longest, max(count for count, first, last in reported.values()))
    cycles = longest + PATTERN_LENGTH
    patterns = [chain_pattern(index, cycles) for index in range(CHAINS)]
    models = generate_cell_models(folder)
    binary = build_simulation(folder, netlist_path, model_sources(netlist, models), arguments.threads)
    print(f"simulation: shifting {cycles} cycles at 40 ns, scan_en = 1, test_mode = 1")
    received = simulate(binary, folder, patterns)

    # Verdicts
    print()
    print(f"{'chain':<6} {'traced':>7} {'report':>7} {'shifted':>8}  verdict")
    failures = 0
    for index in range(CHAINS):
        flops, parity, fault = traces[index]
        problems = []
        if fault:
            problems.append(f"trace: {fault}")
        count, first, last = reported.get(index, (None, None, None))
        if count is None:
            problems.append("not in report")
        elif not fault:
            if count != len(flops):
                problems.append(f"report gives {count} flops")
            if flops and (flops[0] != first or flops[-1] != last):
                problems.append("report gives other end flops")
        shifted = measured_length(patterns[index], received[index], parity)
        if shifted is None:
            problems.append("pattern not seen at scan_out")
        elif fault or shifted != len(flops):
            problems.append(f"pattern after {shifted} cycles")
        verdict = "PASS" if not problems else "FAIL  " + "; ".join(problems)
        if parity and not fault:
            verdict += " (inverting)"
        failures += bool(problems)
        print(f"{index:<6} {'-' if fault else len(flops):>7} {count if count is not None else '-':>7} "
              f"{shifted if shifted is not None else '-':>8}  {verdict}")

    print()
    print(f"scan flops: {len(netlist.scan_flops())}, on a chain: {len(chained)}, on none: {len(unchained)}")
    if unchained:
        failures += 1
        print("FAIL  flops on no chain: " + " ".join(unchained[:5]))
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL  {error}")
        sys.exit(1)
