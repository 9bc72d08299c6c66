import copy
import unittest

import model_path

import asrc_model
import gen_vectors
import loop_filter
from gen_vectors import (ADDR_COEF_ADDR, ADDR_COEF_HI, ADDR_CONTROL, ADDR_IRQ_STATUS, ALL_CONTEXTS, RUN, Scenario,
                         rx_reset_bit, state_word)
from loop_filter import HOUSE

LOCKED = state_word(preset=1, track=1, enable=1)


def locked_scenario(name, rates, start=80_000_000):
    scenario = Scenario(name, name)
    gen_vectors.start_ports(scenario, rates, start)
    gen_vectors.locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 4, 5, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN)
    return scenario


class RateBlindQuotient(loop_filter.LoopFilter):
    # Q = 1 / P whatever the rate class, the fault behind a ratio of 1.0 for 4.0
    def event(self, index, timestamp, count):
        super().event(index, timestamp, count)
        context = self.contexts[index]
        context.Q = loop_filter.divide(1, context.P)


class CountingReceiver(asrc_model.Chip):
    # Ring index from the receiver's own frame count instead of the word-clock count
    def __init__(self, vector):
        super().__init__(vector)
        self.received = [0] * 4

    def do_arrival(self, stamp, arrival):
        port = arrival.port
        if not self.clocks.receiver_running(port, arrival.frame, self.reset_changes[port]):
            return
        self.received[port] += 1
        samples = self.vector.inputs.get((port, arrival.frame), [0] * 4)
        self.write_frame(stamp, port, self.received[port], samples)


class SilentTick(loop_filter.LoopFilter):
    def tick(self, timestamp):
        pass


def ratio_and_step(chip, port):
    # Positions count ring samples, F input samples each
    enabled = [entry for entry in chip.house_log if entry[3] >> port & 1]
    ratio = chip.ratio[port] / (1 << 24)
    first, last = enabled[2], enabled[-1]
    frames = last[1] - first[1]
    steps = (last[2][port][0] - first[2][port][0]) % (1 << 16) + (last[2][port][1] - first[2][port][1]) / (1 << 21)
    factor = 1 << chip.settings.decimation(port)
    return ratio, factor * steps / frames


def ring_follows_count(chip, vector, port, frames):
    for frame in frames:
        samples = vector.inputs.get((port, frame), [0] * 4)
        if list(chip.ring[port, frame % 256]) != samples:
            return False
    return True


def stale_restarts(chip):
    return {entry[1] for entry in chip.loop.log if entry[0] == "restart" and entry[3] == "stale"}


class RateTest(unittest.TestCase):
    def run_r5(self, house_rate=48000, **options):
        scenario = locked_scenario("r5", [192000, 192000, 96000, 44100, house_rate])
        gen_vectors.tone_inputs(scenario, [192000, 192000, 96000, 44100], 16, 700)
        return scenario.finish(16, **options)

    def test_192k_into_48k_gives_ratio_4(self):
        chip = self.run_r5()
        ratio, step = ratio_and_step(chip, 0)
        self.assertAlmostEqual(ratio, 4.0, delta=0.002)
        self.assertAlmostEqual(step, 4.0, delta=0.01)
        self.assertAlmostEqual(ratio_and_step(chip, 2)[0], 2.0, delta=0.001)
        self.assertAlmostEqual(ratio_and_step(chip, 3)[0], 44100 / 48000, delta=0.001)

    def test_192k_into_192k_gives_ratio_1(self):
        chip = self.run_r5(192000)
        self.assertAlmostEqual(ratio_and_step(chip, 0)[0], 1.0, delta=0.001)

    # Into a 48 kHz house every port steps by R >> f = 1, so the fault shows at 192 kHz only
    def test_check_fails_on_rate_blind_quotient(self):
        chip = self.run_r5(192000, loop=RateBlindQuotient())
        ratio, _ = ratio_and_step(chip, 0)
        self.assertGreater(abs(ratio - 1.0), 0.5)


class ReceiverResetTest(unittest.TestCase):
    def run_reset(self, chip_class=asrc_model.Chip):
        scenario = locked_scenario("rx_reset_100", [192000] * 5)
        port = scenario.port_timing(0)
        base = ALL_CONTEXTS | RUN
        scenario.write(ADDR_CONTROL, base | rx_reset_bit(0), earliest=port.edge(3, 70))
        release = scenario.write(ADDR_CONTROL, base, earliest=port.edge(103, 70))
        gen_vectors.tone_inputs(scenario, [192000] * 4, 112, 800)
        scenario.finish(112)
        chip = chip_class(scenario.vector).run()
        return scenario, chip, release

    def test_samples_after_release_land_at_word_clock_count(self):
        scenario, chip, release = self.run_reset()
        self.assertEqual(chip.conflicts, [])
        held = range(5, 104)
        for frame in held:
            self.assertEqual(list(chip.ring[0, frame % 256]), [0, 0, 0, 0], frame)
        self.assertTrue(ring_follows_count(chip, scenario.vector, 0, range(105, 110)))
        self.assertTrue(ring_follows_count(chip, scenario.vector, 1, range(1, 110)))
        frames_off = [frame for frame, (enables, _) in chip.outputs.items() if not enables & 1]
        self.assertTrue(all(frame <= 105 for frame in frames_off))
        self.assertGreater(len(frames_off), 100)

    def test_check_fails_on_counting_receiver(self):
        scenario, chip, _ = self.run_reset(CountingReceiver)
        self.assertFalse(ring_follows_count(chip, scenario.vector, 0, range(105, 110)))


class WriteLog(asrc_model.Chip):
    # Counts and samples that port 0 takes into its ring, in order
    def __init__(self, vector):
        super().__init__(vector)
        self.written = []

    def port_input(self, stamp, port, count, samples):
        taken = super().port_input(stamp, port, count, samples)
        if taken and port == 0:
            self.written.append((count, list(samples)))
        return taken


class NoZeros(asrc_model.ZeroFrames):
    def close(self, closed):
        return []


class EventZeroLog(WriteLog):
    # Zero frames only at the port's events while RX_RESET is set, so the count of a frame
    # dropped by the set or missed at the release is never written
    def __init__(self, vector):
        super().__init__(vector)
        self.zero_frames = [NoZeros() for _ in range(4)]

    def do_event(self, stamp, event):
        super().do_event(stamp, event)
        if event.source != HOUSE and (self.control.rx_reset >> event.source) & 1:
            self.port_input(stamp, event.source, self.counts[event.source], [0] * 4)


def control_write_at(clocks, stamp, data):
    access = gen_vectors.vecfile.SpiAccess(0, True, ADDR_CONTROL, data)
    access.time = clocks.time_of(stamp) - (clocks.spi_last_rise(access) - access.time) - 100_000
    while clocks.write_stamp(access) < stamp:
        access.time += 1000
    return access


class MidFrameResetTest(unittest.TestCase):
    FRAMES = range(16, 30)

    def traffic(self, name):
        scenario = locked_scenario(name, [192000] * 5)
        return scenario, scenario.port_timing(0), ALL_CONTEXTS | RUN

    def finish(self, scenario, chip_class=WriteLog, placed=()):
        # At 192 kHz no time between a frame's hand-over and the next LRCLK rise is clear of
        # both guard windows, so writes there are placed by hand into the finished run, and
        # the model must flag them
        gen_vectors.tone_inputs(scenario, [192000] * 4, 34, 1100)
        scenario.finish(34)
        clocks = scenario.timing()
        scenario.vector.spi += [control_write_at(clocks, stamp, data) for stamp, data in placed]
        return chip_class(scenario.vector).run()

    def expected(self, vector, zero_counts):
        return [(count, [0] * 4 if count in zero_counts else vector.inputs[(0, count)]) for count in self.FRAMES]

    def writes(self, chip):
        return [item for item in chip.written if item[0] in self.FRAMES]

    def test_set_in_frame_writes_zero_at_its_count(self):
        scenario, port, running = self.traffic("rx_reset_mid")
        gen_vectors.reset_in_frame(scenario, 0, 20, running | rx_reset_bit(0))
        gen_vectors.reset_in_frame(scenario, 0, 23, running)
        chip = self.finish(scenario)
        self.assertEqual(chip.conflicts, [])
        self.assertEqual(self.writes(chip), self.expected(scenario.vector, range(20, 24)))

    def test_check_fails_on_zeros_at_events_only(self):
        scenario, port, running = self.traffic("rx_reset_mid_events")
        gen_vectors.reset_in_frame(scenario, 0, 20, running | rx_reset_bit(0))
        gen_vectors.reset_in_frame(scenario, 0, 23, running)
        chip = self.finish(scenario, EventZeroLog)
        self.assertNotIn(20, [count for count, _ in chip.written])

    def release_before_lrclk(self, chip_class):
        # The release comes just before frame 24's LRCLK rise, too late for the receiver
        scenario, port, running = self.traffic("rx_reset_late_release")
        clocks = scenario.timing()
        set_stamp = clocks.timestamp(port.edge(20, 90))
        release_stamp = clocks.timestamp(port.rising(gen_vectors.clocking.FRAME_EDGES * 24 - 4))
        chip = self.finish(scenario, chip_class, [(set_stamp, running | rx_reset_bit(0)), (release_stamp, running)])
        return scenario, chip

    def test_release_before_missed_frame_writes_zero_at_next_event(self):
        scenario, chip = self.release_before_lrclk(WriteLog)
        self.assertTrue(any("near a frame edge" in text for text in chip.conflicts), chip.conflicts)
        self.assertEqual(self.writes(chip), self.expected(scenario.vector, range(20, 25)))

    def test_check_fails_on_missed_frame_left_stale(self):
        scenario, chip = self.release_before_lrclk(EventZeroLog)
        self.assertNotIn(24, [count for count, _ in chip.written])

    def test_set_after_hand_over_keeps_taken_frame(self):
        scenario, port, running = self.traffic("rx_reset_after_hand_over")
        clocks = scenario.timing()
        arrival = next(item for item in clocks.arrivals[0] if item.frame == 20)
        release_stamp = clocks.timestamp(port.edge(23, 90))
        chip = self.finish(scenario, placed=[(arrival.timestamp + 10, running | rx_reset_bit(0)),
                                             (release_stamp, running)])
        self.assertTrue(any("near a frame edge" in text for text in chip.conflicts), chip.conflicts)
        self.assertEqual(self.writes(chip), self.expected(scenario.vector, range(21, 24)))


class ForgetTaken(asrc_model.ZeroFrames):
    # The count at the set is owed a zero frame even when its frame has been taken
    def set(self, count):
        self.last = None
        return super().set(count)


class TakenFrameZeroed(WriteLog):
    def __init__(self, vector):
        super().__init__(vector)
        self.zero_frames = [ForgetTaken() for _ in range(4)]


class LateSetTest(unittest.TestCase):
    # Port 0 at 44.1 kHz, RX_RESET set after a frame has been written and before the next
    # LRCLK rise, released three frames later
    @classmethod
    def setUpClass(cls):
        cls.scenario = gen_vectors.rxreset_late()

    def writes(self, chip):
        frame = self.scenario.reset_frame
        return [item for item in chip.written if frame <= item[0] <= frame + 4]

    def expected(self):
        frame = self.scenario.reset_frame
        inputs = self.scenario.vector.inputs
        return ([(frame, inputs[(0, frame)])] + [(count, [0] * 4) for count in range(frame + 1, frame + 4)]
                + [(frame + 4, inputs[(0, frame + 4)])])

    def test_taken_frame_keeps_its_samples(self):
        chip = WriteLog(self.scenario.vector).run()
        self.assertEqual(chip.conflicts, [])
        self.assertEqual(self.writes(chip), self.expected())

    def test_check_fails_on_zero_for_taken_frame(self):
        chip = TakenFrameZeroed(self.scenario.vector).run()
        self.assertIn((self.scenario.reset_frame, [0] * 4), self.writes(chip))

    def test_set_before_frame_is_written_is_flagged(self):
        vector = copy.deepcopy(self.scenario.vector)
        clocks = asrc_model.clocking.Clocking(vector)
        setting = next(access for access in vector.spi if access.write and access.data & rx_reset_bit(0))
        arrival = next(item for item in clocks.arrivals[0] if item.frame == self.scenario.reset_frame)
        vector.spi[vector.spi.index(setting)] = control_write_at(clocks, arrival.timestamp + 10, setting.data)
        chip = asrc_model.simulate(vector)
        self.assertTrue(any("near a frame edge" in text for text in chip.conflicts), chip.conflicts)


class RunOnlyRefusal(asrc_model.Chip):
    # Coefficient access refused on RUN alone, so a read just after RUN is cleared is served
    def coefficients_busy(self, what):
        return bool(self.control.run)


class CoefficientAfterRunTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scenario = gen_vectors.coef_after_run()

    def coefficient_reads(self):
        return [access for access in self.scenario.vector.spi if not access.write and access.addr == ADDR_COEF_HI]

    def test_read_refused_until_frame_done(self):
        _, s = gen_vectors.prototype.load_entries()
        entry = gen_vectors.AFTER_RUN_ENTRY
        self.assertEqual([access.data for access in self.coefficient_reads()], [0, s[entry] & 0xFFFFFFFF])
        reads = {access.addr: access.data for access in self.scenario.vector.spi[-5:-3] if not access.write}
        self.assertEqual(reads, {ADDR_COEF_ADDR: entry, ADDR_IRQ_STATUS: 0x80})

    def test_check_fails_on_refusal_by_run_alone(self):
        vector = self.scenario.vector
        found = asrc_model.compare(vector, RunOnlyRefusal(vector).run())
        self.assertTrue(any(text.startswith(f"read {ADDR_COEF_HI:02x}") for text in found), found)

    def test_read_near_frame_end_is_flagged(self):
        vector = copy.deepcopy(self.scenario.vector)
        refused = next(access for access in vector.spi if not access.write and access.addr == ADDR_COEF_HI)
        refused.time += 40 * vector.mclk
        chip = asrc_model.simulate(vector)
        self.assertTrue(any(text.startswith("COEF_HI read") for text in chip.conflicts), chip.conflicts)


class StaleTickTest(unittest.TestCase):
    def run_stale(self, stopped, loop=None):
        scenario = locked_scenario("stale", [192000] * 5)
        for source in stopped:
            scenario.gap(source, 12, 200_000_000)
        gen_vectors.tone_inputs(scenario, [192000] * 4, 40, 900)
        chip = scenario.finish(40, allow_restart=True, loop=loop)
        return chip

    def test_house_and_pulled_cable_return_to_acquisition(self):
        chip = self.run_stale([1, HOUSE])
        self.assertEqual(stale_restarts(chip), {1, HOUSE})
        restarted = {entry[1] for entry in chip.loop.log if entry[0] == "restart"}
        self.assertEqual(restarted, {1, HOUSE})
        for index in (0, 2, 3):
            self.assertTrue(chip.loop.running(index))
        last_frames = sorted(chip.outputs)[-10:]
        self.assertTrue(all(chip.outputs[frame][0] == 0 for frame in last_frames))

    def test_every_context_returns_to_acquisition(self):
        chip = self.run_stale([0, 1, 2, 3, HOUSE])
        self.assertEqual(stale_restarts(chip), {0, 1, 2, 3, HOUSE})
        self.assertEqual(chip.track_bits(), 0)

    def test_check_fails_without_tick(self):
        chip = self.run_stale([1, HOUSE], loop=SilentTick())
        self.assertNotEqual(stale_restarts(chip), {1, HOUSE})


class GuardTest(unittest.TestCase):
    def test_write_at_house_event_is_flagged(self):
        scenario = locked_scenario("guard", [192000] * 5)
        gen_vectors.tone_inputs(scenario, [192000] * 4, 12, 1000)
        scenario.finish(12)
        clocks = scenario.timing()
        house_event = clocks.events[HOUSE][8].timestamp
        access = gen_vectors.vecfile.SpiAccess(0, True, ADDR_CONTROL, ALL_CONTEXTS)
        access.time = clocks.time_of(house_event) - (clocks.spi_last_rise(access) - access.time)
        scenario.vector.spi.append(access)
        chip = asrc_model.simulate(scenario.vector)
        self.assertTrue(any(text.startswith("SPI write 01") for text in chip.conflicts), chip.conflicts)

    def test_generator_refuses_stale_contexts(self):
        scenario = locked_scenario("stale_refused", [192000] * 5)
        scenario.gap(1, 12, 200_000_000)
        with self.assertRaises(RuntimeError):
            scenario.finish(40)


if __name__ == "__main__":
    unittest.main()
