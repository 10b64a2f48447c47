#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_census.py  Register and clock-tree power census by workload
# ----------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import json
import os
import re
import sys

import power_ratio

ROOT = power_ratio.ROOT

# ================================================================
# Settings
# ================================================================

RUNS        = power_ratio.RUNS
RUN_LABELS  = {"idle": "idle", "partial": "partial", "sustained_workload": "sustained"}
FULL_LOAD   = power_ratio.FULL_LOAD
CLOCK_PORTS = ("core_clk", "apb_pclk")
TOLERANCE   = 0.01

# the registers that the specification keeps running at idle, with the
# upper bits that their own gates stop while they hold still
REQUIRED = [
    ("front end", "input register, bits 3:0"),
    ("front end", "input register, bits 11:4"),
    ("front end", "baseline, bits 11:0"),
    ("front end", "baseline, bits 19:12"),
]

# Registers whose clock runs while their value stands still. A group needs
# its clock in at most twice as many cycles as its busiest bit toggles,
# which bounds the saving of a clock gate that opens only then.
CANDIDATES = [
    ("pulse finder", "running sums"),
    ("delay line", "SRAM read data"),
    ("timestamp", "byte flags and fill"),
    ("classifier", "stage control"),
    ("classifier", "pipeline"),
    ("candidate queue", "read word order"),
    ("pairing engine", "limit registers"),
    ("pairing engine", "engine registers"),
    ("record output", "valid flags"),
    ("commit, core side", "handshake and enable"),
    ("snapshot, core side", "handshake"),
    ("APB side", "handshakes"),
    ("APB side", "read data and response"),
]
GATE_OVERHEAD = 20e-6

# The pairing engine's registers follow the timestamp while its clock runs,
# so its need is the share of cycles with work in flight instead.
WORK_FLAGS = {("pairing engine", "engine registers"):
              ["u_pairing_engine." + flag for flag in ("cur_valid", "pend_valid", "tag_valid[0]", "flag_valid", "result_valid")]}

# bits of the always-running registers that stand still at idle, each set
# behind one gate for all channels
STILL_BITS = [
    ("front end: baseline bits 11:8", r"u_channel\.baseline_lower\[(8|9|10|11)\]"),
]

# Register groups by RTL name. A rule matches the whole name without its
# last bit index and cell suffix, and every register must match exactly
# one rule, so a register that the RTL adds or renames stops the census.
CHANNEL    = r"u_sample_path\.u_front_end\.g_channel\[\d+\]\.u_channel\."
FRONT_END  = r"u_sample_path\.u_front_end\."
SUMMER     = r"u_sample_path\.u_region_summer\."
MARKS      = r"u_sample_path\.u_total_marks\."
DELAY      = r"u_sample_path\.u_delay_line\."
FINDER     = r"u_sample_path\.u_pulse_finder\."
TIMESTAMP  = r"u_sample_path\.u_timestamp\."
CLASSIFIER = r"u_sample_path\.u_classifier\."
QUEUE      = r"u_candidate_queue\."
MEMORY     = r"u_candidate_queue\.g_memory\[\d+\]\.u_queue\."
ENGINE     = r"u_pairing_engine\."
RECORD     = r"u_record_output\."
SYNC       = r"u_sync_\w+\.(q|sync_stage1|sync_stage2)"

GROUP_RULES = [
    (CHANNEL + r"x_lower",                                                    "front end", "input register, bits 3:0"),
    (CHANNEL + r"x_upper",                                                    "front end", "input register, bits 11:4"),
    (CHANNEL + r"baseline_lower",                                             "front end", "baseline, bits 11:0"),
    (CHANNEL + r"baseline_upper",                                             "front end", "baseline, bits 19:12"),
    (CHANNEL + r"out",                                                        "front end", "output stage"),
    (CHANNEL + r"(hold_count|run_count|releasing)",                           "front end", "hold and run counters"),
    (FRONT_END + r"(shift_select|hold|max_width)",                            "front end", "local configuration"),
    (SUMMER + r"g_pair\[\d+\]\.sum",                                          "region summer", "pair sums"),
    (SUMMER + r"g_region\[\d+\]\.sum",                                        "region summer", "region sums"),
    (SUMMER + r"g_array\[\d+\]\.(pair_flag|region_flag)",                     "region summer", "activity flags"),
    (MARKS + r"g_array\[\d+\]\.sum",                                          "total and marks", "array sums"),
    (MARKS + r"g_transport\[\d+\]\.(first|second)",                           "total and marks", "region transport"),
    (MARKS + r"g_transport\[\d+\]\.aligned",                                  "total and marks", "aligned regions (delay write data)"),
    (MARKS + r"total",                                                        "total and marks", "total sum"),
    (MARKS + r"aligned_total",                                                "total and marks", "aligned total"),
    (MARKS + r"(start_mark|end_mark|g_array_gate\[\d+\]\.(array|transport|aligned)_flag)",
                                                                              "total and marks", "marks and activity flags"),
    (DELAY + r"(write_lower|read_lower)",                                     "delay line", "SRAM pointers, bits 3:0"),
    (DELAY + r"(write_upper|read_upper)",                                     "delay line", "SRAM pointers, bits 7:4"),
    (DELAY + r"g_delay\[\d+\]\.u_delay\.read_data",                           "delay line", "SRAM read data"),
    (DELAY + r"(pretrigger|written|guard)",                                   "delay line", "guard"),
    (DELAY + r"quiet",                                                        "delay line", "quiet counts"),
    (FINDER + r"g_running\[\d+\]\.sum",                                       "pulse finder", "running sums"),
    (FINDER + r"(g_integral\[\d+\]\.(value|overflow)|prompt|width_count|pulse_start|overlap)",
                                                                              "pulse finder", "pulse context"),
    (FINDER + r"holding_(start|width|integral|prompt|flags)",                 "pulse finder", "holding register"),
    (FINDER + r"(pulse_open|waiting_low|previous_valid|since_end|holding_full)",
                                                                              "pulse finder", "pulse control"),
    (TIMESTAMP + r"time_lower",                                               "timestamp", "low byte"),
    (TIMESTAMP + r"time_upper",                                               "timestamp", "upper bytes"),
    (TIMESTAMP + r"(full_lower|full_upper|fill)",                             "timestamp", "byte flags and fill"),
    (CLASSIFIER + r"(spacing|summed_valid|scaled_valid|product_valid|result_valid)",
                                                                              "classifier", "stage control"),
    (CLASSIFIER + r"(candidate_start|width|prompt|overlap|long_pulse|region_saturated|top_sum|bottom_sum"
                  r"|winner_value|winner_index|total|difference|bright|saturated|ratio_low|ratio_high"
                  r"|asymmetry_low|asymmetry_high|s1|gas|top_record|bottom_record)",
                                                                              "classifier", "pipeline"),
    (MEMORY + r"memory_write_data",                                           "candidate queue", "SRAM write data"),
    (MEMORY + r"read_data",                                                   "candidate queue", "SRAM read data"),
    (MEMORY + r"(memory_address|memory_enable|write_enable|read_enable|read_returning)",
                                                                              "candidate queue", "SRAM address and enables"),
    (QUEUE + r"(head|tail|count)",                                            "candidate queue", "ring pointers and count"),
    (QUEUE + r"parity_(issued|accessed|read)",                                "candidate queue", "read word order"),
    (ENGINE + r"awake",                                                       "pairing engine", "wake flag"),
    (ENGINE + r"(retire_limit|limit_known|result_old|result_start)",          "pairing engine", "limit registers"),
    (ENGINE + r"(pend_valid|pend_key|pend_area|pend_s1_entry|fetch_issued|cur_valid|cur_entry|cur_key"
              r"|cur_payload|next_valid|next_entry|next_key|next_payload|cursor|walk_entry|low|high"
              r"|window_s1|last_s1|low_stop|high_stop|low_issued|high_issued|prefer_low|low_bound|high_bound"
              r"|credit|credit_s1|probe_entry|probe_issued|prefer_probe|hold_valid|hold_start|hold_s1"
              r"|result_valid|result_pair|classified_start|drift_min_used|drift_max_used|unscanned"
              r"|tag_valid|tag_kind|tag_entry|first_entry|flag_valid|flag_low|flag_entry|flag_below"
              r"|flag_above|flag_s1|linger)",                                 "pairing engine", "engine registers"),
    (RECORD + r"(rec_data|second_beat|buffer_data)",                          "record output", "record data"),
    (RECORD + r"(rec_valid|rec_last|buffer_valid)",                           "record output", "valid flags"),
    (r"u_status_counters\.(g_single\[\d+\]\.single_count|single_count|candidates|pairs|drop_busy"
     r"|drop_full|aborted|discarded)",                                        "status counters", "event counters"),
    (r"u_commit_core\.staging",                                               "commit, core side", "staging"),
    (r"u_commit_core\.shadow",                                                "commit, core side", "shadows"),
    (r"u_commit_core\.(acknowledge|applied|check_count|checking|enabled|" + SYNC + ")",
                                                                              "commit, core side", "handshake and enable"),
    (r"u_snapshot_core\.hold",                                                "snapshot, core side", "holding register"),
    (r"u_snapshot_core\.(acknowledge|" + SYNC + ")",                          "snapshot, core side", "handshake"),
    (r"u_apb_bank\.u_snapshot\.(snapshot|staging)",                           "APB side", "snapshot registers"),
    (r"u_apb_bank\.(u_commit\.(request|waiting_low|" + SYNC + r")"
     r"|u_snapshot\.(request|checking|check_count|waiting_low|valid|lost|" + SYNC + "))",
                                                                              "APB side", "handshakes"),
    (r"u_apb_bank\.(write_enable|commit_go_access|snapshot_go_access|pslverr)", "APB side", "access decode"),
    (r"u_apb_bank\.(prdata|pready)",                                          "APB side", "read data and response"),
    (r"u_apb_bank\.(control_enable|control_load_time|k|hold|channel_threshold|start_threshold|end_threshold"
     r"|lookback|prompt|ratio|asymmetry|drift_min|drift_max|max_width|time_load)",
                                                                              "APB side", "configuration registers"),
    (r"u_core_reset\.u_sync\.(q|sync_stage1|sync_stage2)",                    "resets", "core reset synchronizer"),
    (r"u_apb_reset\.u_sync\.(q|sync_stage1|sync_stage2)",                     "resets", "APB reset synchronizer"),
]

# Clock-tree cells by instance name and cell, from the tree stage (trunk,
# taps, twins, gate buffers, repeaters, balance chains, SRAM clocks), the
# tree builder (clkbuf, delaybuf) and the ECO stage. The gates and their
# clones are parts of their own.
BUFFER = r"sg13g2_(buf|inv)_\d+"
DELAY  = r"sg13g2_dlygate4sd\d_1"

TREE_PARTS = [
    (r"clock_trunk_(root|\d+)",        BUFFER, "trunk"),
    (r"clock_tap_\w+",                 BUFFER, "tile taps"),
    (r"clock_pad_\d+",                 DELAY,  "balance chains, delay cells"),
    (r"clock_pad_\d+",                 BUFFER, "balance chains, buffers"),
    (r"(clkbuf|delaybuf)_\S+",         BUFFER, "tree builder's buffers"),
    (r"clock_twin_buffer_\d+",         BUFFER, "twin buffers"),
    (r"clock_gate_buffer_\d+",         BUFFER, "gate buffers"),
    (r"clock_repeater_\d+",            BUFFER, "repeaters"),
    (r"sram_clock_buffer_\d+",         BUFFER, "SRAM clock buffers"),
    (r"eco_\S+",                       BUFFER, "ECO buffers"),
]
GATE_PARTS = ("clock gates", "clock gate clones")

# rows of the power report's unit table by the units of the register groups
TREE_UNIT  = "Clock tree and gates"
OTHER_UNIT = "Everything else"
UNIT_TABLE = [
    ("Front ends",      ("front end",)),
    (TREE_UNIT,         ()),
    ("Pulse finder",    ("pulse finder",)),
    ("Pairing engine",  ("pairing engine",)),
    ("Total and marks", ("total and marks",)),
    ("Region summer",   ("region summer",)),
    ("Classifier",      ("classifier",)),
    ("Delay line",      ("delay line",)),
    ("Candidate queue", ("candidate queue",)),
    ("Record output",   ("record output",)),
    (OTHER_UNIT,        ()),
]

# gates above gates of several units
UPPER_GATES = "upper gates"

# the census against the power-ratio script's total of the same activity,
# which comes from the same netlist, parasitics and span
RATIO_TOLERANCE = 0.001

MACRO_INPUTS = "SRAM inputs"
GATE_ENABLES = "clock gate enables"
PORTS        = "output ports"
UNREACHED    = "unattributed"


def fail(message):
    raise power_ratio.StepError(message)


def register_name(name):
    return re.fullmatch(r"(.*?)(\[\d+\])?(\$\w+)?", name).group(1)


def group_of(name):
    register = register_name(name)
    found = [(unit, group) for pattern, unit, group in GROUP_RULES if re.fullmatch(pattern, register)]
    if not found:
        fail(f"register {name} matches no group")
    if len(found) > 1:
        fail(f"register {name} matches groups " + " and ".join(f"{unit}: {group}" for unit, group in found))
    return found[0]


def part_of(name, cell):
    if "gcp" in cell:
        return GATE_PARTS[1] if re.search(r"_clone_\d+$", name) else GATE_PARTS[0]
    found = [part for pattern, cells, part in TREE_PARTS if re.fullmatch(pattern, name) and re.fullmatch(cells, cell)]
    if len(found) != 1:
        fail(f"clock-tree cell {name} ({cell}) matches {len(found)} parts of the tree")
    return found[0]


def unit_of_macro(name):
    if ".u_delay_line." in name:
        return "delay line"
    if name.startswith("u_candidate_queue."):
        return "candidate queue"
    fail(f"macro {name} is in neither the delay line nor the candidate queue")


def gate_kind(name):
    # gates that repeat per channel or per index share one row, and so do a
    # gate's clones of the clock-tree stage
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_clone_\d+$", "", name)).replace(".u_cell", "")


# ================================================================
# Netlist structure
# ================================================================

class Structure:
    def __init__(self, netlist, liberty, macros):
        self.netlist = netlist
        self.liberty = liberty
        self.macros = macros
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for index, (name, cell, pins) in enumerate(netlist.instances):
            directions = liberty[cell]["pins"]
            for pin, nets in pins.items():
                for net in nets:
                    net = netlist.resolve(net)
                    if directions.get(pin) == "output":
                        self.drivers[net] = (index, pin)
                    elif directions.get(pin) == "input":
                        self.sinks[net].append((index, pin))

    def name(self, index):
        return self.netlist.instances[index][0]

    def cell(self, index):
        return self.netlist.instances[index][1]

    def is_register(self, index):
        cell = self.cell(index)
        return self.liberty[cell]["state"] and cell not in self.macros and "gcp" not in cell

    def clock_network(self):
        # Walk each clock port through buffers. A buffer belongs to the
        # segment of the nearest gate above it, or to the part above the
        # gates; every register and macro clock pin is a sink of one segment.
        segment_of = {}
        sink_segment = {}
        parent = {}
        self.port_of = {}
        self.parent_of = {}
        for port in CLOCK_PORTS:
            top = f"{port}, above the gates"
            stack = [(port, top, None)]
            seen = set()
            while stack:
                net, segment, driver = stack.pop()
                if net in seen:
                    fail(f"clock net {net} reached twice")
                seen.add(net)
                for index, pin in self.sinks.get(net, []):
                    cell = self.cell(index)
                    info = self.liberty[cell]
                    parent[index] = driver
                    self.parent_of[index] = driver
                    self.port_of[index] = port
                    if "gcp" in cell:
                        if pin != "CLK":
                            fail(f"clock net {net} reaches {self.name(index)}/{pin}")
                        segment_of[index] = gate_kind(self.name(index))
                        stack.append((self.netlist.resolve(self.netlist.instances[index][2]["GCLK"][0]),
                                      segment_of[index], index))
                    elif info["state"] or cell in self.macros:
                        if pin not in info["clocks"]:
                            fail(f"clock net {net} reaches data pin {self.name(index)}/{pin}")
                        sink_segment[index, pin] = (segment, driver)
                    elif re.match(r"sg13g2_((buf|inv)_\d+|dlygate4sd\d_1)$", cell):
                        segment_of[index] = segment
                        for output in (p for p, d in info["pins"].items() if d == "output"):
                            for output_net in self.netlist.instances[index][2].get(output, []):
                                stack.append((self.netlist.resolve(output_net), segment, index))
                    else:
                        fail(f"clock net {net} reaches {cell} {self.name(index)}/{pin}")
        return segment_of, sink_segment, parent


def attribute_logic(structure, labels):
    # Every cell outside the clock network goes to the nearest register,
    # macro, gate enable or output port that it feeds (breadth first).
    netlist = structure.netlist
    seeds = collections.deque()
    for index, (name, cell, pins) in enumerate(netlist.instances):
        info = structure.liberty[cell]
        if index not in labels:
            continue
        label = labels[index]
        for pin, nets in pins.items():
            if info["pins"].get(pin) != "input" or pin in info["clocks"]:
                continue
            if "gcp" in cell:
                if pin == "CLK":
                    continue
                seed_label = (label[0], GATE_ENABLES)
            elif cell in structure.macros:
                seed_label = (label[0], MACRO_INPUTS)
            else:
                seed_label = label
            for net in nets:
                seeds.append((netlist.resolve(net), seed_label))
    for net in netlist.outputs:
        seeds.append((netlist.resolve(net), ("ports", PORTS)))

    logic = {}
    while seeds:
        net, label = seeds.popleft()
        driver = structure.drivers.get(net)
        if driver is None:
            continue
        index = driver[0]
        if index in labels or index in logic:
            continue
        logic[index] = label
        name, cell, pins = netlist.instances[index]
        for pin, nets in pins.items():
            if structure.liberty[cell]["pins"].get(pin) == "input":
                for input_net in nets:
                    seeds.append((netlist.resolve(input_net), label))
    return logic


# ================================================================
# Power of one workload
# ================================================================

TRACE_INSTANCE = re.compile(r"^power: find power (.*)$")
TRACE_PIN      = re.compile(r"^power: internal (input|output) (.*)/(\w+) cap ")
TRACE_ROW      = re.compile(r"^power: .* ([-+0-9.eE]+) no pg_pin$")


def read_trace(path):
    # clock-pin internal power of every instance, from the power debug trace
    clock_pin = collections.Counter()
    internal = collections.Counter()
    instance = pin = None
    with open(path) as file:
        for line in file:
            if not line.startswith("power: "):
                continue
            match = TRACE_INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
                pin = None
                continue
            match = TRACE_PIN.match(line)
            if match:
                if match.group(2).replace("\\", "") != instance:
                    fail(f"trace pin {match.group(2)} outside instance {instance} in {path}")
                pin = match.group(3)
                continue
            match = TRACE_ROW.match(line.rstrip("\n"))
            if match and pin is not None:
                value = float(match.group(1))
                internal[instance] += value
                if pin == "CLK":
                    clock_pin[instance] += value
            elif line.startswith(("power: switching", "power: leakage", "power: find")):
                pin = None
    return clock_pin, internal


def read_instances(path):
    instances = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instance power line not understood in {path}: {line.strip()}")
            instances[fields[0].replace("\\", "")] = tuple(float(value) for value in fields[2:])
    return instances


def read_pins(path):
    pins = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"pin activity line not understood in {path}: {line.strip()}")
            pins[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    return pins


def run_sta(folder, netlist_path, spef, liberty, saif):
    done = os.path.join(folder, "trace.log")
    outputs = [os.path.join(folder, name) for name in ("instances.tsv", "pins.tsv", "groups.txt")]
    sources = [netlist_path, spef, saif, os.path.join(ROOT, "scripts", "power_census.tcl")]
    if all(os.path.isfile(path) for path in outputs + [done]) \
            and min(os.path.getmtime(path) for path in outputs) > power_ratio.newest_mtime(sources):
        with open(done) as file:
            if "POWER CENSUS DONE" in file.read():
                return
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(liberty),
                       POWER_NETLIST=netlist_path,
                       POWER_SPEF=spef,
                       POWER_SDC=os.path.join(ROOT, power_ratio.SDC),
                       POWER_SCOPE=power_ratio.SCOPE,
                       POWER_SAIF=saif,
                       POWER_OUT=folder)
    code = power_ratio.run_logged(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "power_census.tcl")],
                                  done, environment)
    with open(done) as file:
        text = file.read()
    if code != 0 or "POWER CENSUS DONE" not in text:
        fail(f"census power run failed, see {done}")
    if not re.search(r"^unannotated\s+0$", text, flags=re.M):
        fail(f"pins without simulated activity, see {done}")


# ================================================================
# Clock-tree shares
# ================================================================

def tree_shares(structure, segment_of, sink_segment, parent, power):
    # Each tree cell's power is shared equally by the sinks below it. Above
    # the gates a sink is a gate or an ungated clock pin; below a gate it is
    # a register clock pin, and the gate's share from above is passed on to
    # its registers.
    children = collections.defaultdict(list)
    for node, driver in parent.items():
        if node in segment_of:
            children[driver].append(node)
    leaves = collections.defaultdict(list)
    for key, (segment, driver) in sink_segment.items():
        leaves[driver].append(key)

    gates = {node for node in segment_of if "gcp" in structure.cell(node)}
    units = {}

    def count(node):
        # sinks of node: gates count once above them
        total = len(leaves[node])
        for child in children[node]:
            total += 1 if child in gates and node not in gates and not below_gate(node) else count(child)
        units[node] = total
        return total

    def below_gate(node):
        return node is not None and not segment_of[node].endswith("above the gates")

    for root in children[None]:
        count(root)

    registers_below = {}

    def registers(node):
        total = len(leaves[node]) + sum(registers(child) for child in children[node])
        registers_below[node] = total
        return total

    for gate in gates:
        registers(gate)

    # A gate below another gate receives a share per register already, so
    # only its own power is divided among its registers.
    share = {}
    lost = 0.0
    stack = [(root, 0.0, False) for root in children[None]]
    while stack:
        node, incoming, per_register = stack.pop()
        own = power.get(structure.name(node), 0.0)
        if node in gates:
            sinks = registers_below[node]
            if sinks == 0:
                lost += own if per_register else incoming + own
                continue
            carry = incoming + own / sinks if per_register else (incoming + own) / sinks
        elif below_gate(node):
            sinks = registers_below.get(node) or registers(node)
            if sinks == 0:
                lost += own
                continue
            carry = incoming + own / sinks
        else:
            if units[node] == 0:
                lost += own
                continue
            carry = incoming + own / units[node]
        for key in leaves[node]:
            share[key] = carry
        for child in children[node]:
            stack.append((child, carry, node in gates or below_gate(node)))
    return share, lost


# ================================================================
# Census
# ================================================================

def census(arguments):
    netlist_path = os.path.abspath(os.path.join(ROOT, arguments.netlist))
    spef = os.path.abspath(os.path.join(ROOT, arguments.spef))
    activity = os.path.join(ROOT, arguments.activity)
    folder = os.path.join(ROOT, arguments.out)
    os.makedirs(folder, exist_ok=True)
    for path, what in ((netlist_path, "netlist"), (spef, "SPEF")):
        power_ratio.need_file(path, what)
    saifs = {run: os.path.join(activity, run, "span.saif") for run in RUNS}
    for run, path in saifs.items():
        power_ratio.need_file(path, f"span activity of {run} (run the power-ratio script first)")
    spans = {}
    ratio_totals = None
    power_ratio.need_file(os.path.join(activity, "power_ratio.txt"), "power-ratio report")
    with open(os.path.join(activity, "power_ratio.txt")) as file:
        for line in file:
            match = re.match(r"^\s+(\w+)\s+cycles\s+(\d+) to\s+(\d+)", line)
            if match:
                spans[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"^\s+standard cells\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s*$", line)
            if match:
                ratio_totals = {run: float(value) / 1e3 for run, value in zip(RUNS, match.groups())}
    if set(spans) != set(RUNS):
        fail(f"spans of {sorted(set(RUNS) - set(spans))} not found in {activity}/power_ratio.txt")
    if ratio_totals is None:
        fail(f"standard-cell totals not found in {activity}/power_ratio.txt")

    period_ns, _, macros = power_ratio.read_design()
    macros = set(macros)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    frequency = {clock["port"]: 1e9 / float(clock["period_ns"]) for clock in design["clocks"]}
    if set(frequency) != set(CLOCK_PORTS):
        fail(f"design.json clocks {sorted(frequency)} are not {list(CLOCK_PORTS)}")
    liberty_files = [power_ratio.STDCELL_LIBERTY] + [power_ratio.SRAM_LIBERTY.format(macro) for macro in macros]
    liberty = power_ratio.read_liberty_pins(liberty_files)

    # Names are checked before the power runs, so that a register or tree
    # cell that no rule knows stops the census at once.
    netlist = power_ratio.Netlist(netlist_path)
    structure = Structure(netlist, liberty, macros)
    segment_of, sink_segment, parent = structure.clock_network()
    part = {node: part_of(structure.name(node), structure.cell(node)) for node in segment_of}

    # labels of registers, macros and gates
    labels = {}
    gate_of = {}
    for (index, pin), (segment, driver) in sink_segment.items():
        node = driver
        while node is not None and "gcp" not in structure.cell(node):
            node = parent[node]
        gate_of[index] = node
    for index, (name, cell, pins) in enumerate(netlist.instances):
        if structure.is_register(index):
            if index not in gate_of:
                fail(f"register {name} has no clock from a clock port")
            labels[index] = group_of(name)
        elif cell in macros:
            labels[index] = (unit_of_macro(name), "SRAM macros")

    # A gate that clocks registers goes to their most common unit. A gate
    # above other gates goes to the unit of every register below it, or to
    # the upper gates when they are of several units.
    gate_registers = collections.defaultdict(list)
    gate_reach = collections.defaultdict(set)
    for index, gate in gate_of.items():
        if gate is None or index not in labels:
            continue
        gate_registers[gate].append(index)
        node = gate
        while node is not None:
            if "gcp" in structure.cell(node):
                gate_reach[node].add(labels[index][0])
            node = parent[node]
    for gate in (node for node in segment_of if "gcp" in structure.cell(node)):
        behind = gate_registers.get(gate)
        if behind:
            unit = collections.Counter(labels[index][0] for index in behind).most_common(1)[0][0]
        elif len(gate_reach[gate]) == 1:
            unit = next(iter(gate_reach[gate]))
        elif gate_reach[gate]:
            unit = UPPER_GATES
        else:
            fail(f"clock gate {structure.name(gate)} clocks no register")
        labels[gate] = unit, "clock gate"
    logic = attribute_logic(structure, labels)

    # per workload
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = []
        for run in RUNS:
            os.makedirs(os.path.join(folder, run), exist_ok=True)
            jobs.append(pool.submit(run_sta, os.path.join(folder, run), netlist_path, spef, liberty_files, saifs[run]))
        for job in jobs:
            job.result()

    results = {}
    for run in RUNS:
        run_folder = os.path.join(folder, run)
        instances = read_instances(os.path.join(run_folder, "instances.tsv"))
        clock_pin, traced = read_trace(os.path.join(run_folder, "trace.log"))
        pins = read_pins(os.path.join(run_folder, "pins.tsv"))
        with open(os.path.join(run_folder, "groups.txt")) as file:
            values = [float(word) for word in file.read().split()]
        if len(values) != 24:
            fail(f"power groups not understood in {run_folder}/groups.txt")
        groups = dict(zip(("total", "sequential", "combinational", "clock", "macro", "pad"),
                          (values[i * 4 + 3] for i in range(6))))
        if set(instances) != {name for name, _, _ in netlist.instances}:
            fail(f"{run}: netlist and power report disagree on the instances")
        for index in labels:
            name = structure.name(index)
            if structure.is_register(index):
                internal = instances[name][0]
                # the trace prints three significant digits
                if abs(traced[name] - internal) > TOLERANCE * internal + 1e-12:
                    fail(f"{run}: traced internal power of {name} is {traced[name]:.4e}, report {internal:.4e}")
                if clock_pin[name] <= 0 and pins[f"{name}/CLK"][0] > 0:
                    fail(f"{run}: no clock-pin power traced for {name}")
        totals = {name: values[3] for name, values in instances.items()}
        share, lost = tree_shares(structure, segment_of, sink_segment, parent, totals)
        results[run] = {"instances": instances, "clock_pin": clock_pin, "pins": pins, "groups": groups,
                        "share": share, "lost": lost}

    return write_report(arguments, folder, structure, labels, logic, gate_of, segment_of, part, sink_segment,
                        results, frequency, spans, ratio_totals, netlist_path, spef)


# ================================================================
# Report
# ================================================================

def table(header, rows, widths, left=1):
    # reStructuredText simple table, text columns left, figures right
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join((f"{cell:<{width}}" if column < left else f"{cell:>{width}}")
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_report(arguments, folder, structure, labels, logic, gate_of, segment_of, part, sink_segment,
                 results, frequency, spans, ratio_totals, netlist_path, spef):
    mw = 1e3
    groups = collections.OrderedDict()
    for pattern, unit, group in GROUP_RULES:
        groups.setdefault((unit, group), None)
    members = collections.defaultdict(list)
    for index, label in labels.items():
        if structure.is_register(index):
            members[label].append(index)
    macro_pins = collections.defaultdict(list)
    for key, (segment, driver) in sink_segment.items():
        if structure.cell(key[0]) in structure.macros:
            macro_pins[labels[key[0]]].append(key)

    def gate_text(indices):
        kinds = collections.Counter(gate_kind(structure.name(gate_of[index])).split(".")[-1].replace("u_gate", "register_gate")
                                    if gate_of[index] is not None else "none" for index in indices)
        gates = {gate_of[index] for index in indices if gate_of[index] is not None}
        names = sorted(kinds)
        if names == ["none"]:
            return "none"
        text = " ".join(name.replace("u_", "") for name in names if name != "none")
        if "none" in names:
            text += " and none"
        return f"{text} x{len(gates)}" if len(gates) > 1 else text

    # group figures, in the order of the rules
    figures = collections.OrderedDict()
    for key in [key for key in groups if key in members]:
        indices = members[key]
        row = {}
        for run in RUNS:
            result = results[run]
            names = [structure.name(index) for index in indices]
            clock = sum(result["clock_pin"][name] for name in names)
            register = sum(result["instances"][name][3] for name in names) - clock
            rates = [frequency[structure.port_of[index]] for index in indices]
            toggles = [result["pins"][f"{name}/CLK"][0] / (2 * rate) for name, rate in zip(names, rates)]
            data = [result["pins"].get(f"{name}/Q", (0.0, 0.0))[0] / rate for name, rate in zip(names, rates)]
            share = sum(result["share"].get((index, "CLK"), 0.0) for index in indices)
            row[run] = {"clock": clock, "register": register, "clocked": sum(toggles) / len(toggles),
                        "data": sum(data) / len(data), "busiest": max(data), "tree": share, "logic": 0.0}
        figures[key] = row
    macro_tree = {key: {run: sum(results[run]["share"].get(pin, 0.0) for pin in pins) for run in RUNS}
                  for key, pins in macro_pins.items()}
    logic_only = collections.defaultdict(lambda: {run: 0.0 for run in RUNS})
    for run in RUNS:
        instances = results[run]["instances"]
        for index, label in logic.items():
            watts = instances[structure.name(index)][3]
            if label in figures:
                figures[label][run]["logic"] += watts
            else:
                logic_only[label][run] += watts
        for index, label in labels.items():
            if not structure.is_register(index) and "gcp" not in structure.cell(index) \
                    and structure.cell(index) not in structure.macros:
                fail(f"unexpected label on {structure.name(index)}")
    tree_cells = set(segment_of)
    unreached = [index for index in range(len(structure.netlist.instances))
                 if index not in labels and index not in logic and index not in tree_cells]

    # clock-tree segments, one row for each part of the tree above the gates
    # and one for each kind of gate with its clones and tree below them
    order = [name for _, _, name in TREE_PARTS] + list(GATE_PARTS)

    def row_of(node, segment):
        if not segment.endswith("above the gates"):
            return segment
        return f"{segment}: {part[node] if node is not None else 'port'}"

    members_of = collections.defaultdict(list)
    for node, segment in segment_of.items():
        members_of[row_of(node, segment)].append(node)
    pins_of = collections.Counter(row_of(driver, segment) for key, (segment, driver) in sink_segment.items())
    above = sorted((name for name in set(members_of) | set(pins_of) if "above the gates" in name),
                   key=lambda name: (CLOCK_PORTS.index(name.split(",")[0]),
                                     order.index(name.split(": ")[1]) if name.split(": ")[1] in order else -1))
    below = sorted(name for name in set(members_of) | set(pins_of) if "above the gates" not in name)
    segment_rows = collections.OrderedDict()
    for segment in above + below:
        nodes = members_of.get(segment, [])
        gates = [node for node in nodes if "gcp" in structure.cell(node)]
        clones = [node for node in gates if part[node] == GATE_PARTS[1]]
        row = {"gates": len(gates) - len(clones), "clones": len(clones), "buffers": len(nodes) - len(gates),
               "pins": pins_of.get(segment, 0)}
        for run in RUNS:
            result = results[run]
            row[run] = sum(result["instances"][structure.name(node)][3] for node in nodes)
            if gates:
                enables = [result["pins"][f"{structure.name(gate)}/GCLK"][0] / (2 * frequency[structure.port_of[gate]])
                           for gate in gates]
                row[run, "enable"] = sum(enables) / len(enables)
            switching = [node for node in nodes if node not in gates
                         and max(result["pins"].get(f"{structure.name(node)}/{pin}", (0.0, 0.0))[0]
                                 for pin in ("X", "Y")) > 0]
            row[run, "switching"] = len(switching)
        segment_rows[segment] = row

    # the whole tree by part, above and below the gates
    part_rows = collections.OrderedDict()
    for port in CLOCK_PORTS:
        for name in order:
            nodes = [node for node in segment_of if part[node] == name and structure.port_of[node] == port]
            if not nodes:
                continue
            row = {"above": sum(1 for node in nodes if segment_of[node].endswith("above the gates"))}
            row["below"] = len(nodes) - row["above"]
            for run in RUNS:
                row[run] = sum(results[run]["instances"][structure.name(node)][3] for node in nodes)
            part_rows[port, name] = row

    # totals and sum check
    lines = []
    lines.append(f"netlist    {netlist_path}")
    lines.append(f"parasitics {spef}")
    lines.append(f"activity   {os.path.join(ROOT, arguments.activity)} (span.saif of each run)")
    lines.append("spans      " + ", ".join(f"{RUN_LABELS[run]} cycles {spans[run][0]} to {spans[run][1]}" for run in RUNS))
    lines.append("")
    check = {}
    for run in RUNS:
        result = results[run]
        standard = result["groups"]["total"] - result["groups"]["macro"]
        registers = sum(row[run]["clock"] + row[run]["register"] for row in figures.values())
        logic_total = sum(row[run]["logic"] for row in figures.values()) + sum(row[run] for row in logic_only.values())
        tree = sum(row[run] for row in segment_rows.values())
        shares = sum(row[run]["tree"] for row in figures.values()) + sum(row[run] for row in macro_tree.values())
        if abs(shares + result["lost"] - tree) > TOLERANCE * tree:
            fail(f"{run}: tree shares add up to {shares * mw:.3f} mW, the tree is {tree * mw:.3f} mW")
        other = sum(result["instances"][structure.name(index)][3] for index in unreached)
        summed = registers + logic_total + tree + other
        residual = (summed - standard) / standard
        check[run] = (standard, registers, logic_total, tree, other, summed, residual)
        if abs(residual) > TOLERANCE:
            fail(f"{run}: census sums to {summed * mw:.3f} mW against report_power's {standard * mw:.3f} mW")
        if abs(summed - ratio_totals[run]) > RATIO_TOLERANCE * ratio_totals[run]:
            fail(f"{run}: census sums to {summed * mw:.4f} mW against the power-ratio total of "
                 f"{ratio_totals[run] * mw:.4f} mW")
        lines.append(f"sum check {RUN_LABELS[run]:<10} registers {registers * mw:8.3f}  logic {logic_total * mw:8.3f}"
                     f"  tree and gates {tree * mw:8.3f}  other {other * mw:6.3f}  sum {summed * mw:8.3f}"
                     f"  report_power {standard * mw:8.3f} mW  residual {residual:+.4%}"
                     f"  tree share lost {result['lost'] * mw:.4f} mW")
    lines.append(f"unattributed cells: {len(unreached)} ({', '.join(sorted(collections.Counter(structure.cell(i) for i in unreached)))})")
    lines.append("")

    # unit table, with the tree apart
    unit_of_group = {unit: name for name, units in UNIT_TABLE for unit in units}
    unit_power = collections.OrderedDict((name, collections.Counter()) for name, _ in UNIT_TABLE)
    for run in RUNS:
        for key, row in figures.items():
            values = row[run]
            unit_power[unit_of_group.get(key[0], OTHER_UNIT)][run] += values["clock"] + values["register"] + values["logic"]
        for key, values in logic_only.items():
            unit_power[unit_of_group.get(key[0], OTHER_UNIT)][run] += values[run]
        unit_power[TREE_UNIT][run] += check[run][3]
        unit_power[OTHER_UNIT][run] += check[run][4]
    rows = [[name] + [f"{values[run] * mw:.3f}" for run in RUNS] for name, values in unit_power.items()]
    rows.append(["Standard cells"] + [f"{sum(values[run] for values in unit_power.values()) * mw:.3f}" for run in RUNS])
    rows.append(["Power-ratio total"] + [f"{ratio_totals[run] * mw:.3f}" for run in RUNS])
    lines.append("Standard-cell power by unit, mW (fan-in logic with its registers, the tree and gates apart):")
    lines += table(["Unit", "Idle", "Partial", "Sustained"], rows, [24, 8, 8, 9])
    others = sorted(({key[0] for key in figures} | {key[0] for key in logic_only}) - set(unit_of_group))
    lines.append(f"{OTHER_UNIT.lower()}: " + "; ".join(others + ["tie cells"]))
    lines.append("")

    # structure table
    rows = []
    for key, row in figures.items():
        indices = members[key]
        rows.append([f"{key[0]}: {key[1]}", f"{len(indices):>5}", gate_text(indices)]
                    + [f"{row[run]['clocked']:.0%}" for run in RUNS] + [f"{row['idle']['data']:.3f}"])
    lines.append("Register groups, clocking and idle data activity (toggles per register per cycle):")
    lines += table(["Group", "Count", "Clock gate", "Idle", "Partial", "Sustained", "Idle Q"],
                   rows, [54, 5, max(len(row[2]) for row in rows), 4, 7, 9, 6], left=3)
    lines.append("")

    # power table
    for run in RUNS:
        rows = []
        sums = collections.Counter()
        for key, row in figures.items():
            values = row[run]
            total = values["clock"] + values["register"] + values["logic"] + values["tree"]
            rows.append([f"{key[0]}: {key[1]}"] + [f"{values[name] * mw:.3f}" for name in ("clock", "register", "logic", "tree")]
                        + [f"{total * mw:.3f}"])
            for name in ("clock", "register", "logic", "tree"):
                sums[name] += values[name]
        for key, values in sorted(macro_tree.items()):
            rows.append([f"{key[0]}: SRAM clock pins", "", "", "", f"{values[run] * mw:.3f}", f"{values[run] * mw:.3f}"])
            sums["tree"] += values[run]
        merged = collections.Counter()
        for key, values in logic_only.items():
            merged[key[1]] += values[run]
        for name, watts in sorted(merged.items()):
            rows.append([f"{name} (logic only)", "", "", f"{watts * mw:.3f}", "", f"{watts * mw:.3f}"])
            sums["logic"] += watts
        rows.append(["sum", f"{sums['clock'] * mw:.3f}", f"{sums['register'] * mw:.3f}", f"{sums['logic'] * mw:.3f}",
                     f"{sums['tree'] * mw:.3f}", f"{sum(sums.values()) * mw:.3f}"])
        lines.append(f"Power by register group, {RUN_LABELS[run]}, mW (clock pin, rest of register, fan-in logic, tree share):")
        lines += table(["Group", "Clock pin", "Register", "Logic", "Tree", "Total"], rows, [54, 9, 8, 7, 7, 7])
        lines.append("")

    # tree table
    rows = []
    for segment, row in segment_rows.items():
        name = segment.replace("u_sample_path.", "").replace("u_cell", "")
        rows.append([name, f"{row['gates']}", f"{row['clones']}", f"{row['buffers']}", f"{row['pins']}"]
                    + [f"{row[run, 'enable']:.0%}" if (run, "enable") in row else "100%" for run in RUNS]
                    + [f"{row[run] * mw:.3f}" for run in RUNS])
    totals = ["sum"] + [f"{sum(r[name] for r in segment_rows.values())}" for name in ("gates", "clones", "buffers", "pins")] \
             + ["", "", ""] + [f"{sum(r[run] for r in segment_rows.values()) * mw:.3f}" for run in RUNS]
    rows.append(totals)
    lines.append("Clock tree by segment (gates, clones, buffers, clock pins of registers and macros, enabled cycles,")
    lines.append("power mW); above the gates by part of the tree, below them by kind of gate with its clones and tree:")
    lines += table(["Segment", "Gates", "Clones", "Buffers", "Pins", "Idle", "Partial", "Sustained", "Idle", "Partial",
                    "Sustained"], rows, [70, 5, 6, 7, 5, 4, 7, 9, 6, 7, 9])
    lines.append("")

    rows = []
    for (port, name), row in part_rows.items():
        rows.append([f"{port}: {name}", f"{row['above']}", f"{row['below']}"] + [f"{row[run] * mw:.3f}" for run in RUNS])
    rows.append(["sum", f"{sum(r['above'] for r in part_rows.values())}", f"{sum(r['below'] for r in part_rows.values())}"]
                + [f"{sum(r[run] for r in part_rows.values()) * mw:.3f}" for run in RUNS])
    lines.append("Clock tree by part (cells above and below the gates, power mW):")
    lines += table(["Part", "Above", "Below", "Idle", "Partial", "Sustained"], rows, [40, 5, 5, 7, 7, 9])
    lines.append("")
    for run in RUNS:
        switching = sum(row[run, "switching"] for row in segment_rows.values())
        buffers = sum(row["buffers"] for row in segment_rows.values())
        lines.append(f"tree buffers switching in {RUN_LABELS[run]}: {switching} of {buffers}")

    lines.append("")

    # what runs at idle
    lines.append("Idle power by cause, mW, and as a share of full load:")
    full = check[FULL_LOAD][0]
    causes = collections.OrderedDict()
    def total_of(values):
        return values["clock"] + values["register"] + values["logic"] + values["tree"]
    causes["required set (input registers and baselines)"] = sum(total_of(figures[key]["idle"]) for key in REQUIRED)
    causes["other registers clocked at idle"] = sum(total_of(row["idle"]) for key, row in figures.items()
                                                    if key not in REQUIRED and row["idle"]["clocked"] > 0.5)
    causes["registers gated at idle (fan-in logic, tree share)"] = sum(total_of(row["idle"]) for key, row in figures.items()
                                                                       if key not in REQUIRED and row["idle"]["clocked"] <= 0.5)
    causes["SRAM clock pins (tree share)"] = sum(row["idle"] for row in macro_tree.values())
    causes["SRAM inputs, gate enables, ports, tie cells"] = sum(row["idle"] for row in logic_only.values()) + check["idle"][4]
    for cause, watts in causes.items():
        lines.append(f"  {cause:<56} {watts * mw:8.3f}   {watts / full:.3f}")
    lines.append(f"  {'sum':<56} {sum(causes.values()) * mw:8.3f}   {sum(causes.values()) / full:.3f}")
    lines.append("")

    # upper tree by what its branches serve
    kinds_below = {}
    def kinds(node):
        found = set()
        for key in [key for key, (segment, driver) in sink_segment.items() if driver == node]:
            index = key[0]
            if structure.cell(index) in structure.macros:
                found.add("macro")
            elif labels[index] in REQUIRED:
                found.add("required")
            else:
                found.add("other")
        for child in children_of.get(node, []):
            found |= {"gate"} if "gcp" in structure.cell(child) else kinds(child)
        kinds_below[node] = found
        return found
    children_of = collections.defaultdict(list)
    for node in segment_of:
        above = structure.parent_of[node]
        if above is None or segment_of[above].endswith("above the gates"):
            children_of[above].append(node)
    for node in children_of[None]:
        kinds(node)
    kinds_below = {node: found for node, found in kinds_below.items() if "gcp" not in structure.cell(node)}
    lines.append("Tree above the gates by the sinks below each buffer, mW:")
    classes = collections.OrderedDict()
    for node, found in kinds_below.items():
        name = "only " + " and ".join(sorted(found)) if len(found) <= 2 else "mixed"
        classes.setdefault(name, []).append(node)
    for name, nodes in sorted(classes.items(), key=lambda item: -len(item[1])):
        lines.append(f"  {name:<30} buffers {len(nodes):5d}  " + "  ".join(
            f"{RUN_LABELS[run]} {sum(results[run]['instances'][structure.name(node)][3] for node in nodes) * mw:7.3f}"
            for run in RUNS))

    lines.append("")

    # savings of gates that open only when a group's value can change
    lines.append("Clock gating estimates, saving in mW at idle, partial and sustained (clock pin and tree share of the")
    lines.append("cycles the clock runs beyond twice the busiest bit's toggle rate, less one gate's clock and branch):")
    standard = {run: check[run][0] for run in RUNS}
    savings = collections.OrderedDict()
    for key in CANDIDATES:
        if key not in figures:
            fail(f"candidate group {key} not in the census")
        saving = {}
        for run in RUNS:
            values = figures[key][run]
            needed = min(1.0, 2 * values["busiest"])
            if key in WORK_FLAGS:
                duties = {}
                for index in members[key]:
                    flag = re.sub(r"\$\w+$", "", structure.name(index))
                    if flag in WORK_FLAGS[key]:
                        duties[flag] = results[run]["pins"][f"{structure.name(index)}/Q"][1]
                missing = sorted(set(WORK_FLAGS[key]) - set(duties))
                if missing:
                    fail(f"work flags {', '.join(missing)} not among the registers of {key[0]}: {key[1]}")
                needed = min(1.0, sum(duties.values()))
            clocked = values["clocked"]
            fraction = (clocked - needed) / clocked if clocked > needed else 0.0
            saving[run] = (values["clock"] + values["tree"]) * fraction - GATE_OVERHEAD
        savings[f"{key[0]}: {key[1]}"] = saving
    root_saving = {run: 0.0 for run in RUNS}
    for node, found in kinds_below.items():
        if found != {"gate"}:
            continue
        gates_below = []
        stack = list(children_of.get(node, []))
        while stack:
            child = stack.pop()
            if "gcp" in structure.cell(child):
                gates_below.append(child)
            else:
                stack.extend(children_of.get(child, []))
        for run in RUNS:
            busiest = max(segment_rows[segment_of[gate]][run, "enable"] for gate in gates_below)
            root_saving[run] += results[run]["instances"][structure.name(node)][3] * (1 - busiest)
    savings["tree: branches that lead only to gates"] = root_saving
    for name, pattern in STILL_BITS:
        indices = [index for key in REQUIRED for index in members[key] if re.search(pattern, structure.name(index))]
        if not indices:
            fail(f"no register matches {pattern}")
        saving = {}
        for run in RUNS:
            result = results[run]
            names = [structure.name(index) for index in indices]
            busiest = max(result["pins"][f"{name}/Q"][0] for name in names) / frequency["core_clk"]
            cost = sum(result["clock_pin"][name] for name in names) \
                + sum(result["share"][index, "CLK"] for index in indices)
            saving[run] = cost * (1 - min(1.0, 2 * busiest)) - GATE_OVERHEAD
        savings[f"{name} ({len(indices)})"] = saving
    for name, saving in sorted(savings.items(), key=lambda item: -item[1]["idle"]):
        lines.append(f"  {name:<50} " + "  ".join(f"{RUN_LABELS[run]} {saving[run] * mw:7.3f}" for run in RUNS)
                     + f"   ratios {-saving['idle'] / standard[FULL_LOAD]:+.3f}"
                     + f" {-saving['partial'] / standard[FULL_LOAD]:+.3f}")
    within = [saving for name, saving in savings.items() if not name.startswith(tuple(name for name, _ in STILL_BITS))]
    after = {run: standard[run] - sum(max(saving[run], 0.0) for saving in within) for run in RUNS}
    lines.append(f"  all of them: idle {after['idle'] * mw:.3f}  partial {after['partial'] * mw:.3f}"
                 f"  sustained {after[FULL_LOAD] * mw:.3f} mW, ratios {after['idle'] / after[FULL_LOAD]:.3f}"
                 f" and {after['partial'] / after[FULL_LOAD]:.3f}")
    floor = causes["required set (input registers and baselines)"]
    lines.append(f"  required set alone against that full load: {floor / after[FULL_LOAD]:.3f}")
    beyond = {run: after[run] - sum(max(saving[run], 0.0) for saving in savings.values() if saving not in within)
              for run in RUNS}
    lines.append(f"  with the still bits as well: idle {beyond['idle'] * mw:.3f}  partial {beyond['partial'] * mw:.3f}"
                 f"  sustained {beyond[FULL_LOAD] * mw:.3f} mW, ratios {beyond['idle'] / beyond[FULL_LOAD]:.3f}"
                 f" and {beyond['partial'] / beyond[FULL_LOAD]:.3f}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "census.txt"), "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Register and clock-tree power census by workload")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True, help="output folder of the power-ratio script for this netlist")
    parser.add_argument("--out", default="build/census")
    parser.add_argument("--threads", type=int, default=3)
    return census(parser.parse_args())


if __name__ == "__main__":
    try:
        sys.exit(main())
    except power_ratio.StepError as error:
        print(f"power_census: {error}")
        print("POWER CENSUS FAIL")
        sys.exit(2)
