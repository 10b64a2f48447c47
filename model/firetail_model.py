# ----------------------------------------------------------------
# firetail_model.py  Sample-level reference model of Firetail-TRG
# ----------------------------------------------------------------

import math
from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------

CHANNELS            = 32
REGIONS             = 8
CHANNELS_PER_REGION = CHANNELS // REGIONS
TOP_REGIONS         = REGIONS // 2
PIPELINE_DEPTH      = 7
QUEUE_DEPTH         = 256
RECORD_PLACES       = 2
CLASSIFIER_INTERVAL = 8
SAMPLE_MAX          = 4095
BASELINE_MAX        = (1 << 20) - 1
INTEGRAL_MAX        = (1 << 24) - 1
DRIFT_MASK          = (1 << 18) - 1
TIME_MASK           = 0xFFFFFFFF
COUNTER_MAX         = 0xFFFF

CORE_PERIOD_NS = 7.518
APB_PERIOD_NS  = 20.0

# ----------------------------------------------------------------
# Register map
# ----------------------------------------------------------------

ID              = 0x000
CONTROL         = 0x004
COMMIT          = 0x008
SNAPSHOT        = 0x00C
FRONT_END       = 0x010
START_THRESHOLD = 0x014
END_THRESHOLD   = 0x018
LOOKBACK        = 0x01C
PROMPT          = 0x020
CLASSIFY        = 0x024
DRIFT_MIN       = 0x028
DRIFT_MAX       = 0x02C
MAX_WIDTH       = 0x030
TIME_LOAD       = 0x034
SNAP_TIMESTAMP  = 0x040
SNAP_CANDIDATES = 0x044
SNAP_PAIRS      = 0x048
SNAP_DROP_BUSY  = 0x04C
SNAP_DROP_FULL  = 0x050
SNAP_ABORTED    = 0x054
SNAP_DISCARDED  = 0x058
SNAP_STATUS     = 0x05C

ID_VALUE = 0x46540001

CONFIG_RESET = {
    CONTROL:         0x00000000,
    FRONT_END:       0x0FFF0004,
    START_THRESHOLD: 0x0001FFFF,
    END_THRESHOLD:   0x0001FFFF,
    LOOKBACK:        0x00000010,
    PROMPT:          0x00000010,
    CLASSIFY:        0x00000000,
    DRIFT_MIN:       0x00000000,
    DRIFT_MAX:       0x0003FFFF,
    MAX_WIDTH:       0x00001000,
    TIME_LOAD:       0x00000000,
}

CONFIG_MASK = {
    CONTROL:         0x00000003,
    FRONT_END:       0x0FFF00FF,
    START_THRESHOLD: 0x0001FFFF,
    END_THRESHOLD:   0x0001FFFF,
    LOOKBACK:        0x000000FF,
    PROMPT:          0x0000007F,
    CLASSIFY:        0x0000FFFF,
    DRIFT_MIN:       0x0003FFFF,
    DRIFT_MAX:       0x0003FFFF,
    MAX_WIDTH:       0x0000FFFF,
    TIME_LOAD:       0xFFFFFFFF,
}

SNAPSHOT_REGISTERS = (SNAP_TIMESTAMP, SNAP_CANDIDATES, SNAP_PAIRS, SNAP_DROP_BUSY,
                      SNAP_DROP_FULL, SNAP_ABORTED, SNAP_DISCARDED, SNAP_STATUS)

COUNTER_NAMES = ("candidates", "pairs", "drop_busy", "drop_full", "aborted", "discarded")

# ----------------------------------------------------------------
# Bench operations (case format, opcodes)
# ----------------------------------------------------------------

OP_WRITE        = 1
OP_READ         = 2
OP_CORE_RESET   = 3
OP_APB_RESET    = 4
OP_RECORD_STALL = 5
OP_POLL         = 6
OP_OFFSET_START = 7
OP_RELEASE_WRITE = 8
OP_RELEASE_READ  = 9

RELEASE_CODES = (OP_RELEASE_WRITE, OP_RELEASE_READ)
SETUP_SHIFT   = 16


class CaseError(Exception):
    """A case breaks a rule that keeps its outcome independent of hardware timing."""


@dataclass
class Op:
    cycle: int
    code: int
    a: int = 0
    b: int = 0
    c: int = 0
    note: str = ""

    def words(self):
        return (self.cycle, self.code, self.a & TIME_MASK, self.b & TIME_MASK, self.c & TIME_MASK)


def field_in_range(address, data):
    if address == FRONT_END:
        return 2 <= (data & 0xF) <= 9
    if address == LOOKBACK:
        return 16 <= (data & 0xFF) <= 255
    if address == PROMPT:
        return 4 <= (data & 0x7F) <= 64
    if address == MAX_WIDTH:
        return (data & 0xFFFF) >= 16
    if address == END_THRESHOLD:
        return (data & 0x1FFFF) >= 1
    return True

# ----------------------------------------------------------------
# Configuration as the core sees it
# ----------------------------------------------------------------


@dataclass(frozen=True)
class Config:
    enable: bool = False
    load_time: bool = False
    k: int = 4
    hold: int = 0
    channel_threshold: int = 0xFFF
    start_threshold: int = 0x1FFFF
    end_threshold: int = 0x1FFFF
    lookback: int = 16
    prompt_length: int = 16
    ratio: int = 0
    asymmetry: int = 0
    drift_min: int = 0
    drift_max: int = 0x3FFFF
    max_width: int = 0x1000
    time_load: int = 0

    @property
    def pretrigger(self):
        return self.lookback - PIPELINE_DEPTH

    @classmethod
    def from_registers(cls, registers):
        front_end = registers[FRONT_END]
        classify = registers[CLASSIFY]
        return cls(enable=bool(registers[CONTROL] & 1),
                   load_time=bool(registers[CONTROL] & 2),
                   k=front_end & 0xF,
                   hold=(front_end >> 4) & 0xF,
                   channel_threshold=(front_end >> 16) & 0xFFF,
                   start_threshold=registers[START_THRESHOLD],
                   end_threshold=registers[END_THRESHOLD],
                   lookback=registers[LOOKBACK],
                   prompt_length=registers[PROMPT],
                   ratio=classify & 0xFF,
                   asymmetry=(classify >> 8) & 0xFF,
                   drift_min=registers[DRIFT_MIN],
                   drift_max=registers[DRIFT_MAX],
                   max_width=registers[MAX_WIDTH],
                   time_load=registers[TIME_LOAD])

    def registers(self):
        return {
            CONTROL:         int(self.enable) | (int(self.load_time) << 1),
            FRONT_END:       self.k | (self.hold << 4) | (self.channel_threshold << 16),
            START_THRESHOLD: self.start_threshold,
            END_THRESHOLD:   self.end_threshold,
            LOOKBACK:        self.lookback,
            PROMPT:          self.prompt_length,
            CLASSIFY:        self.ratio | (self.asymmetry << 8),
            DRIFT_MIN:       self.drift_min,
            DRIFT_MAX:       self.drift_max,
            MAX_WIDTH:       self.max_width,
            TIME_LOAD:       self.time_load,
        }

    def front_end_fields(self):
        return (self.hold, self.channel_threshold, self.max_width)

    def finder_fields(self):
        return (self.start_threshold, self.end_threshold, self.prompt_length, self.max_width)

# ----------------------------------------------------------------
# Front end
# ----------------------------------------------------------------


def baseline_update(baseline, sample, k):
    difference = (sample << 8) - baseline
    return baseline + (difference >> k)


def amplitude(baseline, sample):
    return min(max((baseline >> 8) - sample, 0), SAMPLE_MAX)


class FrontEnd:
    def __init__(self):
        self.baseline = [0] * CHANNELS
        self.hold     = [0] * CHANNELS
        self.count    = [0] * CHANNELS
        self.release  = [False] * CHANNELS
        self.primed   = False
        self.amplitude = [0] * CHANNELS
        self.active    = [False] * CHANNELS

    def step(self, samples, config):
        outputs = [0] * CHANNELS
        if not self.primed:
            self.baseline = [x << 8 for x in samples]
            self.amplitude = [0] * CHANNELS
            self.active = [False] * CHANNELS
            self.primed = True
            return outputs
        threshold = config.channel_threshold
        for c in range(CHANNELS):
            x = samples[c]
            b = self.baseline[c]
            y = amplitude(b, x)
            hit = y > threshold
            active = hit or self.hold[c] > 0
            self.amplitude[c] = y
            self.active[c] = active
            if active:
                outputs[c] = y
            freeze = active and not self.release[c]
            if not freeze:
                self.baseline[c] = baseline_update(b, x, config.k)
            if hit:
                self.hold[c] = config.hold
            elif self.hold[c] > 0:
                self.hold[c] -= 1

            # pulse length limit
            if self.release[c]:
                if not hit:
                    self.release[c] = False
                    self.count[c] = 0
            elif active:
                self.count[c] += 1
                if self.count[c] >= config.max_width:
                    self.release[c] = True
            else:
                self.count[c] = 0
        return outputs


def region_sums(outputs):
    return [sum(outputs[r * CHANNELS_PER_REGION:(r + 1) * CHANNELS_PER_REGION]) for r in range(REGIONS)]

# ----------------------------------------------------------------
# Candidates and records
# ----------------------------------------------------------------


@dataclass(eq=False)
class Candidate:
    start_line: int
    end_line: int
    start: int
    width: int
    regions: tuple
    region_saturated: bool
    prompt: int
    overlap: bool
    long: bool
    s1: bool = False
    gas: bool = False
    bright: int = 0
    saturated: bool = False
    top: int = 0
    bottom: int = 0
    fate: str = "closed"
    scanned: bool = False

    @property
    def flags(self):
        return int(self.overlap) | (int(self.long) << 1) | (int(self.saturated) << 2)

    def classify(self, ratio, asymmetry):
        top = sum(self.regions[:TOP_REGIONS])
        bottom = sum(self.regions[TOP_REGIONS:])
        total = top + bottom
        self.s1 = self.prompt * 256 >= ratio * total
        self.gas = (top - bottom) * 256 > asymmetry * (top + bottom)
        top_regions = self.regions[:TOP_REGIONS]
        self.bright = top_regions.index(max(top_regions))
        self.saturated = self.region_saturated or top > INTEGRAL_MAX or bottom > INTEGRAL_MAX
        self.top = min(top, INTEGRAL_MAX)
        self.bottom = min(bottom, INTEGRAL_MAX)

    def key(self):
        return (self.start | (self.width << 32) | (int(self.s1) << 48) | (int(self.gas) << 49)
                | (self.flags << 50) | (self.bright << 53) | ((self.prompt & 0xFF) << 56))

    def payload(self):
        return self.top | (self.bottom << 24) | ((self.prompt >> 8) << 48)


def pair_record(s1, s2):
    drift = (s2.start - s1.start) & TIME_MASK
    beat0 = (s2.start | ((drift & DRIFT_MASK) << 32) | (int(s1.gas) << 50) | (int(s2.gas) << 51)
             | (s1.flags << 52) | (s2.flags << 55) | (s2.bright << 58))
    beat1 = (min(s1.top + s1.bottom, INTEGRAL_MAX) | (min(s2.top + s2.bottom, INTEGRAL_MAX) << 24)
             | (s2.width << 48))
    return beat0, beat1


def time_difference(later, earlier):
    return (later - earlier) & TIME_MASK

# ----------------------------------------------------------------
# Timing assumptions
# ----------------------------------------------------------------


@dataclass(frozen=True)
class Timing:
    commit_offset: int = 0
    close_latency: int = 8
    hold_latency: int = 1
    classifier_latency: int = 8
    scan_rate: float = 1.0
    output_records: int = 2
    early_scan_mark: bool = False
    retire_lag: int = 4
    retire_rate: int = 1
    pairs_at_push: bool = False
    catch_up_interval: int = 0


NOMINAL = Timing()

# The hardware may sit anywhere between these corners. A case is accepted
# only if every record and every checked register bit agrees across them.
# The specification leaves the engine's catch-up speed open, so two corners
# decide at most one S2 per 12 or per 7 cycles from the start of a stall
# until its backlog has cleared. Under a stall the record output holds two
# records and the engine one decided pair behind them. The fast corner takes
# a third record into the output, which stands for that decided pair.
TIMING_CORNERS = (
    NOMINAL,
    Timing(commit_offset=-10, close_latency=7, hold_latency=0, classifier_latency=4, scan_rate=2.0,
           output_records=3, early_scan_mark=True, retire_lag=0, retire_rate=2, pairs_at_push=True),
    Timing(commit_offset=8, close_latency=9, hold_latency=1, classifier_latency=12, scan_rate=0.5,
           output_records=2, early_scan_mark=False, retire_lag=64, retire_rate=1),
    Timing(commit_offset=8, close_latency=9, hold_latency=1, classifier_latency=12, scan_rate=0.5,
           output_records=2, early_scan_mark=False, retire_lag=64, retire_rate=1, catch_up_interval=12),
    Timing(catch_up_interval=7),
)

SNAPSHOT_MARGIN = 64
COMMIT_LATENCY  = 6
CAPTURE_LATENCY = 4
COMMIT_DONE_NS   = 6 * CORE_PERIOD_NS + 3 * APB_PERIOD_NS + 3 * CORE_PERIOD_NS + 3 * APB_PERIOD_NS
SNAPSHOT_DONE_NS = 4 * CORE_PERIOD_NS + 6 * APB_PERIOD_NS + 3 * CORE_PERIOD_NS + 3 * APB_PERIOD_NS
BUSY_SURE_NS     = 100.0
LOST_MARGIN_NS   = 10.0

# Bench timing: both clocks rise half a period after time 0. An APB
# operation waits for its core edge, starts its setup phase at the next APB
# falling edge, completes at the rising edge 30 ns later and releases the
# bus at the falling edge after that.
TRANSFER_COMPLETE_NS = 1.5 * APB_PERIOD_NS
TRANSFER_RELEASE_NS  = 2.0 * APB_PERIOD_NS
READY_AFTER_NS       = 2.0 * APB_PERIOD_NS

# Operations 8 and 9 start their setup phase at the falling edge at which
# apb_presetn rises, or whole apb_pclk cycles later, and complete no earlier
# than the fourth rising edge after the rise, the first that finds
# apb_pready high.
READY_EDGE_NS        = 3.5 * APB_PERIOD_NS


def core_edge_time(cycle, period_ns=CORE_PERIOD_NS):
    return (cycle + 0.5) * period_ns


def apb_falling_after(time_ns):
    return (math.floor(time_ns / APB_PERIOD_NS + 1e-9) + 1) * APB_PERIOD_NS


def apb_rising_after(time_ns):
    return apb_falling_after(time_ns - APB_PERIOD_NS / 2) + APB_PERIOD_NS / 2


def core_cycle_at(time_ns, period_ns=CORE_PERIOD_NS):
    return math.ceil(time_ns / period_ns - 0.5 - 1e-9)


def transfer_start(op_cycle, period_ns=CORE_PERIOD_NS):
    return apb_falling_after(core_edge_time(op_cycle, period_ns))


def nominal_commit_cycle(op_cycle, period_ns=CORE_PERIOD_NS):
    complete_ns = transfer_start(op_cycle, period_ns) + TRANSFER_COMPLETE_NS
    return core_cycle_at(complete_ns, period_ns) + COMMIT_LATENCY


def nominal_capture_cycle(op_cycle, period_ns=CORE_PERIOD_NS):
    complete_ns = transfer_start(op_cycle, period_ns) + TRANSFER_COMPLETE_NS
    return core_cycle_at(complete_ns, period_ns) + CAPTURE_LATENCY


def apb_reset_cycle(write_cycle, apb_cycles, period_ns=CORE_PERIOD_NS):
    # First operation cycle whose APB reset asserts at the falling edge that
    # ends the write's transfer, plus the given number of APB cycles.
    target = transfer_start(write_cycle, period_ns) + TRANSFER_RELEASE_NS + apb_cycles * APB_PERIOD_NS
    cycle = write_cycle
    while transfer_start(cycle, period_ns) < target:
        cycle += 1
    return cycle


def first_sample_after_reset(op_cycle, length):
    return op_cycle + length + 3

# ----------------------------------------------------------------
# APB side
# ----------------------------------------------------------------


@dataclass
class Handshake:
    kind: str
    ident: int
    start_ns: float
    complete_ns: float
    done_ns: float
    cycle: int
    config: Config = None
    uncertain: bool = False
    lost: bool = False


@dataclass
class ReadSpec:
    op: Op
    value: int = 0
    mask: int = 0xFFFFFFFF
    snapshot: int = None
    register: int = None


class ApbSide:
    """Runs the operations in bench order and turns them into core events."""

    def __init__(self, ops, period_ns=CORE_PERIOD_NS):
        self.period = period_ns
        self.ops = ops
        self.registers = dict(CONFIG_RESET)
        self.free_ns = 0.0
        self.free_exact = True
        self.bus_free_ns = 0.0
        self.releases = []
        self.commit = None
        self.commit_busy = False
        self.snapshot = None
        self.snapshot_busy = False
        self.snapshot_valid = False
        self.snapshot_lost = False
        self.status_known = True
        self.kept = None
        self.kept_known = True
        self.handshakes = []
        self.core_resets = []
        self.stalls = []
        self.offsets = []
        self.reads = []

    def run(self):
        self.releases = [transfer_start(op.cycle, self.period) + op.a * APB_PERIOD_NS
                         for op in self.ops if op.code == OP_APB_RESET]
        for op in self.ops:
            handler = {
                OP_WRITE:         self.write,
                OP_READ:          self.read,
                OP_CORE_RESET:    self.core_reset,
                OP_APB_RESET:     self.apb_reset,
                OP_RECORD_STALL:  self.stall,
                OP_POLL:          self.poll,
                OP_OFFSET_START:  self.offset,
                OP_RELEASE_WRITE: self.write,
                OP_RELEASE_READ:  self.read,
            }[op.code]
            handler(op)
        return self

    def start_time(self, op, needs_exact=False):
        own = transfer_start(op.cycle, self.period)
        start = apb_falling_after(max(core_edge_time(op.cycle, self.period), self.free_ns))
        if needs_exact and start != own:
            raise CaseError(f"cycle {op.cycle}: {op.note or 'handshake'} waits behind another operation")
        return start

    def release_start(self, op):
        # The bench waits for the next rise of apb_presetn, so the previous
        # transfer must have left the bus before it.
        edge_ns = core_edge_time(op.cycle, self.period)
        release_ns = next((r for r in self.releases if r > edge_ns), None)
        if release_ns is None:
            raise CaseError(f"cycle {op.cycle}: no APB reset ends after a transfer at release")
        if self.bus_free_ns >= release_ns:
            raise CaseError(f"cycle {op.cycle}: transfer at release waits behind another operation")
        start = release_ns + (op.a >> SETUP_SHIFT) * APB_PERIOD_NS
        return start, max(start + TRANSFER_COMPLETE_NS, release_ns + READY_EDGE_NS)

    def transfer(self, op, needs_exact=False):
        if op.code in RELEASE_CODES:
            start, complete = self.release_start(op)
        else:
            start = self.start_time(op, needs_exact)
            complete = start + TRANSFER_COMPLETE_NS
        self.free_ns = complete + TRANSFER_RELEASE_NS - TRANSFER_COMPLETE_NS
        self.bus_free_ns = self.free_ns
        self.free_exact = True
        return start, complete

    def overlaps(self, handshake, begin_ns, end_ns):
        return handshake is not None and begin_ns <= handshake.done_ns + 2 * APB_PERIOD_NS \
            and end_ns >= handshake.complete_ns

    # register writes

    def write(self, op):
        address = op.a & 0xFFC
        starts_handshake = ((address == COMMIT and not self.commit_busy)
                            or (address == SNAPSHOT and not self.snapshot_busy))
        start_ns, complete_ns = self.transfer(op, needs_exact=starts_handshake)
        error = 0
        if address == COMMIT:
            if self.commit_busy:
                self.require_busy(op, self.commit, start_ns)
                error = 1
            elif op.b & 1:
                config = Config.from_registers(self.registers)
                cycle = core_cycle_at(complete_ns, self.period) + COMMIT_LATENCY
                self.commit = Handshake("commit", len(self.handshakes), start_ns, complete_ns,
                                        complete_ns + COMMIT_DONE_NS, cycle, config)
                self.handshakes.append(self.commit)
                self.commit_busy = True
        elif address == SNAPSHOT:
            if self.snapshot_busy:
                self.require_busy(op, self.snapshot, start_ns)
                error = 1
            elif op.b & 1:
                cycle = core_cycle_at(complete_ns, self.period) + CAPTURE_LATENCY
                self.snapshot = Handshake("snapshot", len(self.handshakes), start_ns, complete_ns,
                                          complete_ns + SNAPSHOT_DONE_NS, cycle)
                self.handshakes.append(self.snapshot)
                self.snapshot_busy = True
                self.snapshot_valid = False
                self.snapshot_lost = False
        elif address in CONFIG_MASK:
            if self.commit_busy:
                self.require_busy(op, self.commit, start_ns)
                error = 1
            elif not field_in_range(address, op.b):
                error = 1
            else:
                self.registers[address] = op.b & CONFIG_MASK[address]
        op.c = error

    def require_busy(self, op, handshake, start_ns):
        if start_ns > handshake.complete_ns + BUSY_SURE_NS:
            raise CaseError(f"cycle {op.cycle}: write while busy is too late to be sure of BUSY")

    # register reads

    def read(self, op):
        address = op.a & 0xFFC
        start_ns, _ = self.transfer(op)
        spec = ReadSpec(op)
        if address == ID:
            spec.value = ID_VALUE
        elif address in CONFIG_MASK:
            spec.value = self.registers[address]
        elif address == COMMIT:
            if self.commit_busy and start_ns <= self.commit.complete_ns + BUSY_SURE_NS:
                spec.value = 1
            elif self.commit_busy:
                spec.value, spec.mask = 1, 0
            else:
                spec.value = 0
        elif address == SNAPSHOT:
            if self.snapshot_busy:
                spec.value, spec.mask = 1, 0
                if start_ns <= self.snapshot.complete_ns + BUSY_SURE_NS:
                    spec.value = 1 | (int(self.snapshot_valid) << 1) | (int(self.snapshot_lost) << 2)
                    spec.mask = 0x7
            elif self.status_known:
                spec.value = (int(self.snapshot_valid) << 1) | (int(self.snapshot_lost) << 2)
            else:
                spec.mask = 0
        elif address in SNAPSHOT_REGISTERS:
            if self.snapshot_busy and start_ns > self.snapshot.complete_ns + BUSY_SURE_NS:
                spec.mask = 0
            elif not self.kept_known:
                spec.mask = 0
            elif self.kept is not None:
                spec.snapshot, spec.register = self.kept, address
        else:
            spec.value = 0
        self.reads.append(spec)

    def poll(self, op):
        address = op.a & 0xFFC
        start = self.start_time(op)
        done_ns = start
        if address == COMMIT and self.commit is not None:
            done_ns = max(done_ns, self.commit.done_ns)
        if address == SNAPSHOT and self.snapshot is not None:
            done_ns = max(done_ns, self.snapshot.done_ns)
        self.free_ns = apb_falling_after(done_ns) + 3 * APB_PERIOD_NS
        self.bus_free_ns = self.free_ns
        self.free_exact = False
        if address == COMMIT and (op.b & 1) and (op.c & 1) == 0:
            if self.commit_busy:
                self.registers[CONTROL] &= ~2
            self.commit_busy = False
        if address == SNAPSHOT and (op.b & 1) and (op.c & 1) == 0 and self.snapshot_busy:
            self.snapshot_busy = False
            if self.snapshot.lost:
                self.snapshot_lost = True
                self.status_known = True
            elif self.snapshot.uncertain:
                self.status_known = False
                self.kept_known = False
            else:
                self.snapshot_valid = True
                self.status_known = True
                self.kept = self.snapshot.ident
                self.kept_known = True

    # resets and bench controls

    def mark_uncertain(self, begin_ns, end_ns):
        # A cut handshake may be answered again after the reset, so a poll
        # on it can last a whole handshake past the reset's end.
        for handshake in (self.commit, self.snapshot):
            if self.overlaps(handshake, begin_ns, end_ns):
                handshake.uncertain = True
                length = COMMIT_DONE_NS if handshake.kind == "commit" else SNAPSHOT_DONE_NS
                handshake.done_ns = max(handshake.done_ns, end_ns + length)

    def keep_check(self, handshake):
        # The core raises the acknowledge at its third edge after the write
        # completes. The APB side keeps the capture only if the acknowledge is
        # still high at the three edges after the first one that samples it.
        acknowledge_ns = core_edge_time(core_cycle_at(handshake.complete_ns, self.period) + 2,
                                        self.period)
        first_ns = apb_rising_after(acknowledge_ns)
        return first_ns, first_ns + 3 * APB_PERIOD_NS

    def core_reset(self, op):
        begin_ns = (op.cycle + 1) * self.period
        end_ns = core_edge_time(first_sample_after_reset(op.cycle, op.a), self.period)
        cut = self.overlaps(self.commit, begin_ns, end_ns)

        # A reset well inside the keep check drops the acknowledge under it
        lost = False
        snapshot = self.snapshot if self.snapshot_busy else None
        if snapshot is not None and not snapshot.uncertain:
            first_ns, last_ns = self.keep_check(snapshot)
            lost = snapshot.lost or first_ns + LOST_MARGIN_NS < begin_ns < last_ns - LOST_MARGIN_NS
        self.mark_uncertain(begin_ns, end_ns)
        if lost:
            snapshot.uncertain = False
            snapshot.lost = True
        self.core_resets.append((op, cut))

    def apb_reset(self, op):
        begin_ns = transfer_start(op.cycle, self.period)
        release_ns = begin_ns + op.a * APB_PERIOD_NS
        end_ns = release_ns + READY_AFTER_NS
        if op.cycle > 0 and self.free_ns > begin_ns:
            raise CaseError(f"cycle {op.cycle}: APB reset while an APB transfer may be in flight")
        interrupted = self.snapshot_busy and self.overlaps(self.snapshot, begin_ns, end_ns)
        self.mark_uncertain(begin_ns, end_ns)
        self.registers = dict(CONFIG_RESET)
        self.commit_busy = False
        self.snapshot_busy = False
        self.snapshot_valid = False
        self.snapshot_lost = False
        self.kept = None
        self.status_known = not interrupted
        self.kept_known = not interrupted
        self.free_ns = max(self.free_ns, end_ns - APB_PERIOD_NS)
        self.free_exact = True

    def stall(self, op):
        self.stalls.append(op)

    def offset(self, op):
        self.offsets.append(op.cycle)

# ----------------------------------------------------------------
# Core side
# ----------------------------------------------------------------


class Core:
    def __init__(self, samples, apb, timing, watch):
        self.samples = samples
        self.lines = len(samples)
        self.timing = timing
        self.watch = watch
        self.history = {}
        self.events = {}
        for handshake in apb.handshakes:
            if handshake.kind == "commit":
                self.events.setdefault(handshake.cycle + timing.commit_offset, []).append(handshake)
            else:
                self.events.setdefault(handshake.cycle, []).append(handshake)
        self.resets = {op.cycle: (op.a, cut) for op, cut in apb.core_resets}
        self.ready = [True] * (self.lines + 1)
        for op in apb.stalls:
            for cycle in range(op.cycle + 1, min(op.cycle + op.a + 1, self.lines + 1)):
                self.ready[cycle] = False
        self.prefix = [[0] * (self.lines + 1) for _ in range(REGIONS)]
        self.totals = [0] * self.lines
        self.any_active = [False] * self.lines
        self.pulse_open = [False] * self.lines
        self.candidate_busy = [False] * self.lines
        self.scan_busy = [False] * self.lines
        self.commits = []
        self.delivered = []
        self.candidates = []
        self.captures = {}
        self.regions = [0] * REGIONS
        self.clear(self.lines)

    def clear(self, first_line):
        self.first_line = first_line
        self.front_end = FrontEnd()
        self.shadow = Config()
        self.enabled = False
        self.uncertain = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.line_base = first_line
        self.time_base = 0
        self.epoch = getattr(self, "epoch", 0) + 1
        self.guard_start = first_line
        self.guard_end = first_line + self.shadow.pretrigger
        self.open = None
        self.blocked = False
        self.previous_end = None
        self.in_transit = {}
        self.holding = None
        self.holding_cycle = 0
        self.classifier_free = 0
        self.writes = {}
        self.queue = deque()
        self.unscanned = deque()
        self.engine = None
        self.catch_up = False
        self.decided = None
        self.output = deque()
        self.reference = {}
        self.last_time = 0

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    def timestamp(self, line):
        return (self.time_base + line - self.line_base) & TIME_MASK

    def run(self):
        deferred = []
        for cycle in range(self.lines):
            # The core answers a request that is still high once it leaves
            # reset, so a commit that comes due during the reset waits.
            events = self.events.get(cycle, [])
            if deferred and cycle >= self.first_line:
                events, deferred = deferred + events, []
            for handshake in events:
                if handshake.kind == "snapshot":
                    if cycle >= self.first_line:
                        self.captures[handshake.ident] = cycle
                elif cycle < self.first_line:
                    if not handshake.uncertain:
                        deferred.append(handshake)
                else:
                    self.apply_commit(cycle, handshake)
            running = cycle >= self.first_line
            if running:
                self.process_line(cycle)
            for r in range(REGIONS):
                self.prefix[r][cycle + 1] = self.prefix[r][cycle] + (self.regions[r] if running else 0)
            if running:
                self.back_end(cycle)
                self.pulse_open[cycle] = self.open is not None
                self.candidate_busy[cycle] = bool(self.holding is not None or self.writes or self.in_transit)
                self.scan_busy[cycle] = self.undecided_in_flight()
            if cycle in self.watch:
                self.history[cycle] = self.status(cycle)
            if cycle in self.resets:
                length, cut = self.resets[cycle]
                self.core_reset(cycle, length, cut)
        for cycle, old, new in self.commits:
            self.check_commit(cycle, old, new)
        return self

    # commits

    def apply_commit(self, cycle, handshake):
        config = handshake.config
        if handshake.uncertain:
            if self.open is not None or self.holding is not None or self.writes or self.in_transit:
                raise CaseError(f"cycle {cycle}: a commit of unknown outcome meets pulse activity")
            if len({self.shadow.k, config.k, Config().k}) != 1:
                raise CaseError(f"cycle {cycle}: a commit of unknown outcome could change K")
            self.uncertain = True
            return
        old = self.shadow
        self.commits.append((cycle, old, config))
        if config.k != old.k:
            self.check_baselines_settled(cycle)
        changed_lookback = config.lookback != old.lookback
        if self.open is not None and (changed_lookback or not config.enable):
            self.open = None
            self.count("aborted")
        if changed_lookback:
            self.guard_start = cycle
            self.guard_end = cycle + config.pretrigger
            self.previous_end = None
        self.shadow = config
        self.enabled = config.enable
        self.uncertain = False
        if config.load_time:
            self.load_time(cycle, config.time_load)

    def check_baselines_settled(self, cycle):
        # A change of K moves a baseline only if it is off its sample, so
        # the samples must hold still around the commit.
        first = max(cycle - 16, self.first_line)
        reference = self.samples[first]
        for line in range(first, min(cycle + 17, self.lines)):
            if self.samples[line] != reference:
                raise CaseError(f"cycle {cycle}: K changes while samples move (line {line})")
        if any(b != (x << 8) for b, x in zip(self.front_end.baseline, reference)):
            raise CaseError(f"cycle {cycle}: K changes while a baseline is off its sample")

    def check_commit(self, cycle, old, new):
        lines = range(max(cycle - 16, self.first_line), min(cycle + 17, self.lines))
        if old.front_end_fields() != new.front_end_fields():
            if any(self.any_active[line] for line in lines):
                raise CaseError(f"cycle {cycle}: front-end fields change next to an active channel")
        if old.finder_fields() != new.finder_fields():
            floor = min(old.start_threshold, new.start_threshold, old.end_threshold, new.end_threshold)
            if any(self.pulse_open[line] or self.totals[line] >= floor for line in lines):
                raise CaseError(f"cycle {cycle}: pulse-finder fields change next to a pulse")
        if (old.ratio, old.asymmetry) != (new.ratio, new.asymmetry):
            if any(self.candidate_busy[line] for line in lines):
                raise CaseError(f"cycle {cycle}: classifier fields change next to a candidate")
        if (old.drift_min, old.drift_max) != (new.drift_min, new.drift_max):
            if any(self.scan_busy[line] for line in lines):
                raise CaseError(f"cycle {cycle}: drift window changes next to a scan")

    def load_time(self, cycle, value):
        discarded = 0
        if self.open is not None:
            discarded += 1
            self.open = None
        for group in self.in_transit.values():
            discarded += len(group)
        if self.holding is not None:
            discarded += 1
        discarded += len(self.writes)
        discarded += len(self.unscanned)
        if self.engine is not None and self.engine["stage"] == "push":
            raise CaseError(f"cycle {cycle}: timestamp load meets a pair record waiting for the output")
        self.count("discarded", discarded)
        for entry in self.queue:
            entry.fate = "emptied"
        self.in_transit = {}
        self.holding = None
        self.writes = {}
        self.queue.clear()
        self.unscanned.clear()
        self.engine = None
        self.previous_end = None
        self.line_base = cycle
        self.time_base = value
        self.epoch += 1

    # core reset

    def core_reset(self, cycle, length, cut):
        for entry in self.queue:
            entry.fate = "reset"
        if self.output or (self.engine is not None and len(self.engine["matches"]) == 1):
            raise CaseError(f"cycle {cycle}: core reset meets a pair record in flight")
        self.clear(first_sample_after_reset(cycle, length))
        self.uncertain = cut

    # sample path

    def process_line(self, line):
        outputs = self.front_end.step(self.samples[line], self.shadow)
        self.regions = region_sums(outputs)
        total = sum(self.regions)
        self.totals[line] = total
        self.any_active[line] = any(self.front_end.active)
        self.last_time = self.timestamp(line)
        if self.uncertain and max(self.front_end.amplitude) > 10:
            raise CaseError(f"line {line}: pulse activity while the configuration is unknown")
        self.pulse_finder(line, total)

    def pulse_finder(self, line, total):
        config = self.shadow
        if self.open is not None:
            pulse = self.open
            if total < config.end_threshold:
                self.close(line, False)
            elif line - pulse["start"] >= config.max_width:
                self.close(line, True)
                self.blocked = True
            elif line < pulse["start"] + config.prompt_length:
                pulse["prompt"] += total
            return
        if self.blocked:
            if total < config.end_threshold:
                self.blocked = False
            return
        if total >= config.start_threshold and self.enabled and line >= self.guard_end:
            self.open = {"start": line, "prompt": total, "pretrigger": config.pretrigger}

    def close(self, line, long):
        pulse = self.open
        self.open = None
        start = pulse["start"]
        first = start - pulse["pretrigger"]
        if first < self.guard_start:
            raise CaseError(f"line {line}: window reaches before the guard start")
        sums = [self.prefix[r][line] - self.prefix[r][first] for r in range(REGIONS)]
        overlap = self.previous_end is not None and first < self.previous_end
        self.previous_end = line
        candidate = Candidate(start_line=start, end_line=line, start=self.timestamp(start),
                              width=line - start, regions=tuple(min(s, INTEGRAL_MAX) for s in sums),
                              region_saturated=any(s > INTEGRAL_MAX for s in sums),
                              prompt=pulse["prompt"], overlap=overlap, long=long)
        self.candidates.append(candidate)
        arrival = line + self.timing.close_latency
        self.in_transit.setdefault(arrival, []).append(candidate)

    # holding register, classifier, queue and pairing

    def back_end(self, cycle):
        self.record_port(cycle)
        self.accept(cycle)
        for candidate in self.in_transit.pop(cycle, ()):
            if self.holding is None:
                self.holding = candidate
                self.holding_cycle = cycle
            else:
                candidate.fate = "drop_busy"
                self.count("drop_busy")
        if self.timing.hold_latency == 0:
            self.accept(cycle)
        self.reference[cycle] = (self.epoch, self.reference_time())
        candidate = self.writes.pop(cycle, None)
        if candidate is not None:
            self.queue_write(candidate)
            self.engine_step(cycle, False)
        else:
            self.retire(cycle)
            self.engine_step(cycle, True)

    def accept(self, cycle):
        if self.holding is None or cycle < self.classifier_free:
            return
        if cycle < self.holding_cycle + self.timing.hold_latency:
            return
        candidate = self.holding
        self.holding = None
        candidate.classify(self.shadow.ratio, self.shadow.asymmetry)
        self.writes[cycle + self.timing.classifier_latency] = candidate
        self.classifier_free = cycle + CLASSIFIER_INTERVAL

    def queue_write(self, candidate):
        if len(self.queue) >= QUEUE_DEPTH:
            candidate.fate = "drop_full"
            self.count("drop_full")
            return
        candidate.fate = "queued"
        self.queue.append(candidate)
        self.count("candidates")
        if not candidate.s1:
            self.unscanned.append(candidate)

    def reference_time(self):
        if self.unscanned:
            return self.unscanned[0].start
        pending = []
        if self.open is not None:
            pending.append(self.open["start"])
        for group in self.in_transit.values():
            pending.extend(c.start_line for c in group)
        if self.holding is not None:
            pending.append(self.holding.start_line)
        pending.extend(c.start_line for c in self.writes.values())
        if pending:
            return self.timestamp(min(pending))
        return self.last_time

    def waiting_pairs(self):
        # S1s of decided pairs whose record has not yet entered the output's
        # two places. Each stays queued, so the ring stops at it.
        held = [record[3] for record in list(self.output)[RECORD_PLACES:]]
        if self.engine is not None and self.engine["stage"] == "push":
            held.append(self.engine["matches"][0])
        return held

    def retire(self, cycle):
        epoch, reference = self.reference.get(cycle - self.timing.retire_lag, (None, 0))
        if epoch != self.epoch:
            return
        held = self.waiting_pairs()
        for _ in range(self.timing.retire_rate):
            if not self.queue:
                return
            head = self.queue[0]
            if any(head is s1 for s1 in held):
                return
            age = time_difference(reference, head.start)
            if age >= 1 << 31 or age <= self.shadow.drift_max:
                return
            if not head.s1 and not head.scanned:
                raise CaseError(f"cycle {cycle}: an unscanned S2 became retirable")
            self.queue.popleft()
            head.fate = "retired"

    def engine_step(self, cycle, free):
        if not self.ready[cycle]:
            self.catch_up = True
        elif not self.unscanned and self.engine is None:
            self.catch_up = False
        if self.engine is None:
            if not self.unscanned:
                return
            self.engine = self.start_scan(self.unscanned[0])
        engine = self.engine
        if engine["stage"] == "scan":
            if free:
                engine["work"] -= self.timing.scan_rate
            if engine["work"] > 0 or self.held_back(cycle):
                return
            self.decided = cycle
            matches = engine["matches"]
            if len(matches) != 1:
                self.mark_scanned(engine["target"])
                self.engine = None
                return
            engine["record"] = pair_record(matches[0], engine["target"])
            engine["stage"] = "push"
            if self.timing.early_scan_mark:
                self.mark_scanned(engine["target"])
        if len(self.output) < self.timing.output_records:
            self.output.append([engine["record"], 0, engine["target"], engine["matches"][0]])
            if self.timing.pairs_at_push:
                self.count("pairs")
            self.mark_scanned(engine["target"])
            self.engine = None
            self.decided = cycle

    def undecided_in_flight(self):
        # A decided pair waiting for the output no longer reads the drift
        # window, so it alone does not hold back a window change.
        waiting = None
        if self.engine is not None:
            if self.engine["stage"] != "push":
                return True
            waiting = self.engine["target"]
        return any(s2 is not waiting for s2 in self.unscanned)

    def held_back(self, cycle):
        interval = self.timing.catch_up_interval
        if not self.catch_up or interval == 0 or self.decided is None:
            return False
        return cycle < self.decided + interval

    def start_scan(self, target):
        config = self.shadow
        matches = []
        examined = 0
        for entry in self.queue:
            if entry is target:
                break
            drift = time_difference(target.start, entry.start)
            if drift > config.drift_max:
                continue
            examined += 1
            if entry.s1 and config.drift_min <= drift:
                matches.append(entry)
        work = math.ceil((examined + 1) / self.timing.scan_rate) * self.timing.scan_rate
        return {"stage": "scan", "target": target, "matches": matches, "work": work}

    def mark_scanned(self, target):
        if target.scanned:
            return
        target.scanned = True
        self.unscanned.remove(target)

    def record_port(self, cycle):
        if not self.output or not self.ready[cycle]:
            return
        record = self.output[0]
        record[1] += 1
        if record[1] == 2:
            self.output.popleft()
            self.delivered.append((record[0], cycle, record[2], record[3]))
            if not self.timing.pairs_at_push:
                self.count("pairs")

    # snapshot contents

    def status(self, cycle):
        running = cycle >= self.first_line
        guard = running and self.guard_start <= cycle < self.guard_end
        word = (int(self.enabled) | (int(guard) << 1) | (int(self.open is not None) << 2)
                | (len(self.queue) << 4))
        time = self.timestamp(max(cycle - PIPELINE_DEPTH, self.first_line)) if running else 0
        values = {
            SNAP_TIMESTAMP:  time,
            SNAP_CANDIDATES: self.counters["candidates"],
            SNAP_PAIRS:      self.counters["pairs"],
            SNAP_DROP_BUSY:  self.counters["drop_busy"],
            SNAP_DROP_FULL:  self.counters["drop_full"],
            SNAP_ABORTED:    self.counters["aborted"],
            SNAP_DISCARDED:  self.counters["discarded"],
            SNAP_STATUS:     word,
        }
        return values, self.uncertain


# ----------------------------------------------------------------
# Case evaluation
# ----------------------------------------------------------------

STATUS_FIELDS = ((0x1, 0), (0x2, 1), (0x4, 2), (0x1FF0, 4))


def prefix_mask(values, width_mask):
    first = values[0]
    difference = 0
    for value in values:
        difference |= value ^ first
    if difference == 0:
        return width_mask
    return width_mask & ~((1 << difference.bit_length()) - 1)


def snapshot_mask(register, values, uncertain_enable):
    if register == SNAP_TIMESTAMP:
        return prefix_mask(values, TIME_MASK)
    if register != SNAP_STATUS:
        return prefix_mask(values, COUNTER_MAX) | (TIME_MASK & ~COUNTER_MAX)
    mask = TIME_MASK
    for field_mask, shift in STATUS_FIELDS:
        field_values = [(v & field_mask) >> shift for v in values]
        stable = prefix_mask(field_values, field_mask >> shift) << shift
        mask &= ~field_mask | stable
    if uncertain_enable:
        mask &= ~1
    return mask


def normalised_records(core, offsets):
    epochs = []
    for beats, cycle, _, _ in core.delivered:
        epoch = sum(1 for o in offsets if o <= cycle)
        epochs.append((epoch, beats))
    base = {}
    result = []
    for epoch, (beat0, beat1) in epochs:
        if epoch > 0:
            if epoch not in base:
                base[epoch] = beat0 & TIME_MASK
            beat0 = (beat0 & ~TIME_MASK) | ((beat0 - base[epoch]) & TIME_MASK)
        result.append((epoch, beat0, beat1))
    return result


@dataclass
class CaseResult:
    records: list
    ops: list
    core: Core
    apb: ApbSide
    masked_reads: list = field(default_factory=list)


def evaluate(samples, ops, period_ns=CORE_PERIOD_NS, corners=TIMING_CORNERS):
    ops = sorted(ops, key=lambda op: op.cycle)
    apb = ApbSide(ops, period_ns).run()
    watch = set()
    for handshake in apb.handshakes:
        if handshake.kind == "snapshot":
            watch.update(range(handshake.cycle - SNAPSHOT_MARGIN, handshake.cycle + SNAPSHOT_MARGIN + 1))
    cores = [Core(samples, apb, timing, watch).run() for timing in corners]
    nominal = cores[0]

    # records must not depend on timing
    reference = normalised_records(nominal, apb.offsets)
    for timing, core in zip(corners[1:], cores[1:]):
        other = normalised_records(core, apb.offsets)
        if other != reference:
            index = next((i for i, (a, b) in enumerate(zip(reference, other)) if a != b),
                         min(len(reference), len(other)))
            raise CaseError(f"records depend on timing ({timing}): first difference at record {index}, "
                            f"{len(reference)} against {len(other)} records")

    # snapshot reads with masks from every corner and capture cycle
    masked = []
    for spec in apb.reads:
        if spec.snapshot is not None:
            handshake = apb.handshakes[spec.snapshot]
            values = []
            uncertain = False
            for core in cores:
                capture = core.captures.get(handshake.ident)
                if capture is None:
                    raise CaseError(f"snapshot {handshake.ident} was never captured")
                for cycle in range(capture - SNAPSHOT_MARGIN, capture + SNAPSHOT_MARGIN + 1):
                    if cycle in core.history:
                        contents, unknown = core.history[cycle]
                        values.append(contents[spec.register])
                        uncertain |= unknown
            spec.value = nominal.history[nominal.captures[handshake.ident]][0][spec.register]
            spec.mask = snapshot_mask(spec.register, values, uncertain)
        spec.op.b = spec.value & spec.mask
        spec.op.c = spec.mask
        if spec.mask != TIME_MASK:
            masked.append(spec)

    records = [beats for beats, _, _, _ in nominal.delivered]
    return CaseResult(records=records, ops=ops, core=nominal, apb=apb, masked_reads=masked)
