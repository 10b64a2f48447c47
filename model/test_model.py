# ----------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import firetail_model as model
from firetail_model import Candidate, Config, FrontEnd, Op


def candidate(regions, prompt, start=0, width=1, overlap=False, long=False):
    return Candidate(start_line=0, end_line=width, start=start, width=width,
                     regions=tuple(min(r, model.INTEGRAL_MAX) for r in regions),
                     region_saturated=any(r > model.INTEGRAL_MAX for r in regions),
                     prompt=prompt, overlap=overlap, long=long)


def run_front_end(config, rows):
    front_end = FrontEnd()
    outputs = []
    baselines = []
    for row in rows:
        outputs.append(front_end.step(row, config)[0])
        baselines.append(front_end.baseline[0])
    return outputs, baselines


def channel_rows(values, rest=2000):
    return [[value] + [rest] * 31 for value in values]

# ----------------------------------------------------------------
# Front end
# ----------------------------------------------------------------


class FrontEndTest(unittest.TestCase):
    def test_baseline_update(self):
        # (2000 << 8) - 524288 = -12288, >>> 4 = -768
        self.assertEqual(model.baseline_update(524288, 2000, 4), 523520)

    def test_baseline_update_rounds_toward_minus_infinity(self):
        # (100 << 8) - 25601 = -1, and -1 >>> 2 is -1, not 0
        self.assertEqual(model.baseline_update(25601, 100, 2), 25600)

    def test_baseline_update_small_positive_step_is_lost(self):
        self.assertEqual(model.baseline_update(25597, 100, 2), 25597)

    def test_amplitude_is_clamped(self):
        self.assertEqual(model.amplitude(524288, 2000), 48)
        self.assertEqual(model.amplitude(524288, 2100), 0)
        self.assertEqual(model.amplitude(4095 * 256 + 255, 0), 4095)

    def test_first_sample_primes_the_baseline(self):
        outputs, baselines = run_front_end(Config(k=4, channel_threshold=40), channel_rows([1234]))
        self.assertEqual(outputs, [0])
        self.assertEqual(baselines, [1234 << 8])

    def test_hold_and_freeze(self):
        # hit at 1900 (y 100) loads the hold with 2; y 10 and 5 stay in the
        # output and the baseline stays frozen; the third sample after the
        # hit is inactive and updates: (1995 << 8) - 512000 = -1280, >>> 4 = -80
        config = Config(k=4, hold=2, channel_threshold=40, max_width=16)
        outputs, baselines = run_front_end(config, channel_rows([2000, 1900, 1990, 1995, 1995]))
        self.assertEqual(outputs, [0, 100, 10, 5, 0])
        self.assertEqual(baselines, [512000, 512000, 512000, 512000, 511920])

    def test_pulse_length_limit_releases_the_baseline(self):
        # 16 active samples stay frozen, the 17th updates:
        # (1900 << 8) - 512000 = -25600, >>> 4 = -1600; then y = 1993 - 1900
        config = Config(k=4, hold=0, channel_threshold=40, max_width=16)
        outputs, baselines = run_front_end(config, channel_rows([2000] + [1900] * 18))
        self.assertEqual(baselines[16], 512000)
        self.assertEqual(baselines[17], 510400)
        self.assertEqual(outputs[17], 100)
        self.assertEqual(outputs[18], 93)

# ----------------------------------------------------------------
# Pulse window
# ----------------------------------------------------------------


def window_case():
    # Channel 0 goes 400 and 250 below 2000 at lines 250 and 251. Region 1
    # has 80 at line 241 (t_start - P with L = 16) and region 2 has 80 at
    # line 240. Region 5 has 55 at line 252, which closes the pulse.
    rows = [[2000] * 32 for _ in range(320)]
    rows[250][0] = 1600
    rows[251][0] = 1750
    rows[241][5] = 1920
    rows[240][9] = 1920
    rows[252][20] = 1945
    config = Config(enable=True, k=4, hold=0, channel_threshold=50, start_threshold=200,
                    end_threshold=60, lookback=16, prompt_length=4, ratio=128, asymmetry=0,
                    drift_min=0, drift_max=100, max_width=256)
    ops = [Op(0, model.OP_CORE_RESET, 4), Op(0, model.OP_APB_RESET, 4)]
    cycle = 24
    for address, value in config.registers().items():
        ops.append(Op(cycle, model.OP_WRITE, address, value))
        cycle += 10
    ops.append(Op(cycle, model.OP_WRITE, model.COMMIT, 1))
    return model.evaluate(rows, ops)


class WindowTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.result = window_case()

    def test_one_candidate(self):
        self.assertEqual(len(self.result.core.candidates), 1)

    def test_window_edges(self):
        pulse = self.result.core.candidates[0]
        self.assertEqual(pulse.start_line, 250)
        self.assertEqual(pulse.width, 2)
        self.assertEqual(pulse.regions, (650, 80, 0, 0, 0, 0, 0, 0))
        self.assertEqual(pulse.prompt, 650)

    def test_timestamp_counts_from_third_edge_after_reset(self):
        self.assertEqual(self.result.core.candidates[0].start, 250 - 7)

    def test_classified_s1(self):
        pulse = self.result.core.candidates[0]
        self.assertTrue(pulse.s1)
        self.assertTrue(pulse.gas)
        self.assertEqual(pulse.bright, 0)

# ----------------------------------------------------------------
# Classifier and records
# ----------------------------------------------------------------


class ClassifierTest(unittest.TestCase):
    def test_wide_sums_make_a_gas_s2(self):
        pulse = candidate((8_000_000,) * 4 + (5_000_000,) * 4, prompt=208_000)
        pulse.classify(ratio=100, asymmetry=40)
        self.assertFalse(pulse.s1)
        self.assertTrue(pulse.gas)
        self.assertTrue(pulse.saturated)
        self.assertEqual((pulse.top, pulse.bottom), (0xFFFFFF, 0xFFFFFF))

    def test_s1_compare_includes_equality(self):
        pulse = candidate((1000, 0, 0, 0, 0, 0, 0, 0), prompt=500)
        pulse.classify(ratio=128, asymmetry=0)
        self.assertTrue(pulse.s1)
        pulse.classify(ratio=129, asymmetry=0)
        self.assertFalse(pulse.s1)

    def test_gas_compare_is_strict(self):
        # (750 - 250) * 256 = 128000 = 128 * 1000
        pulse = candidate((750, 0, 0, 0, 250, 0, 0, 0), prompt=0)
        pulse.classify(ratio=0, asymmetry=128)
        self.assertFalse(pulse.gas)
        pulse.classify(ratio=0, asymmetry=127)
        self.assertTrue(pulse.gas)

    def test_brightest_takes_lowest_index_on_tie(self):
        pulse = candidate((5, 9, 9, 1, 50, 0, 0, 0), prompt=0)
        pulse.classify(ratio=0, asymmetry=0)
        self.assertEqual(pulse.bright, 1)

    def test_pair_record_layout(self):
        # drift 5 - 0xFFFFFFF0 = 21 across the wrap; S1 GAS and OVERLAP,
        # S2 LONG and SATURATED, bright 3; S2 area saturates at 24 bits
        first = candidate((0,) * 8, prompt=0, start=0xFFFFFFF0, overlap=True)
        first.gas, first.top, first.bottom = True, 1000, 500
        second = candidate((0,) * 8, prompt=0, start=5, width=64, long=True)
        second.saturated, second.bright, second.top, second.bottom = True, 3, 0xFFFFFF, 10
        self.assertEqual(model.pair_record(first, second), (0x0F14001500000005, 0x0040FFFFFF0005DC))


# ----------------------------------------------------------------
# Pairing engine
# ----------------------------------------------------------------


def decision_cycles(interval):
    # Five S2s 8 samples apart with no S1 ahead, rec_ready low in cycles 1
    # to 10. S2 k scans k entries and itself, one per free cycle.
    rows = [[2000] * 32 for _ in range(64)]
    core = model.Core(rows, model.ApbSide([]).run(), model.Timing(catch_up_interval=interval), set())
    core.ready[1:11] = [False] * 10
    for start in range(0, 40, 8):
        entry = candidate((0,) * 8, prompt=0, start=start)
        core.queue.append(entry)
        core.unscanned.append(entry)
    decided = []
    for cycle in range(64):
        waiting = len(core.unscanned)
        core.engine_step(cycle, True)
        if len(core.unscanned) < waiting:
            decided.append(cycle)
    return decided


class EngineTest(unittest.TestCase):
    def test_backlog_at_full_speed(self):
        self.assertEqual(decision_cycles(0), [0, 2, 5, 9, 14])

    def test_slow_catch_up_after_a_stall(self):
        self.assertEqual(decision_cycles(12), [0, 12, 24, 36, 48])
        self.assertEqual(decision_cycles(7), [0, 7, 14, 21, 28])


def waiting_pair():
    # S1 at 800 and S2 at 950 decided as a pair, the output full, then a
    # window of 20 to 90. The reference is the S2's start, so the S1 is
    # 150 samples older than it and due by the new DRIFT_MAX.
    rows = [[2000] * 32 for _ in range(8)]
    core = model.Core(rows, model.ApbSide([]).run(), model.NOMINAL, set())
    s1 = candidate((4000,) + (0,) * 7, prompt=4000, start=800)
    s1.s1 = True
    s2 = candidate((40000,) + (0,) * 7, prompt=8000, start=950, width=20)
    core.queue.extend([s1, s2])
    core.unscanned.append(s2)
    core.engine = core.start_scan(s2)
    core.engine["work"] = 0
    core.ready = [False] * 8
    core.output.extend([[(0, 0), 0, None, None]] * model.RECORD_PLACES)
    core.engine_step(0, True)
    core.shadow = Config(drift_min=20, drift_max=90)
    for cycle in range(8):
        core.reference[cycle] = (core.epoch, 950)
    return core, s1


class WaitingPairTest(unittest.TestCase):
    def test_s1_of_a_waiting_pair_stays_queued(self):
        core, s1 = waiting_pair()
        self.assertEqual(core.engine["stage"], "push")
        core.retire(4)
        self.assertIs(core.queue[0], s1)

    def test_s1_retires_once_the_record_is_in_the_output(self):
        core, s1 = waiting_pair()
        core.output.popleft()
        core.engine_step(5, True)
        core.retire(6)
        self.assertEqual(s1.fate, "retired")

    def test_window_change_next_to_a_waiting_pair(self):
        core, _ = waiting_pair()
        self.assertFalse(core.undecided_in_flight())
        later = candidate((0,) * 8, prompt=0, start=1000)
        core.queue.append(later)
        core.unscanned.append(later)
        self.assertTrue(core.undecided_in_flight())

    def test_window_change_next_to_a_scan(self):
        core, _ = waiting_pair()
        core.engine["stage"] = "scan"
        self.assertTrue(core.undecided_in_flight())


# ----------------------------------------------------------------
# APB side
# ----------------------------------------------------------------


def release_commit(setup):
    # APB reset from the falling edge at 20 ns for 4 cycles, so apb_presetn
    # rises at 100 ns and apb_pready at the rising edge at 150 ns.
    ops = [Op(0, model.OP_APB_RESET, 4),
           Op(0, model.OP_RELEASE_WRITE, model.COMMIT | (setup << model.SETUP_SHIFT), 1)]
    return model.ApbSide(ops).run().handshakes[0].complete_ns


class ApbSideTest(unittest.TestCase):
    def test_end_threshold_range(self):
        self.assertFalse(model.field_in_range(model.END_THRESHOLD, 0))
        self.assertTrue(model.field_in_range(model.END_THRESHOLD, 1))
        self.assertTrue(model.field_in_range(model.END_THRESHOLD, 0x1FFFF))

    def test_end_threshold_zero_is_refused(self):
        ops = [Op(0, model.OP_APB_RESET, 4), Op(20, model.OP_WRITE, model.END_THRESHOLD, 1),
               Op(30, model.OP_WRITE, model.END_THRESHOLD, 0)]
        apb = model.ApbSide(ops).run()
        self.assertEqual([op.c for op in ops[1:]], [0, 1])
        self.assertEqual(apb.registers[model.END_THRESHOLD], 1)

    def test_release_transfer_waits_for_the_fourth_edge(self):
        self.assertEqual([release_commit(setup) for setup in range(4)], [170.0, 170.0, 170.0, 190.0])

    def test_release_transfer_takes_effect(self):
        ops = [Op(0, model.OP_APB_RESET, 4),
               Op(0, model.OP_RELEASE_WRITE, model.START_THRESHOLD, 0x1234)]
        self.assertEqual(model.ApbSide(ops).run().registers[model.START_THRESHOLD], 0x1234)


class HarnessTest(unittest.TestCase):
    def test_wrong_expectation_is_caught(self):
        with self.assertRaises(AssertionError):
            self.assertEqual(model.amplitude(524288, 2000), 49)


if __name__ == "__main__":
    unittest.main()
