import math
import unittest

import numpy as np

import model_path

import decimation
import engine
import gen_vectors
import halfband
from decimation import LAYOUT, PortPath, Region

FULL_SCALE = (1 << 23) - 1
ARRIVAL = 0.94
SETTLE_RING_SAMPLES = 320
MEASURED_FRAMES = 480
ALIAS_LIMIT = 90.0
PASS_LIMIT = 0.1

# Input samples from the newest input of a ring sample back to the centre of its stages
STAGE_DELAY = {0: 0, 1: 43, 2: 97}


def factor_log(port_rate, house_rate):
    return max(0, halfband.rate_class(port_rate) - halfband.rate_class(house_rate))


def ideal_run(port_rate, house_rate, signal, frames, taps, interpolator, f=None, count_start=0):
    # The bit-exact stages and kernel, at the positions a locked loop converges to
    f = factor_log(port_rate, house_rate) if f is None else f
    path = PortPath(f, taps)
    bank = np.zeros((engine.RING, engine.CHANNELS), dtype=np.int64)
    words = np.zeros((frames, engine.CHANNELS), dtype=np.int64)
    sample = 0
    for frame in range(frames):
        time = (frame + 0.37) / house_rate
        while (sample + ARRIVAL) / port_rate <= time:
            path.write_input(bank, (count_start + sample) & 0xFFFF, signal(sample))
            sample += 1
        path.passes(bank)
        position = ((time * port_rate + count_start) / (1 << f) - 66) * (1 << 21)
        position = int(math.floor(position))
        pos_int = (position >> 21) & 0xFFFF
        words[frame] = path.kernel(interpolator, bank, pos_int, position & ((1 << 21) - 1))[0]
    return words


def tones(port_rate, frequencies, amplitude=FULL_SCALE):
    frequencies = np.asarray(frequencies, dtype=float)
    phases = np.arange(len(frequencies)) * 0.7

    def signal(sample):
        values = amplitude * np.sin(2 * np.pi * frequencies * sample / port_rate + phases)
        return np.round(values).astype(np.int64)

    return signal


def settle_frames(port_rate, house_rate):
    ring_rate = port_rate / (1 << factor_log(port_rate, house_rate))
    return int(SETTLE_RING_SAMPLES * house_rate / ring_rate) + 8


def level_db(words):
    rms = np.sqrt(np.mean(words.astype(float) ** 2, axis=0))
    return 20 * np.log10(np.maximum(rms * math.sqrt(2), 1e-3) / FULL_SCALE)


def amplitudes(words, frequencies, house_rate):
    times = np.arange(len(words)) / house_rate
    found = []
    for channel, frequency in enumerate(frequencies):
        basis = np.column_stack([np.sin(2 * np.pi * frequency * times), np.cos(2 * np.pi * frequency * times)])
        fit = np.linalg.lstsq(basis, words[:, channel].astype(float), rcond=None)[0]
        found.append(math.hypot(*fit))
    return np.array(found)


def peak_frequencies(sides, proto, port_rate, house_rate, count=4):
    band = halfband.alias_band(port_rate, house_rate, 20000)
    gain = halfband.chain_gain(sides, port_rate, house_rate, band, proto)
    peaks = [i for i in range(1, len(band) - 1) if gain[i] >= gain[i - 1] and gain[i] >= gain[i + 1]]
    peaks = sorted(peaks + [0, len(band) - 1], key=lambda i: -gain[i])
    return [band[i] for i in peaks[:count]]


def worst_alias(sides, taps, interpolator, proto, port_rate, house_rate):
    frequencies = peak_frequencies(sides, proto, port_rate, house_rate)
    settle = settle_frames(port_rate, house_rate)
    words = ideal_run(port_rate, house_rate, tones(port_rate, frequencies), settle + MEASURED_FRAMES,
                      taps, interpolator)[settle:]
    levels = level_db(words)
    worst = int(np.argmax(levels))
    return -levels[worst], frequencies[worst]


def passband_deviation(sides, taps, interpolator, proto, port_rate, house_rate):
    ring_rate = port_rate / (1 << factor_log(port_rate, house_rate))
    edge = halfband.PASS_EDGE * min(house_rate, ring_rate)
    band = np.linspace(100.0, edge, 2000)
    gain = halfband.chain_gain(sides, port_rate, house_rate, band, proto) / proto(band / house_rate)
    frequencies = [edge, band[int(np.argmax(np.abs(np.log(gain))))], 0.6 * edge, 0.2 * edge]
    settle = settle_frames(port_rate, house_rate)
    frames = settle + MEASURED_FRAMES
    half = FULL_SCALE // 2
    converted = ideal_run(port_rate, house_rate, tones(port_rate, frequencies, half), frames, taps, interpolator)
    equal = ideal_run(house_rate, house_rate, tones(house_rate, frequencies, half), frames, taps, interpolator)
    deviation = 20 * np.log10(amplitudes(converted[settle:], frequencies, house_rate)
                              / amplitudes(equal[settle:], frequencies, house_rate))
    worst = int(np.argmax(np.abs(deviation)))
    return deviation[worst], frequencies[worst]


def step_latency(port_rate, house_rate, taps, interpolator, f=None):
    # Milliseconds from the middle of a step at the input to the output frame that carries
    # the middle of the output's step. The step rises as a raised cosine over eight house
    # frames, so that the release 1.0 path does not alias its edge, and its middle is taken
    # as the centroid of the frame-to-frame increments.
    f = factor_log(port_rate, house_rate) if f is None else f
    middle = int(0.05 * port_rate) + 7.5
    width = 8 * port_rate / house_rate
    height = 1 << 22

    def signal(sample):
        phase = min(max((sample - middle) / width + 0.5, 0.0), 1.0)
        return np.full(engine.CHANNELS, round(height * (1 - math.cos(math.pi * phase)) / 2), dtype=np.int64)

    frames = int(0.05 * house_rate) + int(0.004 * house_rate) + 40
    words = ideal_run(port_rate, house_rate, signal, frames, taps, interpolator, f=f)[:, 0].astype(float)
    rise = np.diff(words)
    centre = np.sum((np.arange(1, frames) - 0.5) * rise) / np.sum(rise)
    house_time = (centre + 0.37) / house_rate
    return 1000 * (house_time + 1 / house_rate - middle / port_rate)


def expected_latency(port_rate, house_rate, f):
    return 1000 * ((66 * (1 << f) + STAGE_DELAY[f]) / port_rate + 1 / house_rate)


class Shared:
    taps = decimation.stage_taps()
    interpolator = engine.Interpolator()
    proto = halfband.PrototypeResponse()
    sides = halfband.scaled(halfband.load_sides())


class CoefficientTest(unittest.TestCase):
    def test_file_matches_generator(self):
        proto = Shared.proto
        self.assertEqual(halfband.integer_sides(proto), halfband.load_sides())

    def test_half_band_form(self):
        for name, count in (("S1", 23), ("S2", 87)):
            taps = halfband.read_hex()[name]
            middle = (count - 1) // 2
            self.assertEqual(len(taps), count)
            self.assertEqual(taps[middle], 1 << 21)
            self.assertEqual(sum(taps), 1 << 22)
            self.assertEqual(taps, taps[::-1])
            nonzero = [t for t in range(count) if taps[t]]
            self.assertEqual(nonzero, [t for t in range(count) if t % 2 == 0 or t == middle])
            self.assertTrue(all(-(1 << 23) <= tap < 1 << 23 for tap in taps))


class AliasTest(unittest.TestCase):
    def test_alias_and_passband_of_every_case(self):
        print()
        for port_rate, house_rate in halfband.decimated_cases():
            with self.subTest(port=port_rate, house=house_rate):
                rejection, tone = worst_alias(Shared.sides, Shared.taps, Shared.interpolator, Shared.proto,
                                              port_rate, house_rate)
                deviation, passed = passband_deviation(Shared.sides, Shared.taps, Shared.interpolator,
                                                       Shared.proto, port_rate, house_rate)
                print(f"FIGURE alias {port_rate / 1000:g} kHz into {house_rate / 1000:g} kHz: "
                      f"{rejection:.2f} dB at {tone:.0f} Hz, passband {deviation:+.4f} dB at {passed:.0f} Hz")
                self.assertGreaterEqual(rejection, ALIAS_LIMIT)
                self.assertLess(abs(deviation), PASS_LIMIT)

    # A plain equiripple S2 with its stopband from 0.57 of its output rate leaves the
    # prototype's transition band to alias where the ring runs faster than the house
    def test_check_fails_on_late_s2_stopband(self):
        band = np.linspace(0.285, 0.5, 4000)[:-1]
        late = dict(Shared.sides)
        late["S2"] = halfband.scaled({"S2": halfband.quantize(
            halfband.remez(halfband.SIDE_TAPS["S2"], band, np.ones_like(band))[0])})["S2"]
        taps = decimation.stage_taps({name: halfband.quantize(side) for name, side in late.items()})
        rejection, tone = worst_alias(late, taps, Shared.interpolator, Shared.proto, 96000, 44100)
        print(f"\nS2 edge at 0.57: {rejection:.2f} dB at {tone:.0f} Hz, 96 kHz into 44.1 kHz")
        self.assertLess(rejection, ALIAS_LIMIT)


class LatencyTest(unittest.TestCase):
    def test_step_latency_of_every_case(self):
        print()
        for port_rate, house_rate in halfband.decimated_cases():
            f = factor_log(port_rate, house_rate)
            measured = step_latency(port_rate, house_rate, Shared.taps, Shared.interpolator)
            before = step_latency(port_rate, house_rate, Shared.taps, Shared.interpolator, f=0)
            print(f"FIGURE latency {port_rate / 1000:g} kHz into {house_rate / 1000:g} kHz: "
                  f"{measured:.3f} ms, release 1.0 {before:.3f} ms")
            tolerance = 1000 * 0.25 / port_rate
            self.assertAlmostEqual(measured, expected_latency(port_rate, house_rate, f), delta=tolerance)
            self.assertAlmostEqual(before, expected_latency(port_rate, house_rate, 0), delta=tolerance)


class CountRegion(Region):
    # Write slot taken as the index modulo the size, the addressing that jumps at a count wrap
    def write(self, bank, index, samples):
        first = self.fresh
        self.newest = index % self.modulus
        self.slot = self.newest % self.size
        self.fresh = False
        bank[self.base + self.slot] = samples
        return first


def wrapped_ring_faults(f, region_class=Region, samples=65536 + 6000, start=65536 - 3000):
    # Run across two wraps of the count and compare ring reads near them with the stages
    # applied to the plain sequence
    generator = np.random.default_rng(17 + f)
    values = generator.integers(-(1 << 22), 1 << 22, samples)
    path = PortPath(f, Shared.taps)
    for stage in path.stages:
        stage.source.__class__ = region_class
        stage.target.__class__ = region_class
    bank = np.zeros((engine.RING, engine.CHANNELS), dtype=np.int64)

    faults = checked = 0
    wraps = [65536 - start, 2 * 65536 - start]
    ring = path.ring
    for sample in range(samples):
        path.write_input(bank, (start + sample) & 0xFFFF, np.full(engine.CHANNELS, values[sample]))
        if sample % 4 != 3:
            continue
        path.passes(bank)
        if not any(abs(sample - wrap) < 600 for wrap in wraps):
            continue
        count = (start + sample) >> f
        newest_ring = count - (count - ring.newest) % ring.modulus
        for back in range(0, 128, 9):
            newest = ((newest_ring - back) << f) - start
            if newest < 400:
                continue
            checked += 1
            if bank[ring.row(newest_ring - back), 0] != expected_ring_value(values, f, newest):
                faults += 1
    return faults, checked


def expected_ring_value(values, f, newest):
    # Ring sample whose newest input is values[newest]
    taps = Shared.taps
    if f == 1:
        distances, coefficients = taps["S2"]
        acc = int(np.dot(coefficients, values[newest - distances])) + (1 << 21)
        return max(-(1 << 23), min((1 << 23) - 1, acc >> 22))
    s1_distances, s1_coefficients = taps["S1"]
    s2_distances, s2_coefficients = taps["S2"]
    s1_newest = newest - 2 * s2_distances
    inputs = [max(-(1 << 23), min((1 << 23) - 1, (int(np.dot(s1_coefficients, values[i - s1_distances])) + (1 << 21)) >> 22))
              for i in s1_newest]
    acc = int(np.dot(s2_coefficients, np.array(inputs, dtype=np.int64))) + (1 << 21)
    return max(-(1 << 23), min((1 << 23) - 1, acc >> 22))


class WrapTest(unittest.TestCase):
    def test_ring_addressing_across_two_wraps(self):
        for f in (1, 2):
            with self.subTest(f=f):
                faults, checked = wrapped_ring_faults(f)
                self.assertGreater(checked, 1000)
                self.assertEqual(faults, 0)

    def test_check_fails_on_count_addressing(self):
        faults, checked = wrapped_ring_faults(2, CountRegion)
        self.assertGreater(faults, 0)


class RateClassChangeTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scenario = gen_vectors.reclass()
        cls.chip = cls.scenario.chip

    def test_outputs_zero_until_ring_refilled(self):
        chip = self.chip
        first, refill = gen_vectors.reclass_frames(chip, 0)
        words = {frame: chip.outputs[frame][1][0:4] for frame in chip.outputs}
        enabled = {frame: chip.outputs[frame][0] & 1 for frame in chip.outputs}
        self.assertTrue(all(any(words[frame]) for frame in range(first - 10, first + 1) if enabled[frame]))
        self.assertTrue(all(not any(words[frame]) for frame in range(first + 1, refill + 1)))
        self.assertTrue(any(enabled[frame] for frame in range(first + 1, refill + 1)))
        self.assertTrue(all(any(words[frame]) for frame in range(refill + 1, max(words) + 1)))
        self.assertEqual(chip.conflicts, [])

    # Without the hold, the port comes back while its ring still holds the clear's zeros
    def test_check_fails_without_hold(self):
        original = PortPath.ready
        PortPath.ready = lambda path: True
        try:
            chip = gen_vectors.asrc_model.simulate(self.scenario.vector)
        finally:
            PortPath.ready = original
        first, refill = gen_vectors.reclass_frames(self.chip, 0)
        self.assertTrue(any(any(chip.outputs[frame][1][0:4]) for frame in range(first + 1, refill + 1)))


if __name__ == "__main__":
    unittest.main()
