# ----------------------------------------------------------------
# gen_cases.py  Bench cases for Firetail-TRG from the model
# ----------------------------------------------------------------

import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import firetail_model as model
from firetail_model import (CONTROL, COMMIT, SNAPSHOT, FRONT_END, START_THRESHOLD, END_THRESHOLD,
                            LOOKBACK, PROMPT, CLASSIFY, DRIFT_MIN, DRIFT_MAX, MAX_WIDTH, TIME_LOAD,
                            ID, SNAP_TIMESTAMP, SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_BUSY,
                            SNAP_DROP_FULL, SNAP_ABORTED, SNAP_DISCARDED, SNAP_STATUS, Config, Op)

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES     = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

ALL_CHANNELS    = list(range(32))
TOP_CHANNELS    = list(range(16))
BOTTOM_CHANNELS = list(range(16, 32))

CONFIG_ORDER = (FRONT_END, START_THRESHOLD, END_THRESHOLD, LOOKBACK, PROMPT, CLASSIFY,
                DRIFT_MIN, DRIFT_MAX, MAX_WIDTH, TIME_LOAD, CONTROL)

COUNTERS = (SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_BUSY, SNAP_DROP_FULL, SNAP_ABORTED,
            SNAP_DISCARDED, SNAP_STATUS)

WRITE_SPACING = 10
HANDSHAKE_GAP = 60

# Train shapes, per channel. The S2 train shape fills 7 of 8 samples so that
# an S2 after an S2 still has a low prompt fraction at L = 16.
S1_SHAPE       = (1800, 1100)
S2_TRAIN_SHAPE = (100,) * 7
S2_WIDE_SHAPE  = (100,) * 16
RISE           = (0.4, 0.7) + (1.0,) * 6

# ----------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------


class Case:
    def __init__(self, name, lines, seed, noise=3):
        self.name = name
        self.lines = lines
        self.rng = random.Random(seed)
        self.base = [self.rng.randint(2200, 2800) for _ in range(32)]
        self.noise = noise
        self.still = bytearray(lines)
        self.amplitude = [[0] * 32 for _ in range(lines)]
        self.ops = []
        self.checks = []
        self.pulses = []

    # samples

    def hold_still(self, first, last):
        for line in range(max(first, 0), min(last, self.lines)):
            self.still[line] = 1

    def shape(self, line, channels, shape, jitter=0.1, scale=1.0):
        for c in channels:
            factor = scale * (1.0 + self.rng.uniform(-jitter, jitter))
            for offset, value in enumerate(shape):
                if 0 <= line + offset < self.lines:
                    self.amplitude[line + offset][c] += int(round(value * factor))

    def pulse(self, line, kind, channels=ALL_CHANNELS, shape=None, scale=1.0, jitter=0.1):
        if shape is None:
            shape = {"S1": S1_SHAPE, "S2": S2_TRAIN_SHAPE, "S2W": S2_WIDE_SHAPE}[kind]
        self.shape(line, channels, shape, jitter=jitter, scale=scale)
        self.pulses.append((line, kind.rstrip("W")))

    def both_arrays(self, line, kind, top):
        shape = {"S1": S1_SHAPE, "S2": S2_TRAIN_SHAPE, "S2W": S2_WIDE_SHAPE}[kind]
        self.shape(line, TOP_CHANNELS, shape, scale=top)
        self.shape(line, BOTTOM_CHANNELS, shape, scale=2.0 - top)
        self.pulses.append((line, kind.rstrip("W")))

    def level(self, first, last, channel, value):
        for line in range(first, min(last, self.lines)):
            self.amplitude[line][channel] += value

    def samples(self):
        result = []
        for line in range(self.lines):
            row = []
            for c in range(32):
                noise = 0 if self.still[line] else self.rng.randint(-self.noise, self.noise)
                row.append(min(max(self.base[c] + noise - self.amplitude[line][c], 0), 4095))
            result.append(row)
        return result

    # operations

    def op(self, cycle, code, a=0, b=0, c=0, note=""):
        op = Op(cycle, code, a, b, c, note)
        self.ops.append(op)
        return op

    def write(self, cycle, address, data, error=0):
        op = self.op(cycle, model.OP_WRITE, address, data, 0, "write")
        self.checks.append(("error", op, error))
        return op

    def read(self, cycle, address, expect=None, exact=True):
        op = self.op(cycle, model.OP_READ, address, 0, 0, "read")
        if expect is not None or exact:
            self.checks.append(("read", op, expect, exact))
        return op

    def release_write(self, cycle, address, data, setup=0, error=0):
        op = self.op(cycle, model.OP_RELEASE_WRITE, address | (setup << model.SETUP_SHIFT), data, 0,
                     "write at release")
        self.checks.append(("error", op, error))
        return op

    def release_read(self, cycle, address, expect=None, setup=0):
        op = self.op(cycle, model.OP_RELEASE_READ, address | (setup << model.SETUP_SHIFT), 0, 0,
                     "read at release")
        self.checks.append(("read", op, expect, True))
        return op

    def poll(self, cycle, address, mask=1, value=0):
        return self.op(cycle, model.OP_POLL, address, mask, value, "poll")

    def core_reset(self, cycle, length=4):
        self.op(cycle, model.OP_CORE_RESET, length)
        return model.first_sample_after_reset(cycle, length)

    def apb_reset(self, cycle, length=4):
        self.op(cycle, model.OP_APB_RESET, length)

    def apb_reset_in_cycle(self, write_cycle, apb_cycles, length=4):
        cycle = model.apb_reset_cycle(write_cycle, apb_cycles)
        self.apb_reset(cycle, length)
        return cycle

    def stall(self, cycle, length):
        self.op(cycle, model.OP_RECORD_STALL, length)

    def offset_starts(self, cycle):
        self.op(cycle, model.OP_OFFSET_START)

    def configure(self, cycle, config, registers=CONFIG_ORDER):
        values = config.registers()
        for address in registers:
            self.write(cycle, address, values[address])
            cycle += WRITE_SPACING
        return cycle

    def commit(self, cycle, poll=True):
        self.op(cycle, model.OP_WRITE, COMMIT, 1, 0, "commit")
        self.checks.append(("error", self.ops[-1], 0))
        apply = model.nominal_commit_cycle(cycle)
        if poll:
            self.poll(cycle + WRITE_SPACING, COMMIT)
        return apply, cycle + HANDSHAKE_GAP

    def setup(self, config, cycle=24):
        cycle = self.configure(cycle, config)
        return self.commit(cycle)

    def snapshot(self, cycle, registers=COUNTERS, exact=True, status_exact=True):
        self.op(cycle, model.OP_WRITE, SNAPSHOT, 1, 0, "snapshot")
        self.checks.append(("error", self.ops[-1], 0))
        capture = model.nominal_capture_cycle(cycle)
        self.poll(cycle + WRITE_SPACING, SNAPSHOT)
        reads = {}
        at = cycle + 2 * WRITE_SPACING
        self.read(at, SNAPSHOT, exact=status_exact)
        for address in registers:
            at += WRITE_SPACING
            reads[address] = self.read(at, address, exact=exact and address != SNAP_TIMESTAMP)
        return capture, reads, at + HANDSHAKE_GAP

    # evaluation

    def build(self):
        # The bench fails a run whose operations outlast its samples, and a
        # poll may take longer than the model estimates.
        ordered = sorted(self.ops, key=lambda op: op.cycle)
        last = model.ApbSide(ordered).run().free_ns / model.CORE_PERIOD_NS
        needed = int(last) + 150
        if needed > self.lines:
            self.still.extend(bytearray(max(needed - len(self.still), 0)))
            self.amplitude.extend([[0] * 32 for _ in range(needed - len(self.amplitude))])
            self.lines = needed
        samples = self.samples()
        result = model.evaluate(samples, self.ops)
        for check in self.checks:
            if check[0] == "error":
                _, op, error = check
                if op.c != error:
                    raise AssertionError(f"{self.name}: cycle {op.cycle} write to {op.a:#x} "
                                         f"gives pslverr {op.c}, case expects {error}")
            else:
                _, op, expect, exact = check
                if exact and op.c != 0xFFFFFFFF:
                    raise AssertionError(f"{self.name}: cycle {op.cycle} read of {op.a:#x} is masked "
                                         f"({op.c:#x}) but the case needs it exact")
                if expect is not None and op.b != (expect & op.c):
                    raise AssertionError(f"{self.name}: cycle {op.cycle} read of {op.a:#x} gives "
                                         f"{op.b:#x}, case expects {expect:#x}")
        self.samples_data = samples
        self.result = result
        return result

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by {GENERATOR}, case {self.name}\n"
        with open(os.path.join(folder, "samples.hex"), "w") as file:
            file.write(header)
            for row in self.samples_data:
                file.write("".join(f"{value:03x}" for value in reversed(row)) + "\n")
        with open(os.path.join(folder, "ops.hex"), "w") as file:
            file.write(header)
            for op in self.result.ops:
                file.write(" ".join(f"{word:08x}" for word in op.words()) + "\n")
        with open(os.path.join(folder, "records.hex"), "w") as file:
            file.write(header)
            for beat0, beat1 in self.result.records:
                file.write(f"{beat0:016x} {beat1:016x}\n")


def fields(record):
    beat0, beat1 = record
    return {
        "s2_start":  beat0 & 0xFFFFFFFF,
        "drift":     (beat0 >> 32) & 0x3FFFF,
        "s1_gas":    (beat0 >> 50) & 1,
        "s2_gas":    (beat0 >> 51) & 1,
        "s1_flags":  (beat0 >> 52) & 7,
        "s2_flags":  (beat0 >> 55) & 7,
        "s2_bright": (beat0 >> 58) & 7,
        "s1_area":   beat1 & 0xFFFFFF,
        "s2_area":   (beat1 >> 24) & 0xFFFFFF,
        "s2_width":  (beat1 >> 48) & 0xFFFF,
    }


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def classes_as_planned(case, result):
    planned = {line: kind for line, kind in case.pulses}
    wrong = []
    for candidate in result.core.candidates:
        kind = planned.get(candidate.start_line)
        if kind is None or candidate.fate not in ("queued", "retired", "emptied", "reset"):
            continue
        actual = "S1" if candidate.s1 else "S2"
        if actual != kind:
            wrong.append((candidate.start_line, kind, actual))
    expect(not wrong, f"{case.name}: pulses classified against plan: {wrong[:6]}")


def candidate_at(result, line):
    for candidate in result.core.candidates:
        if candidate.start_line == line:
            return candidate
    raise AssertionError(f"no candidate starts at line {line}")

# ----------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------


def reset_all(case):
    case.core_reset(0)
    case.apb_reset(0)


def idle():
    case = Case("idle", 2000, seed=101)
    reset_all(case)
    config = Config(enable=True, k=4, hold=2, channel_threshold=40, start_threshold=2000,
                    end_threshold=1000, lookback=32, prompt_length=16, ratio=128, asymmetry=32,
                    drift_min=10, drift_max=100, max_width=256)
    case.read(20, ID, expect=model.ID_VALUE)
    case.setup(config)
    case.snapshot(1800)
    result = case.build()
    expect(not result.core.candidates, "idle: a pulse fired")
    return case


def partial():
    # Pulses on 8 of the 32 channels, S1 then S2 50 samples later, about a
    # tenth of the time.
    case = Case("partial", 4000, seed=202)
    reset_all(case)
    config = Config(enable=True, k=4, hold=1, channel_threshold=30, start_threshold=600,
                    end_threshold=300, lookback=24, prompt_length=4, ratio=140, asymmetry=40,
                    drift_min=30, drift_max=70, max_width=512)
    apply, _ = case.setup(config)
    line = apply + 100
    while line < 3500:
        channels = case.rng.sample(ALL_CHANNELS, 8)
        case.pulse(line, "S1", channels, shape=(700, 420), scale=case.rng.uniform(0.6, 1.3))
        channels = case.rng.sample(ALL_CHANNELS, 8)
        level = case.rng.uniform(150, 300)
        case.pulse(line + 50, "S2", channels, shape=tuple(int(level * r) for r in RISE))
        line += case.rng.randint(90, 110)
    case.snapshot(3840)
    result = case.build()
    classes_as_planned(case, result)
    expect(len(result.records) >= 30, f"partial: only {len(result.records)} records")
    return case


def sustained(name, lookback, ratio, seed, interval):
    # The two snapshots are taken inside the train, a multiple of 8 cycles
    # apart at which the core and APB clock phases repeat, so both captures
    # see the same latency and the throughput figures come out exact.
    case = Case(name, 9000, seed=seed)
    config = Config(enable=True, k=4, hold=0, channel_threshold=30, start_threshold=1500,
                    end_threshold=800, lookback=lookback, prompt_length=4, ratio=ratio,
                    asymmetry=24, drift_min=4, drift_max=12, max_width=64)
    reset_all(case)
    apply, _ = case.setup(config)
    train_start = apply + config.pretrigger + 80
    train_start += -train_start % 16
    first_snapshot = train_start + 150
    second_snapshot = first_snapshot + interval
    train_end = second_snapshot + 160
    for line in range(train_start, train_end, 16):
        top = case.rng.uniform(0.75, 1.25)
        case.both_arrays(line, "S1", top)
        case.both_arrays(line + 8, "S2", top)
    snapshot_reads = (SNAP_TIMESTAMP, SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_BUSY, SNAP_DROP_FULL)
    case.snapshot(first_snapshot, snapshot_reads, exact=False, status_exact=True)
    case.snapshot(second_snapshot, snapshot_reads, exact=False, status_exact=True)
    case.lines = train_end + 200
    result = case.build()
    for op in result.ops:
        if op.code == model.OP_READ and op.a in (SNAP_DROP_BUSY, SNAP_DROP_FULL):
            expect(op.c == 0xFFFFFFFF and op.b == 0, f"{name}: drops during the train")

    # At L = 255 the first S2s see only a few earlier pulses in their window
    # and come out S1, until the window fills.
    case.pulses = case.pulses[10:]
    classes_as_planned(case, result)
    written = [c for c in result.core.candidates if c.fate in ("queued", "retired")]
    expect(len(written) == len(result.core.candidates), f"{name}: candidates lost")
    skipped = sum(1 for c in result.core.candidates if not c.s1) - len(result.records)
    expect(skipped <= 6, f"{name}: {skipped} S2s without a pair record")
    return case


def sustained_workload():
    return sustained("sustained_workload", 16, 128, 303, 3336)


def sustained_l255():
    return sustained("sustained_l255", 255, 7, 404, 2224)

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# The reset runs keep K at its reset value, so a commit of unknown outcome
# can never move a baseline.
TRAFFIC_CONFIG = Config(enable=True, k=4, hold=1, channel_threshold=30, start_threshold=600,
                        end_threshold=300, lookback=16, prompt_length=4, ratio=140, asymmetry=40,
                        drift_min=30, drift_max=70, max_width=512)


def traffic(case, first, last, period=120):
    line = first
    while line + 80 < last:
        channels = case.rng.sample(ALL_CHANNELS, 8)
        case.pulse(line, "S1", channels, shape=(700, 420), scale=case.rng.uniform(0.6, 1.3))
        channels = case.rng.sample(ALL_CHANNELS, 8)
        level = case.rng.uniform(150, 300)
        case.pulse(line + 60, "S2", channels, shape=tuple(int(level * r) for r in RISE))
        line += period
    return line


def open_at_reset(case, reset_cycle):
    # A pulse still open in the pulse finder when the reset hits, and an S1
    # waiting in the queue, with samples at rest from the release on.
    case.pulse(reset_cycle - 60, "S1", case.rng.sample(ALL_CHANNELS, 8), shape=(700, 420))
    case.shape(reset_cycle - 40, case.rng.sample(ALL_CHANNELS, 8), (200,) * 37)
    case.hold_still(reset_cycle - 2, reset_cycle + 20)


def core_reset():
    case = Case("core_reset", 9000, seed=505)
    reset_all(case)
    config = TRAFFIC_CONFIG
    apply, _ = case.setup(config)

    # Mid-traffic reset, and a commit in the first cycle after it ends
    # (review R10 for the core side). The reset clears the counters but not
    # the last kept snapshot.
    reset = 1000
    traffic(case, apply + 80, reset - 140)
    open_at_reset(case, reset)
    case.core_reset(reset)
    apply, cycle = case.commit(reset + 5)
    case.read(cycle, CONTROL, expect=1)
    case.read(cycle + WRITE_SPACING, SNAP_CANDIDATES)
    line = traffic(case, apply + 100, apply + 700)
    case.snapshot(line + 200)

    # Review R8: core reset in each cycle of the commit handshake. Each outcome
    # depends on the phase, so the samples rest, the status reads are masked
    # and a fresh commit follows.
    cycle = line + 400
    for delay in range(8, 34):
        case.commit(cycle, poll=False)
        case.core_reset(cycle + delay)
        case.poll(cycle + delay + 8, COMMIT)
        cycle += 90
    apply, cycle = case.commit(cycle)
    line = traffic(case, apply + 100, apply + 500)

    # review R8: core reset in each phase of the snapshot handshake. A reset
    # well inside the APB side's keep check always ends in LOST, and the
    # status read after it is exact.
    cycle = line + 150
    for delay in range(4, 38, 2):
        case.op(cycle, model.OP_WRITE, SNAPSHOT, 1, 0, "snapshot")
        case.core_reset(cycle + delay)
        case.poll(cycle + delay + 8, SNAPSHOT)
        case.read(cycle + delay + 18, SNAPSHOT, exact=False)
        cycle += 100
    apply, cycle = case.commit(cycle)
    line = traffic(case, apply + 100, apply + 500)
    case.snapshot(line + 200)
    case.lines = min(case.lines, line + 420)
    result = case.build()
    classes_as_planned(case, result)

    lost = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAPSHOT
            and op.c == 0xFFFFFFFF and op.b == 4]
    expect(len(lost) >= 2, f"core_reset: {len(lost)} snapshots lost for sure")
    return case


def apb_reset():
    case = Case("apb_reset", 9000, seed=606)
    reset_all(case)
    config = TRAFFIC_CONFIG
    apply, _ = case.setup(config)

    # review R10: mid-traffic reset, then a write and a read in its first cycle
    reset = 800
    line = traffic(case, apply + 80, 2700)
    # The first access is listed 4 cycles into the reset, so the bench finds
    # apb_pready low and starts it in the first cycle after pready rises.
    case.apb_reset(reset)
    case.write(reset + 4, START_THRESHOLD, 0x1234)
    case.read(reset + 4, START_THRESHOLD, expect=0x1234)
    case.read(reset + 14, SNAPSHOT, expect=0)
    case.read(reset + 24, SNAP_PAIRS, expect=0)
    case.read(reset + 34, COMMIT, expect=0)
    cycle = case.configure(reset + 40, config)
    case.read(cycle, FRONT_END, expect=config.registers()[FRONT_END])

    # review R8: reset in each APB cycle of the snapshot handshake, traffic running
    cycle += 60
    for apb_cycles in range(13):
        case.op(cycle, model.OP_WRITE, SNAPSHOT, 1, 0, "snapshot")
        reset = case.apb_reset_in_cycle(cycle, apb_cycles)
        case.poll(reset + 4, SNAPSHOT)
        case.read(reset + 14, SNAPSHOT, exact=False)
        case.read(reset + 24, SNAP_CANDIDATES, exact=False)
        cycle += 120
    expect(cycle < line, "apb_reset: traffic ends before the snapshot sweep")
    case.configure(line, config)
    case.snapshot(line + 200)

    # review R8: reset in each APB cycle of the commit handshake, samples at rest
    cycle = case.configure(line + 450, config) + 30
    for apb_cycles in range(13):
        case.commit(cycle, poll=False)
        reset = case.apb_reset_in_cycle(cycle, apb_cycles)
        case.read(reset + 4, LOOKBACK, expect=0x10)
        case.poll(reset + 14, COMMIT)
        cycle += 100
    cycle = case.configure(cycle, config)
    apply, cycle = case.commit(cycle)
    line = traffic(case, apply + 100, apply + 600)
    case.snapshot(line + 200)
    case.lines = min(case.lines, line + 420)
    result = case.build()
    classes_as_planned(case, result)
    return case


def both_resets():
    case = Case("both_resets", 9000, seed=707)
    reset_all(case)
    config = TRAFFIC_CONFIG
    apply, _ = case.setup(config)

    def recover(cycle, first_access=False):
        if first_access:
            case.write(cycle + 4, START_THRESHOLD, config.start_threshold)
            case.read(cycle + 4, START_THRESHOLD, expect=config.start_threshold)
        cycle = case.configure(cycle + 50, config)
        apply, cycle = case.commit(cycle)
        return traffic(case, apply + 100, apply + 500)

    # together, in mid-traffic
    reset = 600
    traffic(case, apply + 80, reset - 140)
    open_at_reset(case, reset)
    case.core_reset(reset)
    case.apb_reset(reset)
    line = recover(reset, first_access=True)

    # overlapping, the core reset first and the APB reset ending last
    reset = line + 150
    case.hold_still(reset - 2, reset + 24)
    case.core_reset(reset, 8)
    case.apb_reset(reset + 3, 6)
    line = recover(reset + 3, first_access=True)

    # overlapping, the APB reset first and the core reset ending last
    reset = line + 150
    case.hold_still(reset + 4, reset + 30)
    case.apb_reset(reset, 4)
    case.core_reset(reset + 6, 12)
    line = recover(reset + 20)

    # review R8: both in the commit handshake
    cycle = line + 150
    for delay in (10, 16, 22, 28):
        case.commit(cycle, poll=False)
        case.hold_still(cycle + delay - 2, cycle + delay + 12)
        case.core_reset(cycle + delay)
        case.apb_reset(cycle + delay)
        case.poll(cycle + delay + 8, COMMIT)
        case.read(cycle + delay + 18, CONTROL, expect=0)
        cycle += 100
    line = recover(cycle)

    # review R8: both in the snapshot handshake
    cycle = line + 150
    for delay in (8, 16, 24):
        case.op(cycle, model.OP_WRITE, SNAPSHOT, 1, 0, "snapshot")
        case.hold_still(cycle + delay - 2, cycle + delay + 12)
        case.core_reset(cycle + delay)
        case.apb_reset(cycle + delay)
        case.poll(cycle + delay + 8, SNAPSHOT)
        case.read(cycle + delay + 18, SNAPSHOT, exact=False)
        cycle += 100
    line = recover(cycle)
    case.snapshot(line + 200)
    case.lines = min(case.lines, line + 420)
    result = case.build()
    classes_as_planned(case, result)
    return case


# ----------------------------------------------------------------
# Queue, retirement and timestamp
# ----------------------------------------------------------------


def train(case, line, kinds, spacing=8):
    for kind in kinds:
        case.both_arrays(line, kind, case.rng.uniform(0.8, 1.2))
        line += spacing
    return line


def paired(case, line, drift):
    train(case, line, ["S1"])
    train(case, line + drift, ["S2W"])
    return line + drift + 16


def record_for(result, line):
    for beats, _, s2, _ in result.core.delivered:
        if s2.start_line == line:
            return fields(beats)
    return None


STALL_LENGTH    = 3000
CATCH_UP_CYCLES = 16
CLUSTER_ENTRY   = 3


def queue_entry(result, line):
    written = [c for c in result.core.candidates if c.fate in ("queued", "retired")]
    return next(i for i, c in enumerate(written) if c.start_line == line) % model.QUEUE_DEPTH


def backpressure(padding=None):
    case = Case("backpressure", 9000, seed=808)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=30, start_threshold=1500,
                    end_threshold=800, lookback=16, prompt_length=4, ratio=100, asymmetry=24,
                    drift_min=0, drift_max=16, max_width=64)
    apply, _ = case.setup(config)

    # Review R6: rec_ready low for 3,000 cycles during a candidate train with
    # DRIFT_MIN 0 and DRIFT_MAX 16. One group holds candidates at 92 (S1),
    # 100 (S1), 108 (S2) and 116 from its start, so the S2 at 108 has two
    # matches and must give no record, however long it waits unscanned.
    # Fewer than 256 candidates arrive during the stall, so the ring never
    # fills and no drop depends on which S2 the stall blocks.
    stall_start = 280
    release = stall_start + STALL_LENGTH
    case.stall(stall_start, STALL_LENGTH)
    line = 300
    quartets = []
    waiting = 0
    while line < release - 300:
        kinds = ["S1"] + [case.rng.choice(["S1", "S2", "S2"]) for _ in range(10)]
        kinds += ["S1", "S1", "S2", "S1"]
        quartets.append(line + 4 + 8 * 13)
        waiting += kinds.count("S2")
        train(case, line + 4, kinds)
        line += 4 + 8 * len(kinds) + 90

    # The specification leaves open how fast the engine clears the backlog
    # after a stall, so the train ends before the release and the drift
    # window changes only after 16 cycles per waiting S2 and a margin.
    quiet_end = max(line, release) + CATCH_UP_CYCLES * waiting + 200

    # Full ring: DRIFT_MAX 48, an S1 then six S2s that each pair with it, and
    # a train of S1s behind them while rec_ready is low. Whichever of the six
    # S2s the stall blocks, every entry from the S1 on stays needed, so the
    # ring fills at the same write and the drops are exact. No candidate
    # arrives within 64 cycles of the release.
    #
    # Lone S1s ahead of the cluster put its S1 on entry 3 of a group of 16.
    # The S2s the walk finds after the release then lie just past an 8-entry
    # boundary, next to the tail of the full ring, and a seventh S2 further
    # back still has to be found by the walk before the ring can drain.
    wide = replace(config, drift_max=48)
    apply, _ = case.commit(case.configure(quiet_end, wide, (DRIFT_MAX,)))
    for lone in range(padding or 0):
        train(case, apply + 60 + 16 * lone, ["S1"])
    cluster = apply + 450
    fill_end = train(case, cluster, ["S1"] + ["S2"] * 6 + ["S1"] * 8 + ["S2"] + ["S1"] * 311)
    release = fill_end + 200
    case.stall(cluster - 100, release - (cluster - 100))
    case.snapshot(fill_end - 400, (SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_FULL, SNAP_STATUS),
                  exact=False)
    line = paired(case, release + 300, 40)
    case.snapshot(line + 200)
    case.lines = line + 450
    result = case.build()
    if padding is None:
        return backpressure((CLUSTER_ENTRY - queue_entry(result, cluster)) % 16)
    classes_as_planned(case, result)

    expect(queue_entry(result, cluster) % 16 == CLUSTER_ENTRY, "backpressure: cluster entry")
    for start in quartets:
        expect(record_for(result, start) is None, "backpressure: R6 quartet S2 gave a record")
    full_reads = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAP_STATUS]
    expect((full_reads[0].b >> 4) & 0x1FF == 256 and (full_reads[0].c >> 4) & 0x1FF == 0x1FF,
           "backpressure: ring not full during the stall")
    drops = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAP_DROP_FULL]
    expect(drops[-1].b == 71 and drops[-1].c == 0xFFFFFFFF, f"backpressure: {drops[-1].b} full drops")
    return case


def time_wrap():
    case = Case("time_wrap", 9000, seed=909)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=30, start_threshold=1500,
                    end_threshold=800, lookback=16, prompt_length=4, ratio=100, asymmetry=24,
                    drift_min=100, drift_max=500, max_width=100)
    apply, _ = case.setup(config)

    # Review R7: timestamp loaded 1,000 samples before the wrap, pairs before,
    # across and after it. S2_START is checked relative to the first record.
    load = replace(config, load_time=True, time_load=0xFFFFFC18)
    cycle = case.configure(200, load, (TIME_LOAD, CONTROL))
    case.offset_starts(cycle)
    wrap_load, cycle = case.commit(cycle)
    case.read(cycle, CONTROL, expect=1)
    origin = wrap_load
    paired(case, origin + 300, 300)
    paired(case, origin + 700, 400)
    paired(case, origin + 1200, 200)

    # ageing: a lone S1 stays one entry, then retires by the running timestamp
    train(case, origin + 1700, ["S1"])
    case.snapshot(origin + 2073, (SNAP_TIMESTAMP, SNAP_CANDIDATES, SNAP_STATUS))
    case.snapshot(origin + 2390, (SNAP_TIMESTAMP, SNAP_CANDIDATES, SNAP_STATUS))

    # Second design review, case 3, scaled by 1/40 with DRIFT_MIN 100 and
    # DRIFT_MAX 500: S1s at s and s + 250, an S2 at s + 375, and rec_ready
    # low until well past s + DRIFT_MAX + MAX_WIDTH behind four blocked pair
    # records. A rule that retires by the running timestamp would drop the
    # S1 at s and pair the S2 with the other one. The right outcome is no
    # record.
    s = origin + 2800
    train(case, s - 250, ["S1"])
    train(case, s - 130, ["S2W"] * 4, spacing=20)
    case.stall(s - 170, 1170)
    train(case, s, ["S1"])
    train(case, s + 250, ["S1"])
    train(case, s + 375, ["S2W"])

    # Second design review, case 4: 260 S1s 8 cycles apart with no S2 and
    # DRIFT_MAX 16 must never fill the ring.
    short = replace(config, drift_min=0, drift_max=16, max_width=1024)
    apply, cycle = case.commit(case.configure(s + 1300, short, (DRIFT_MIN, DRIFT_MAX, MAX_WIDTH)))
    line = train(case, apply + 100, ["S1"] * 260)
    train(case, line + 40, ["S1"])
    train(case, line + 48, ["S2W"])
    case.snapshot(line + 280, (SNAP_CANDIDATES, SNAP_DROP_FULL, SNAP_STATUS))

    # Second design review, case 6: backward timestamp load with an old S1
    # in the queue and a pulse open at the load. The open pulse holds the
    # reference time, so the S1 stays queued even with DRIFT_MAX 16. The
    # pulse level stays between the end and start thresholds, so it does not
    # reopen after the discard. The loaded value ends in 0xFF, so the first
    # count after the load carries into the second byte.
    back = replace(short, load_time=True, time_load=0x000000FF)
    op_cycle = line + 600
    discard_load = model.nominal_commit_cycle(op_cycle + 2 * WRITE_SPACING)
    train(case, discard_load - 90, ["S1"])
    case.shape(discard_load - 80, ALL_CHANNELS, (110, 110))
    for c in ALL_CHANNELS:
        case.level(discard_load - 78, discard_load + 80, c, 36)
    cycle = case.configure(op_cycle, back, (TIME_LOAD, CONTROL))
    case.offset_starts(cycle)
    apply, cycle = case.commit(cycle)
    expect(apply == discard_load, "time_wrap: load cycle moved")
    train(case, apply + 200, ["S1"])
    train(case, apply + 208, ["S2W"])
    case.snapshot(apply + 400, (SNAP_TIMESTAMP,) + COUNTERS)
    case.lines = apply + 650
    result = case.build()
    classes_as_planned(case, result)

    drifts = [fields(r)["drift"] for r in result.records]
    expect(drifts[:3] == [300, 400, 200], f"time_wrap: wrap pairs {drifts[:3]}")
    expect(record_for(result, s + 375) is None, "time_wrap: false pair after the long stall")
    reads = {op.a: op for op in result.ops if op.code == model.OP_READ}
    status = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAP_STATUS]
    expect([(op.b >> 4) & 0x1FF for op in status[:2]] == [1, 0], "time_wrap: ageing entries")
    expect(all(op.c == 0xFFFFFFFF for op in status), "time_wrap: status masked")
    expect(reads[SNAP_DISCARDED].b == 1 and reads[SNAP_DROP_FULL].b == 0, "time_wrap: counters")
    after_load = reads[SNAP_TIMESTAMP]
    expect(after_load.c & 0xFFFFFF00 == 0xFFFFFF00 and after_load.b >> 8 == 2,
           f"time_wrap: timestamp after the backward load {after_load.b:#x}/{after_load.c:#x}")
    return case


def drift_window_pending_pair():
    case = Case("drift_window_pending_pair", 9000, seed=1717, noise=0)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=0, start_threshold=500,
                    end_threshold=200, lookback=16, prompt_length=4, ratio=128, asymmetry=0,
                    drift_min=100, drift_max=200, max_width=0xFFFF)
    apply, _ = case.setup(config)

    # Three pairs at a drift of 150 with rec_ready low. The first record is
    # on the port, the second waits in the output and the third S2 is
    # decided and waits behind them when a commit lowers DRIFT_MAX to 90.
    # Its S1 must stay in the ring, and 300 later S1s then wrap the ring
    # over the entry while the pair still waits.
    first = apply + 200
    case.stall(first - 50, 7000)
    pairs = []
    for line in range(first, first + 1200, 400):
        case.pulse(line, "S1", ALL_CHANNELS, shape=(125,), jitter=0)
        case.pulse(line + 150, "S2", TOP_CHANNELS, shape=(125,) * 20, jitter=0)
        pairs.append(line)
    narrow = replace(config, drift_min=20, drift_max=90)
    apply, _ = case.commit(case.configure(first + 1140, narrow, (DRIFT_MIN, DRIFT_MAX)))
    later = range(first + 1400, first + 1400 + 16 * 300, 16)
    for line in later:
        case.pulse(line, "S1", case.rng.sample(ALL_CHANNELS, 24), shape=(125,), jitter=0)
    release = first - 50 + 7000
    case.snapshot(release - 400, (SNAP_CANDIDATES, SNAP_DROP_FULL, SNAP_STATUS))
    case.snapshot(release + 200, (SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_FULL))
    case.lines = release + 500
    result = case.build()
    classes_as_planned(case, result)

    expect(len(result.records) == 3, f"drift_window_pending_pair: {len(result.records)} records")
    for line, beats in zip(pairs, result.records):
        record = fields(beats)
        s1 = candidate_at(result, line)
        expect(record["drift"] == 150 and record["s1_area"] == s1.top + s1.bottom == 4000,
               f"drift_window_pending_pair: pair at {line} carries {record}")
    expect(apply - (pairs[-1] + 150) > 150, "drift_window_pending_pair: commit too close to the third S2")
    reads = [op for op in result.ops if op.code == model.OP_READ]
    status = next(op for op in reads if op.a == SNAP_STATUS)
    expect((status.b >> 4) & 0x1FF == 256 and status.c == 0xFFFFFFFF,
           "drift_window_pending_pair: ring not full during the stall")
    counts = [(op.a, op.b) for op in reads if op.a in (SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_FULL)]
    expect(all(op.c == 0xFFFFFFFF for op in reads), "drift_window_pending_pair: masked read")
    expect(counts == [(SNAP_CANDIDATES, 260), (SNAP_DROP_FULL, 46),
                      (SNAP_CANDIDATES, 260), (SNAP_PAIRS, 3), (SNAP_DROP_FULL, 46)],
           f"drift_window_pending_pair: counters {counts}")
    return case


# ----------------------------------------------------------------
# Directed runs
# ----------------------------------------------------------------


def directed_front_end():
    case = Case("directed_front_end", 10000, seed=1010)
    reset_all(case)

    # Every channel rests on a multiple of 16 counts, so that noise moves
    # its baseline across a multiple of 2^12 in the 12.8 format, where the
    # upper baseline bits change on a small update.
    case.base = [base - base % 16 for base in case.base]
    config = Config(enable=True, k=2, hold=0, channel_threshold=50, start_threshold=200,
                    end_threshold=60, lookback=16, prompt_length=4, ratio=128, asymmetry=32,
                    drift_min=50, drift_max=150, max_width=256)
    apply, _ = case.setup(config)
    case.hold_still(0, apply + 64)
    pretrigger = config.pretrigger

    def unit(line, channel, shape, extra=()):
        case.shape(line, [channel], shape, jitter=0)
        case.pulses.append((line, "S1"))
        for offset, other, value in extra:
            case.shape(line + offset, [other], (value,), jitter=0)
        partners = [c for c in case.rng.sample(ALL_CHANNELS, 9) if c != channel][:8]
        case.pulse(line + 100, "S2", partners, shape=(200,) * 40)
        return line + 250

    # Review R1: one-, two- and three-sample pulses 400, 250 and 100 below
    # the baseline, threshold 50, at hold 0. Review R3: an isolated sample
    # at t_start - P is counted and one at t_start - P - 1 is not. A 55-count
    # sample at t_end closes the pulse and stays out of its window.
    line = apply + 120
    line = unit(line, 5, (400,))
    line = unit(line, 21, (400, 250))
    line = unit(line, 10, (400, 250, 100))
    window_in = line
    line = unit(line, 3, (400, 250, 100), [(-pretrigger, 27, 80)])
    window_out = line
    line = unit(line, 3, (400, 250, 100), [(-pretrigger - 1, 27, 80)])
    end_edge = line
    line = unit(line, 12, (400, 250, 100), [(3, 30, 55)])

    # A lone 42-count sample four samples ahead of an S1, 8 below the
    # threshold, stays out of the S1's window sums.
    below = line
    line = unit(line, 3, (400, 250, 100), [(-4, 12, 42)])

    # review R1 again at hold 15
    hold = replace(config, hold=15)
    apply, _ = case.commit(case.configure(line, hold, (FRONT_END,)))
    line = apply + 100
    hold_units = []
    for channel, shape in ((5, (400,)), (21, (400, 250)), (10, (400, 250, 100))):
        hold_units.append(line)
        line = unit(line, channel, shape)

    # Second design review, case 5: k = 2, threshold 20, input 100 above the baseline
    # for 10 samples. The baseline follows it up, so the channel then reads
    # about 94 and freezes. The pulse length limit (MAX_WIDTH 64) releases it
    # and candidates resume. A pulse during the frozen spell closes only when
    # the channel lets go. At hold 1 the sample that ends the release is
    # still active, below the threshold but above zero, and the output stage
    # must clear it in the sample after.
    limit = replace(config, hold=1, channel_threshold=20, max_width=64)
    apply, _ = case.commit(case.configure(line, limit, (FRONT_END, MAX_WIDTH)))
    excursion = apply + 80
    case.shape(excursion, [13, 18], (-100,) * 10, jitter=0)
    case.shape(excursion + 30, [2], (400,), jitter=0)
    resume = excursion + 200
    case.shape(resume, [7], (400, 250), jitter=0)
    case.pulses.append((resume, "S1"))
    case.pulse(resume + 100, "S2", [16, 17, 18, 19, 24, 25, 26, 27], shape=(200,) * 40)

    # a LONG close at MAX_WIDTH, after which the pulse may not reopen
    long_s1 = resume + 300
    case.shape(long_s1, [9], (400,), jitter=0)
    case.pulses.append((long_s1, "S1"))
    case.pulse(long_s1 + 100, "S2", [0, 1, 4, 5, 20, 21, 28, 29], shape=(150,) * 120)
    case.snapshot(long_s1 + 400)

    # Core reset: the front ends restart on the reset configuration (K = 4,
    # no channel hits) until the next commit, whatever was committed before.
    # A dip on channels 4 to 7 right after the release pulls their baselines
    # down, and an S1 on them soon after the commit shows how far they have
    # recovered.
    reset = long_s1 + 650
    first = case.core_reset(reset)
    case.shape(first + 1, [4, 5, 6, 7], (1500,) * 6, jitter=0)
    after = replace(limit, k=4)
    apply, _ = case.commit(case.configure(reset + 20, after, (FRONT_END,)))
    recovery = apply + 30
    case.shape(recovery, [4, 5, 6, 7], (400, 250), jitter=0)
    case.pulses.append((recovery, "S1"))
    case.pulse(recovery + 100, "S2", [16, 17, 18, 19, 24, 25, 26, 27], shape=(200,) * 40)

    # Two more core resets. The first one primes the baselines on samples at
    # rest, so K can go to 9 with the threshold at 20. From the release of
    # the second one, every channel sits 300 counts below its level. On the
    # reset configuration the baselines follow the step within about 100
    # samples, so every channel reads zero when the next commit brings back
    # K = 9 and threshold 20, and a pair follows. A front end that kept K or
    # the threshold through the reset would still see the step at the commit
    # and hold the total above the start threshold.
    reset = recovery + 300
    case.core_reset(reset)
    case.hold_still(reset - 2, reset + 500)
    slow = replace(after, k=9)
    apply, _ = case.commit(case.configure(reset + 20, slow, (FRONT_END,)))
    reset = apply + 40
    stepped = case.core_reset(reset) + 1
    apply, _ = case.commit(reset + 200)
    step_pair = apply + 60
    end = unit(step_pair, 9, (400, 250)) + 50
    for c in ALL_CHANNELS:
        case.level(stepped, end, c, 300)

    # K from 2 to 9 on noise, 450 samples each. A core reset before each K
    # primes the baselines on still samples, so that K changes while they
    # sit on their samples. The inputs rest on multiples of 16 counts, so
    # the noise carries the baselines across multiples of 2^12 in both
    # directions, where the upper baseline bits must take their clock. A
    # pair on every channel late in each span reads every baseline through
    # its areas. At K = 9 the update is too small for noise to carry a
    # baseline upward across such a multiple, so the inputs rest one count
    # below it and then rise three counts above, and every baseline climbs
    # across it in steps of at most three 1/256 counts.
    line = end + 100
    sweep_pairs = []
    for k in range(2, 10):
        case.core_reset(line)
        apply, free = case.commit(case.configure(line + 20, replace(after, k=k), (FRONT_END,)))
        case.hold_still(line, apply + 40)
        if k == 9:
            for c in ALL_CHANNELS:
                case.level(line, apply + 40, c, 1)
                case.level(apply + 40, apply + 450, c, -3)
        sweep_pairs.append(apply + 260)
        case.shape(apply + 260, ALL_CHANNELS, (400, 250), jitter=0)
        case.pulses.append((apply + 260, "S1"))
        case.pulse(apply + 360, "S2", ALL_CHANNELS, shape=(60,) * 40, jitter=0)
        line = max(free, apply + 450)
    case.lines = line + 100
    result = case.build()
    classes_as_planned(case, result)

    expect(len(result.records) == 22, f"directed_front_end: {len(result.records)} records")
    expect(all(record_for(result, line + 100) for line in sweep_pairs), "directed_front_end: K sweep pairs")
    inside, outside = record_for(result, window_in + 100), record_for(result, window_out + 100)
    expect(inside["s1_area"] - outside["s1_area"] in range(70, 91), "directed_front_end: window edge")
    expect(760 >= record_for(result, window_in - 150)["s1_area"] >= 740, "directed_front_end: R1")
    expect(760 >= record_for(result, end_edge + 100)["s1_area"] >= 740, "directed_front_end: end edge")
    expect(760 >= record_for(result, below + 100)["s1_area"] >= 740, "directed_front_end: below threshold")
    long_record = record_for(result, long_s1 + 100)
    expect(long_record["s2_flags"] & 2 and long_record["s2_width"] == 64, "directed_front_end: LONG")
    expect(record_for(result, step_pair + 100)["s1_area"] == 650, "directed_front_end: step after reset")
    return case


def directed_window():
    case = Case("directed_window", 9000, seed=1111)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=20, start_threshold=400,
                    end_threshold=200, lookback=16, prompt_length=4, ratio=16, asymmetry=32,
                    drift_min=40, drift_max=120, max_width=1024)
    apply, _ = case.setup(config)

    def pair(line, drift=80, s2_channels=None, s2_shape=(100,) * 100, s1_channel=None):
        channels = case.rng.sample(ALL_CHANNELS, 8)
        if s1_channel is not None and s1_channel not in channels:
            channels[0] = s1_channel
        case.pulse(line, "S1", channels, shape=(400, 400))
        channels = s2_channels or case.rng.sample(ALL_CHANNELS, 8)
        case.pulse(line + drift, "S2", channels, shape=s2_shape)
        return line + drift + len(s2_shape)

    # A dip on channel 0 in the first samples after the release, with the
    # input at rest from then on. The baseline follows the dip and creeps
    # back to just below the input, so the first S1 on channel 0 reads one
    # count less per sample than it would from a baseline that stood still.
    first = model.first_sample_after_reset(0, 4)
    case.hold_still(0, apply + 160)
    case.shape(first + 1, [0], (1000,) * 6, jitter=0)
    line = pair(apply + 150, s1_channel=0)

    # Review R9 with second design review, case 1: a commit changes L from 16 to 200
    # in the middle of a pulse. The pulse ends without a candidate and its
    # tail fills the first 100 samples of the refill, with small hits after
    # it. The first pulse after the guard reaches back into that refill, so
    # its running sums must be exact there.
    long_l = replace(config, lookback=200)
    op_cycle = line + 250
    change = model.nominal_commit_cycle(op_cycle + WRITE_SPACING)
    case.shape(change - 100, case.rng.sample(ALL_CHANNELS, 8), (150,) * 200)
    for blip in range(change + 104, change + 330, 12):
        case.shape(blip, [case.rng.randrange(32)], (60, 60), jitter=0)
    apply, _ = case.commit(case.configure(op_cycle, long_l, (LOOKBACK,)))
    expect(apply == change, "directed_window: commit cycle moved")
    refill_pair = apply + long_l.pretrigger + 64
    line = pair(refill_pair)

    # a commit that clears ENABLE ends an open pulse as well
    disable = replace(long_l, enable=False)
    op_cycle = line + 300
    stop = model.nominal_commit_cycle(op_cycle + WRITE_SPACING)
    case.shape(stop - 100, case.rng.sample(ALL_CHANNELS, 8), (150,) * 200)
    apply, _ = case.commit(case.configure(op_cycle, disable, (CONTROL,)))
    apply, _ = case.commit(case.configure(stop + 250, long_l, (CONTROL,)))

    # a commit of another field leaves the pulse open, and the new A applies
    # when it closes: top-heavy, so GAS at A = 32 but not at A = 200
    asym = replace(long_l, asymmetry=200)
    op_cycle = apply + long_l.pretrigger + 100
    change = model.nominal_commit_cycle(op_cycle + WRITE_SPACING)
    gas_s2 = change - 50
    case.pulse(gas_s2 - 100, "S1", case.rng.sample(ALL_CHANNELS, 8), shape=(400, 400))
    case.pulse(gas_s2, "S2", [0, 1, 2, 3], shape=(150,) * 110)
    case.shape(gas_s2, [16, 17, 18, 19], (100,) * 110)
    apply, _ = case.commit(case.configure(op_cycle, asym, (CLASSIFY,)))

    # L from 200 to 100 with samples at rest, then a pulse that is above the
    # start threshold when the guard ends: it opens in the first allowed
    # sample. That sample moves with the commit latency, so only its count
    # is checked, and no S1 or S2 lies within the drift window of it.
    mid_l = replace(asym, lookback=100)
    op_cycle = gas_s2 + 400
    guard = model.nominal_commit_cycle(op_cycle + WRITE_SPACING)
    case.shape(guard + mid_l.pretrigger - 24, case.rng.sample(ALL_CHANNELS, 8), (100,) * 120)
    apply, _ = case.commit(case.configure(op_cycle, mid_l, (LOOKBACK,)))
    line = pair(apply + mid_l.pretrigger + 400)

    # More than 255 samples after the last end, a start mark comes while
    # the core is disabled, and a pair starts about 50 samples later. The
    # count of samples since the last end stays at 255 through the mark, so
    # the pair's S1 is not flagged OVERLAP although its window reaches back
    # over the mark.
    disabled = replace(mid_l, enable=False)
    _, free = case.commit(case.configure(line + 400, disabled, (CONTROL,)))
    mark = free - 5
    case.shape(mark, case.rng.sample(ALL_CHANNELS, 8), (150,) * 4, jitter=0)
    apply, _ = case.commit(case.configure(free, mid_l, (CONTROL,)))
    late_pair = apply + 10
    line = pair(late_pair)
    case.snapshot(line + 200)
    case.lines = line + 450
    result = case.build()
    classes_as_planned(case, result)

    reads = {op.a: op for op in result.ops if op.code == model.OP_READ}
    expect(reads[SNAP_ABORTED].b == 2, "directed_window: aborted count")
    expect(len(result.records) == 5, f"directed_window: {len(result.records)} records")
    refill = record_for(result, refill_pair + 80)
    expect(refill["s1_area"] > 30000, "directed_window: refill not in the window")
    expect(record_for(result, gas_s2)["s2_gas"] == 0, "directed_window: new A not applied")
    earlier = replace(candidate_at(result, gas_s2))
    earlier.classify(config.ratio, config.asymmetry)
    expect(earlier.gas, "directed_window: the A change would not show")
    straddler = [c for c in result.core.candidates if guard + 80 < c.start_line < guard + 110]
    expect(len(straddler) == 1 and straddler[0].start_line == guard + mid_l.pretrigger,
           "directed_window: straddling pulse")
    late = record_for(result, late_pair + 80)
    expect(late is not None and late["s1_flags"] & 1 == 0, "directed_window: pair after a disabled start mark")
    expect(late_pair - mark < mid_l.pretrigger, "directed_window: start mark outside the window")
    return case


def directed_apb():
    case = Case("directed_apb", 9000, seed=1212)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=30, start_threshold=1500,
                    end_threshold=800, lookback=32, prompt_length=4, ratio=100, asymmetry=40,
                    drift_min=100, drift_max=300, max_width=2048)
    case.setup(config)
    values = config.registers()

    # Review R11: each out-of-range value completes with pslverr and leaves
    # the register as it was. The range ends are accepted.
    cycle = 200
    steps = [
        (LOOKBACK, 15, 1), (LOOKBACK, 0, 1), (LOOKBACK, 16, 0), (LOOKBACK, 255, 0),
        (LOOKBACK, 32, 0),
        (FRONT_END, (values[FRONT_END] & ~0xF) | 1, 1), (FRONT_END, (values[FRONT_END] & ~0xF) | 10, 1),
        (FRONT_END, (values[FRONT_END] & ~0xF) | 2, 0), (FRONT_END, (values[FRONT_END] & ~0xF) | 9, 0),
        (FRONT_END, values[FRONT_END] | 0xF000FF00, 0),
        (PROMPT, 3, 1), (PROMPT, 65, 1), (PROMPT, 64, 0), (PROMPT, 4, 0),
        (MAX_WIDTH, 15, 1), (MAX_WIDTH, 0, 1), (MAX_WIDTH, 16, 0), (MAX_WIDTH, 0xFFFF, 0),
        (MAX_WIDTH, 2048, 0),
    ]
    for address, data, error in steps:
        case.write(cycle, address, data, error)
        case.read(cycle + WRITE_SPACING, address)
        cycle += 2 * WRITE_SPACING
    case.read(cycle, FRONT_END, expect=values[FRONT_END])
    case.read(cycle + WRITE_SPACING, LOOKBACK | 2, expect=32)

    # RO and unmapped addresses
    cycle += 2 * WRITE_SPACING
    for address, data, value in ((ID, 0, model.ID_VALUE), (0x100, 0xFFFFFFFF, 0), (SNAP_PAIRS, 5, 0)):
        case.write(cycle, address, data)
        case.read(cycle + WRITE_SPACING, address | 3, expect=value)
        cycle += 2 * WRITE_SPACING

    # Writes while COMMIT is busy. Only the first two operations after the
    # commit are sure to meet BUSY, whatever the handshake latency.
    cycle += 60
    case.commit(cycle, poll=False)
    case.write(cycle + 1, START_THRESHOLD, 999, error=1)
    case.write(cycle + 2, COMMIT, 1, error=1)
    case.poll(cycle + 3, COMMIT)
    case.read(cycle + 13, START_THRESHOLD, expect=1500)
    cycle += 100
    case.commit(cycle, poll=False)
    case.read(cycle + 1, COMMIT, expect=1)
    case.write(cycle + 2, FRONT_END, values[FRONT_END] | 0xF0, error=1)
    case.poll(cycle + 3, COMMIT)
    case.read(cycle + 13, FRONT_END, expect=values[FRONT_END])
    case.read(cycle + 23, COMMIT, expect=0)

    # Review R5: bursts of four one-sample pulses 2 samples apart. The first
    # goes to the classifier, the second waits in the holding register and
    # the other two are dropped, 6 in all.
    line = cycle + 200
    for _ in range(3):
        channels = case.rng.sample(ALL_CHANNELS, 8)
        for k in range(4):
            case.shape(line + 2 * k, channels, (400,), jitter=0.05)
        case.pulses.extend([(line, "S1"), (line + 2, "S1")])
        line += 200
    case.snapshot(line + 250)

    # Second design review, case 2: an S2 with about 8M in each top region
    # and 5M in each bottom region, no region saturated, A = 40. The
    # classifier must use the full 26-bit sums and call it GAS, while the
    # record holds the saturated values.
    big = line + 600
    case.pulse(big - 200, "S1", case.rng.sample(ALL_CHANNELS, 8), shape=(400, 400))
    case.shape(big, TOP_CHANNELS, (2000,) * 1000, jitter=0)
    case.shape(big, BOTTOM_CHANNELS, (1250,) * 1000, jitter=0)
    case.pulses.append((big, "S2"))

    # snapshot while a snapshot runs: the previous one stays readable
    cycle = big + 1200
    case.op(cycle, model.OP_WRITE, SNAPSHOT, 1, 0, "snapshot")
    case.checks.append(("error", case.ops[-1], 0))
    case.write(cycle + 1, SNAPSHOT, 1, error=1)
    case.read(cycle + 2, SNAP_DROP_BUSY, expect=6)
    case.poll(cycle + 3, SNAPSHOT)
    case.read(cycle + 13, SNAPSHOT, expect=2)
    for offset, address in enumerate(COUNTERS):
        case.read(cycle + 23 + WRITE_SPACING * offset, address)
    case.lines = cycle + 180
    result = case.build()
    classes_as_planned(case, result)

    record = fields(result.records[-1])
    candidate = candidate_at(result, big)
    expect(all(7_900_000 < r < 8_100_000 for r in candidate.regions[:4]), "directed_apb: top regions")
    expect(all(4_900_000 < r < 5_100_000 for r in candidate.regions[4:]), "directed_apb: bottom regions")
    expect(record["s2_gas"] == 1 and record["s2_flags"] == 4 and record["s2_area"] == 0xFFFFFF,
           f"directed_apb: large S2 record {record}")
    reads = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAP_DROP_BUSY]
    expect(all(op.b == 6 and op.c == 0xFFFFFFFF for op in reads), "directed_apb: busy drops")
    return case


# ----------------------------------------------------------------
# Access at reset release and the END_THRESHOLD range
# ----------------------------------------------------------------

RELEASE_ACCESSES = ("write", "identifier", "configuration", "commit", "snapshot", "range")


def release_access(case, reset, access, setup):
    # Every access at release is listed on the reset's own cycle, so the
    # bench is waiting for the rise of apb_presetn before it comes.
    if access == "write":
        address, value = ((START_THRESHOLD, 0x1234), (DRIFT_MIN, 0x2ABCD))[setup % 2]
        case.release_write(reset, address, value, setup)
        case.read(reset + 40, address, expect=value)
    elif access == "identifier":
        case.release_read(reset, ID, model.ID_VALUE, setup)
    elif access == "configuration":
        address = (FRONT_END, DRIFT_MAX)[setup % 2]
        case.release_read(reset, address, model.CONFIG_RESET[address], setup)
    elif access == "commit":
        case.release_write(reset, COMMIT, 1, setup)
        case.read(reset + 1, COMMIT, expect=1)
        case.poll(reset + 2, COMMIT)
        case.read(reset + 3, COMMIT, expect=0)
    elif access == "snapshot":
        case.release_write(reset, SNAPSHOT, 1, setup)
        case.poll(reset + 1, SNAPSHOT)
        case.read(reset + 2, SNAPSHOT, expect=2)
        case.read(reset + 3, SNAP_CANDIDATES)
        case.read(reset + 4, SNAP_STATUS, exact=False)
    else:
        address, value = ((LOOKBACK, 15), (FRONT_END, 0x0FFF0001))[setup % 2]
        case.release_write(reset, address, value, setup, error=1)
        case.read(reset + 40, address, expect=model.CONFIG_RESET[address])


def apb_reset_release():
    case = Case("apb_reset_release", 6000, seed=1414)
    reset_all(case)
    config = TRAFFIC_CONFIG
    _, cycle = case.setup(config)

    # APB reset alone, with the core running on its shadows. A pair ahead
    # of each reset fills the counters that the snapshots read. The commit
    # at release carries the reset configuration, so it disables the core
    # and the pair after it gives no candidate.
    disabled = []
    for setup in (0, 1):
        for access in RELEASE_ACCESSES:
            reset = cycle + 160
            traffic(case, reset - 160, reset - 40)
            case.apb_reset(reset)
            release_access(case, reset, access, setup)
            cycle = reset + 100
            if access == "commit":
                traffic(case, reset + 100, reset + 220)
                disabled.append(reset + 100)
                _, _, cycle = case.snapshot(reset + 300, (SNAP_CANDIDATES, SNAP_STATUS), exact=False)
                _, cycle = case.commit(case.configure(cycle, config))
    case.lines = min(case.lines, cycle + 200)
    result = case.build()
    classes_as_planned(case, result)

    status = [op for op in result.ops if op.code == model.OP_READ and op.a == SNAP_STATUS]
    expect(len(status) == 4 and all(op.c & 1 for op in status), "apb_reset_release: ENABLED masked")
    expect([op.b & 1 for op in status] == [0, 1, 0, 1], "apb_reset_release: ENABLED after the commits")
    expect(len(result.records) == 12, f"apb_reset_release: {len(result.records)} records")
    late = [c for c in result.core.candidates if any(0 <= c.start_line - line < 120 for line in disabled)]
    expect(not late, "apb_reset_release: candidate while the core is disabled")
    return case


def both_resets_release():
    case = Case("both_resets_release", 3000, seed=1515)
    reset_all(case)
    _, cycle = case.setup(TRAFFIC_CONFIG)

    # Both resets together, samples at rest. The core comes out of its
    # reset long before apb_pready rises. At setup cycle 2 the setup edge is
    # the one at which apb_pready rises, and the access phase has no wait.
    for setup in (0, 1, 2):
        for access in RELEASE_ACCESSES:
            reset = cycle + 20
            case.core_reset(reset)
            case.apb_reset(reset)
            release_access(case, reset, access, setup)
            cycle = reset + 100
    case.lines = min(case.lines, cycle + 200)
    case.build()
    return case


def end_threshold_zero():
    case = Case("end_threshold_zero", 2500, seed=1616)
    reset_all(case)
    config = Config(enable=True, k=4, hold=0, channel_threshold=30, start_threshold=1500,
                    end_threshold=1, lookback=16, prompt_length=4, ratio=100, asymmetry=24,
                    drift_min=20, drift_max=200, max_width=64)
    cycle = case.configure(24, config)

    # Both range ends are taken. The refused value is written last, so a
    # register that took it would go to the core with the commit.
    case.write(cycle, END_THRESHOLD, 0x1FFFF)
    case.read(cycle + WRITE_SPACING, END_THRESHOLD, expect=0x1FFFF)
    case.write(cycle + 2 * WRITE_SPACING, END_THRESHOLD, 1)
    case.write(cycle + 3 * WRITE_SPACING, END_THRESHOLD, 0, error=1)
    case.read(cycle + 4 * WRITE_SPACING, END_THRESHOLD, expect=1)
    apply, _ = case.commit(cycle + 5 * WRITE_SPACING)

    # At END_THRESHOLD 1 a pulse holds open while any channel is active.
    # Each S2 outlasts MAX_WIDTH and closes LONG, and the next pair can
    # open only once the total has fallen to zero.
    line = apply + 100
    long_pairs = []
    for _ in range(3):
        case.pulse(line, "S1", case.rng.sample(ALL_CHANNELS, 8), shape=(400, 400))
        case.pulse(line + 100, "S2", case.rng.sample(ALL_CHANNELS, 16), shape=(150,) * 100)
        long_pairs.append(line + 100)
        line += 400
    case.snapshot(line, (SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_BUSY, SNAP_ABORTED))
    case.lines = line + 300
    result = case.build()
    classes_as_planned(case, result)

    expect(len(result.records) == 3, f"end_threshold_zero: {len(result.records)} records")
    for start in long_pairs:
        record = record_for(result, start)
        expect(record is not None and record["s2_flags"] & 2 and record["s2_width"] == 64,
               f"end_threshold_zero: S2 at {start} not closed LONG")
    reads = {op.a: op for op in result.ops if op.code == model.OP_READ}
    expect(reads[SNAP_CANDIDATES].b == 6, "end_threshold_zero: candidates")
    return case


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

RUNS = {
    "idle":               idle,
    "partial":            partial,
    "sustained_workload": sustained_workload,
    "sustained_l255":     sustained_l255,
    "core_reset":         core_reset,
    "apb_reset":          apb_reset,
    "both_resets":        both_resets,
    "backpressure":       backpressure,
    "directed_front_end": directed_front_end,
    "directed_window":    directed_window,
    "time_wrap":          time_wrap,
    "directed_apb":       directed_apb,
    "apb_reset_release":         apb_reset_release,
    "both_resets_release":       both_resets_release,
    "end_threshold_zero":        end_threshold_zero,
    "drift_window_pending_pair": drift_window_pending_pair,
}


def main(names):
    total = 0
    for name in names or RUNS:
        case = RUNS[name]()
        case.write_files()
        folder = os.path.join(CASES, name)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        masked = len(case.result.masked_reads)
        print(f"{name:26s} {case.lines:6d} cycles {len(case.result.records):5d} records "
              f"{len(case.result.core.candidates):5d} candidates {masked:3d} masked reads {size:8d} bytes")
    print(f"{'total':26s} {total:8d} bytes")


if __name__ == "__main__":
    main(sys.argv[1:])
