import math
import unittest

import model_path

import loop_filter
from loop_filter import LoopFilter, LoopSettings, PHASE_RUNNING


def quantized(time):
    return math.floor(time) + 1


def acquire(settings, interval, updates, offset=0.37):
    loop = LoopFilter(settings)
    errors_while_tracking = []
    for count in range(1, updates + 1):
        loop.event(0, quantized(1000 + offset + count * interval), count)
        if loop.log and loop.log[-1][0] == "update" and loop.contexts[0].track:
            errors_while_tracking.append(abs(loop.log[-1][3]) / (1 << 24))
    lock_events = [entry for entry in loop.log if entry[0] != "update"]
    return loop, lock_events, errors_while_tracking


def stays_locked(lock_events):
    kinds = [entry[0] for entry in lock_events]
    return kinds == ["enable", "track"]


def ramp_stamps(first_interval, ramp, updates, start=5000.25):
    time = start
    interval = first_interval
    for count in range(1, updates + 1):
        yield count, quantized(time)
        time += interval
        interval += ramp


def track_ramp(loop, ramp, updates):
    context = loop.contexts[0]
    context.P = 2400 << 48
    context.preset, context.enable, context.track = 1, 1, 1
    drifts = []
    errors = []
    for count, stamp in ramp_stamps(2400.0, ramp, updates):
        loop.event(0, stamp, count)
        drifts.append(loop_filter.to_signed(context.D, loop_filter.D_BITS) / (1 << 48))
        if loop.log and loop.log[-1][0] == "update":
            errors.append(loop.log[-1][3] / (1 << 24))
    return drifts, errors


def ramp_followed(drifts, ramp):
    settled = drifts[-2000:]
    distinct = len(set(drifts))
    return distinct > 1000 and all(abs(value - ramp) < 0.2 * ramp for value in settled)


class QuantizedDrift(LoopFilter):
    # D held to 24 fraction bits, where k3 e stays below one LSB at 2 Hz
    def running_update(self, index, context, timestamp, rate, shift=0):
        super().running_update(index, context, timestamp, rate, shift)
        context.D &= ~((1 << 24) - 1) & ((1 << loop_filter.D_BITS) - 1)


class AcquisitionTest(unittest.TestCase):
    def test_port_44k1_acquires_and_keeps_lock(self):
        for offset in (0.0, 0.37, 0.81):
            loop, lock_events, errors = acquire(LoopSettings(), 2612.245, 16000, offset)
            self.assertTrue(stays_locked(lock_events), lock_events)
            context = loop.contexts[0]
            self.assertEqual((context.phase, context.enable, context.track), (PHASE_RUNNING, 1, 1))
            self.assertGreater(len(errors), 10000)
            self.assertLess(max(errors), 4.0)
            self.assertAlmostEqual(context.P / (1 << 48), 2612.245, delta=0.01)

    def test_short_switch_count_loses_lock(self):
        _, lock_events, _ = acquire(LoopSettings(switch_count=256), 2612.245, 16000)
        self.assertFalse(stays_locked(lock_events))
        self.assertIn(("restart", 0), [entry[:2] for entry in lock_events])

    def test_start_interval_out_of_range_measures_again(self):
        loop = LoopFilter()
        loop.event(0, 1000, 1)
        loop.event(0, 1300, 2)
        self.assertEqual(loop.contexts[0].phase, 1)
        loop.event(0, 3900, 3)
        self.assertEqual(loop.contexts[0].phase, PHASE_RUNNING)
        self.assertEqual(loop.contexts[0].P, 2600 << 48)


class RampTest(unittest.TestCase):
    ramp = 2e-7

    def test_drift_follows_frequency_ramp_at_2hz(self):
        drifts, errors = track_ramp(LoopFilter(), self.ramp, 30000)
        self.assertTrue(ramp_followed(drifts, self.ramp))
        self.assertLess(max(abs(value) for value in errors[-5000:]), 1.5)

    def test_check_fails_with_short_drift(self):
        drifts, _ = track_ramp(QuantizedDrift(), self.ramp, 30000)
        self.assertFalse(ramp_followed(drifts, self.ramp))


class LockRulesTest(unittest.TestCase):
    def running_loop(self, **settings):
        loop = LoopFilter(LoopSettings(**settings))
        context = loop.contexts[0]
        context.P = 2400 << 48
        context.preset = 1
        loop.event(0, 10000, 1)
        return loop, context

    def test_four_unlock_errors_restart(self):
        loop, context = self.running_loop()
        context.enable = context.track = 1
        stamp = 10000
        for count in range(2, 5):
            stamp += 2400 + 100
            loop.event(0, stamp, count)
            self.assertEqual(context.phase, PHASE_RUNNING)
        loop.event(0, stamp + 2500, 5)
        self.assertEqual((context.phase, context.enable, context.track, context.preset), (0, 0, 0, 0))

    def test_error_above_quarter_period_restarts_at_once(self):
        loop, context = self.running_loop()
        before = (context.T, context.P, context.D)
        loop.event(0, 10000 + 2400 + 601, 2)
        self.assertEqual(context.phase, 0)
        self.assertEqual((context.T, context.P, context.D), before)

    def test_enable_after_enable_count(self):
        loop, context = self.running_loop(enable_count=3)
        for count in range(2, 5):
            loop.event(0, 10000 + 2400 * (count - 1), count)
        self.assertEqual((context.enable, context.good), (1, 0))

    def test_stale_context_restarts_on_ticks(self):
        loop, context = self.running_loop()
        for stamp in range(12288, 12288 + 6 * 2048, 2048):
            loop.tick(stamp)
        self.assertEqual(context.phase, 0)
        self.assertIn("stale", loop.log[-1])

    def test_disabled_context_ignores_events_and_ticks(self):
        loop, context = self.running_loop(ctx_enable=0x1E)
        self.assertEqual(context.phase, 0)
        self.assertEqual(context.tstamp, 10000)
        context.phase = PHASE_RUNNING
        for stamp in range(12288, 12288 + 8 * 2048, 2048):
            loop.tick(stamp)
        self.assertEqual(context.phase, PHASE_RUNNING)


class FieldTest(unittest.TestCase):
    def test_fields_read_back(self):
        loop = LoopFilter()
        values = {0: 0x12345678, 1: 0xABCDEF, 2: 0x0FEDCBA, 3: 0x89ABCDEF, 4: 0x800001,
                  5: 0x11223344, 6: 0x5A, 7: 0xCAFEF00D, 8: 0xA5, 9: 0x0BADBEEF, 10: 0x1234,
                  11: 0x20070123}
        for field, value in values.items():
            loop.write_field(2, field, value)
        expected = dict(values)
        expected[4] = 0xFF800001
        expected[10] = (7 << 16) | 0x1234
        for field, value in expected.items():
            self.assertEqual(loop.read_field(2, field, 7), value, field)
        self.assertLess(loop_filter.to_signed(loop.contexts[2].D, 56), 0)
        self.assertEqual(loop.read_field(2, 13, 7), 0)

    def test_divider(self):
        self.assertEqual(loop_filter.divide(4, 2400 << 48), (4 << 56) // (2400 << 16))
        self.assertEqual(loop_filter.divide(1, 0), (1 << 40) - 1)


class GainTest(unittest.TestCase):
    def test_default_gains_from_bandwidth(self):
        for bandwidth, gains in ((50, loop_filter.GAINS_50HZ), (2, loop_filter.GAINS_2HZ)):
            w = 2 * math.pi * bandwidth / 48000
            for k, (mantissa, shift) in zip((3 * w, 3 * w * w, w ** 3), gains):
                self.assertTrue(32768 <= mantissa <= 65535)
                self.assertLess(abs(mantissa - k * 2 ** shift), 1.0)


if __name__ == "__main__":
    unittest.main()
