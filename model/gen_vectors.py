#!/usr/bin/env python3
# Test vectors for the chip testbench, with expectations from the model

import argparse
import math
import pathlib
import sys

import numpy as np

import asrc_model
import clocking
import decimation
import engine
import loop_filter
import prototype
import vecfile
from asrc_model import (ADDR_COEF_ADDR, ADDR_COEF_HI, ADDR_COEF_LO, ADDR_CONTROL, ADDR_ENABLE_COUNT,
                        ADDR_ID, ADDR_IRQ_STATUS, ADDR_LOCK_THR, ADDR_POSITION, ADDR_RATE_CLASS, ADDR_RATIO,
                        ADDR_STATUS, ADDR_SWITCH_COUNT, CONTROL_RESET, FIELD_TSTAMP, context_address)
from loop_filter import HOUSE, PORTS

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

MCLK_PS = 8680
SCK_PS = 50000
SETUP_START_PS = 3_000_000
CS_HIGH_PS = 200_000
SEARCH_STEP_PS = 100_000

# Events are listed up to here while the SPI traffic is placed
PROVISIONAL_END_PS = 10_000_000_000

# BCLK periods (ps, multiples of 4) near 128 x fs
BCLK_PS = {
    44100: 177152,
    48000: 162760,
    88200: 88576,
    96000: 81380,
    176400: 44288,
    192000: 40692,
}
RATE_CODE = {44100: 0, 48000: 0, 88200: 1, 96000: 1, 176400: 2, 192000: 2}

RUN = 1 << 0
SOFT_MUTE = 1 << 1
ALL_CONTEXTS = 0x1F << 8


def rx_reset_bit(port):
    return 1 << (2 + port)


def state_word(phase=0, preset=0, track=0, enable=0, good=0, bad=0):
    return (bad << 28) | (phase << 24) | (preset << 18) | (track << 17) | (enable << 16) | good


def round_up(time, step=1000):
    return -(-time // step) * step


class Scenario:
    def __init__(self, name, title):
        self.name = name
        self.vector = vecfile.Vector(mclk=MCLK_PS, sck=SCK_PS)
        self.vector.comments.append(title)
        self.spi_free = SETUP_START_PS
        self.control = CONTROL_RESET
        self.rate_codes = [0] * 5
        self.rate_class_written = 0
        self.clocks = None

    # Clocks and data

    def port(self, index, rate, start, delay, period=None):
        period = period or BCLK_PS[rate]
        self.vector.add_port(index, period, start, delay)
        self.rate_codes[index] = RATE_CODE[rate]
        self.clocks = None

    def gap(self, port, after_frame, length):
        self.vector.add_gap(port, after_frame, length)
        self.clocks = None

    def timing(self):
        if self.clocks is None:
            self.vector.end = PROVISIONAL_END_PS
            self.clocks = clocking.Clocking(self.vector)
        return self.clocks

    def port_timing(self, index):
        return self.timing().ports[index]

    def input_frames(self, port, frames, samples_of_frame):
        for frame in frames:
            self.vector.inputs[(port, frame)] = [int(value) for value in samples_of_frame(frame)]

    # SPI scheduling

    def write_sources(self, addr, data):
        if addr == ADDR_CONTROL:
            changed = data ^ self.control
            sources = set()
            if changed & (RUN | SOFT_MUTE):
                sources.add(HOUSE)
            for port in range(PORTS):
                if changed & rx_reset_bit(port):
                    sources.update((port, HOUSE))
            for context in range(5):
                if (changed >> (8 + context)) & 1:
                    sources.update((context, HOUSE))
            return [(source, None) for source in sorted(sources)]
        if addr == ADDR_RATE_CLASS:
            sources = [(HOUSE, None)]
            for port in range(PORTS):
                rates = [loop_filter.rate_factor(value >> (2 * port)) for value in (data, self.rate_class_written)]
                sources.append((port, min(rates)))
            return sources
        if ADDR_LOCK_THR <= addr <= ADDR_RATE_CLASS:
            return [(source, None) for source in range(5)]
        if addr >= asrc_model.ADDR_CONTEXT:
            context = (addr - asrc_model.ADDR_CONTEXT) // 16
            return [(context, self.update_rate(context)), (HOUSE, None)]
        return []

    def update_rate(self, context):
        return 1 << self.rate_codes[context]

    def decimation(self, context):
        if context == HOUSE:
            return 0
        return max(0, self.rate_codes[context] - self.rate_codes[HOUSE])

    def read_sources(self, addr):
        if addr in (ADDR_STATUS, ADDR_IRQ_STATUS):
            return [(source, None) for source in range(5)]
        if ADDR_RATIO <= addr < ADDR_RATIO + PORTS or ADDR_POSITION <= addr < ADDR_POSITION + PORTS:
            return [(HOUSE, None)]
        if addr >= asrc_model.ADDR_CONTEXT:
            context, field = divmod(addr - asrc_model.ADDR_CONTEXT, 16)
            if field in (asrc_model.FIELD_COUNT, asrc_model.FIELD_TSTAMP):
                return [(context, None)]
            return [(context, self.update_rate(context))]
        return []

    def write(self, addr, data, earliest=0, run=False):
        clocks = self.timing()
        sources = self.write_sources(addr, data)
        changed_resets = [port for port in range(PORTS)
                          if addr == ADDR_CONTROL and (data ^ self.control) & rx_reset_bit(port)]
        time = round_up(max(earliest, self.spi_free))
        while True:
            access = vecfile.SpiAccess(time, True, addr, data, run=run)
            stamp = clocks.write_stamp(access)
            effective = clocks.time_of(stamp)
            if clocks.quiet(sources, *clocks.write_guard(stamp)) and \
                    all(clocks.receiver_safe(port, effective, data & rx_reset_bit(port)) for port in changed_resets):
                break
            time += SEARCH_STEP_PS
        self.vector.spi.append(access)
        self.spi_free = clocks.spi_end(access) + CS_HIGH_PS
        if addr == ADDR_CONTROL:
            self.control = data
        if addr == ADDR_RATE_CLASS:
            self.rate_class_written = data
        return access

    def read(self, addr, earliest=0, mask=0xFFFFFFFF):
        clocks = self.timing()
        sources = self.read_sources(addr)
        time = round_up(max(earliest, self.spi_free))
        while True:
            access = vecfile.SpiAccess(time, False, addr, 0, mask)
            if clocks.quiet(sources, *clocks.read_guard(clocks.read_window(access))):
                break
            time += SEARCH_STEP_PS
        self.vector.spi.append(access)
        self.spi_free = clocks.spi_end(access) + CS_HIGH_PS
        return access

    def pin(self, name, value, earliest):
        clocks = self.timing()
        time = round_up(earliest)
        while True:
            pin = vecfile.Pin(time, name, value)
            if clocks.quiet([(HOUSE, None)], *clocks.write_guard(clocks.pin_stamp(pin))):
                break
            time += SEARCH_STEP_PS
        self.vector.pins.append(pin)
        return pin

    def lock_check(self, earliest):
        clocks = self.timing()
        time = round_up(earliest)
        while True:
            stamp = clocks.timestamp(time)
            if clocks.quiet([(port, None) for port in range(PORTS)],
                            stamp - clocking.LOOP_LATENCY, stamp + clocking.WRITE_GUARD_AFTER):
                break
            time += SEARCH_STEP_PS
        self.vector.locks.append(vecfile.LockCheck(time))

    # Register groups

    def rate_classes(self, earliest=0):
        value = sum(code << (2 * index) for index, code in enumerate(self.rate_codes))
        return self.write(ADDR_RATE_CLASS, value, earliest=earliest)

    def context(self, index, P, state, T=0, D=0, n=0, fields=range(12)):
        rate = 1 << self.rate_codes[index]
        Q = loop_filter.divide(rate >> self.decimation(index), P)
        values = {
            0: (T >> 24) & 0xFFFFFFFF, 1: T & 0xFFFFFF,
            2: P >> 32, 3: P & 0xFFFFFFFF,
            4: (D >> 32) & 0xFFFFFF, 5: D & 0xFFFFFFFF,
            6: Q >> 32, 7: Q & 0xFFFFFFFF,
            8: Q >> 32, 9: Q & 0xFFFFFFFF,
            10: n, 11: state,
        }
        for field in fields:
            self.write(context_address(index, field), values[field])

    def preset_period(self, index, error_ppm=0):
        port = self.vector.ports[index]
        samples = (1 << self.rate_codes[index]) * clocking.FRAME_EDGES
        numerator = (samples * port.period * (1_000_000 + error_ppm)) << 48
        denominator = MCLK_PS * 1_000_000
        return (numerator + denominator // 2) // denominator

    # Expectations

    def finish(self, last_frame, first_out=1, tail_ps=1_000_000, allow_restart=False, model=asrc_model.Chip,
               **options):
        house = self.port_timing(HOUSE)
        self.vector.end = house.edge(last_frame, clocking.FRAME_EDGES - 1) + tail_ps
        chip = model(self.vector, **options).run()
        if chip.conflicts:
            raise RuntimeError(f"{self.name}: " + "\n".join(chip.conflicts[:10]))

        # The tick phase is only known up to a constant, so no expectation may depend on it
        stale = [entry for entry in chip.loop.log if entry[0] in ("stale", "restart")]
        if stale and not allow_restart:
            raise RuntimeError(f"{self.name}: context goes stale or restarts: {stale[:4]}")

        for access in self.vector.spi:
            if not access.write:
                access.data = chip.read_values[access.time] & access.mask
        for check in self.vector.locks:
            check.value = chip.lock_values[check.time]
        for frame in range(first_out, last_frame + 1):
            enables, words = chip.outputs.get(frame, (0, [0] * 16))
            self.vector.outs[frame] = vecfile.OutFrame(enables, words)
        self.chip = chip
        return chip

    def save(self, directory):
        vecfile.write_vector(directory / f"{self.name}.vec", self.vector)

    def figure(self):
        runs = [access for access in self.vector.spi if access.run]
        if not runs:
            return None
        t_run = self.clocks.spi_last_rise(runs[0])
        enabled = [frame for frame in sorted(self.vector.outs) if self.vector.outs[frame].enable == 0xF]
        if len(enabled) < 64:
            return None
        house = self.port_timing(HOUSE)
        t_end = house.edge(enabled[63], 1 + 32 * 3 + 23)
        return round((t_end - t_run) / MCLK_PS)


# Input signals

def tone_source(rate, seed, amplitude=0.5, noise=256):
    generator = np.random.default_rng(seed)
    frequencies = generator.uniform(300.0, 0.2 * min(rate, 48000), 4)
    phases = generator.uniform(0.0, 2 * math.pi, 4)

    def samples(frame):
        time = frame / rate
        values = amplitude * (1 << 23) * np.sin(2 * math.pi * frequencies * time + phases)
        values += generator.integers(-noise, noise + 1, 4)
        return np.clip(np.round(values), -(1 << 23), (1 << 23) - 1).astype(int)

    return samples


def frames_until(timing, end_ps):
    frame = 1
    while timing.lrclk_rise(frame) < end_ps:
        frame += 1
    return range(1, frame)


def tone_inputs(scenario, rates, last_house_frame, seed):
    end = scenario.port_timing(HOUSE).edge(last_house_frame, 127)
    for port in range(PORTS):
        timing = scenario.port_timing(port)
        scenario.input_frames(port, frames_until(timing, end), tone_source(rates[port], seed + port))


# Common setup

NEAR_192K = [40688, 40696, 40692, 40700, 40692]
LOCKED = state_word(preset=1, track=1, enable=1)


def start_ports(scenario, rates, start, periods=None, spacing=20_000):
    delays = [8000, 10000, 12000, 14000, 9000]
    for index, rate in enumerate(rates):
        period = periods[index] if periods else None
        scenario.port(index, rate, start + spacing * index, delays[index], period=period)


def locked_setup(scenario, contexts, state, fields=range(12)):
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    scenario.rate_classes()
    for index in contexts:
        scenario.context(index, scenario.preset_period(index), state, fields=fields)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS)


def check_setup_time(scenario, start):
    if scenario.spi_free > start:
        raise RuntimeError(f"{scenario.name}: setup runs into the first frames")


def last_frame_after(scenario, time, frames=2):
    house = scenario.port_timing(HOUSE)
    last = 1
    while house.lrclk_rise(last) < time + frames * clocking.FRAME_EDGES * house.period:
        last += 1
    return last


# Runs

def workload():
    scenario = Scenario("workload", "16 channels at 192 kHz, contexts written locked, RUN after start")
    start = 150_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)
    locked_setup(scenario, range(5), LOCKED)
    check_setup_time(scenario, start)

    house = scenario.port_timing(HOUSE)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, earliest=house.lrclk_rise(6) + 1_000_000, run=True)
    scenario.read(ADDR_STATUS, mask=0x7FFF)
    last = 6 + 64 + 4
    tone_inputs(scenario, rates, last, 100)
    scenario.finish(last)
    return scenario


def bwswitch():
    scenario = Scenario("bwswitch", "switch from 50 Hz to 2 Hz gains during the run, context read-back")
    start = 160_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)

    # Preset periods are off and port 1 starts with a negative drift, so the error is never zero
    switch_count = 8
    error_ppm = [200, -150, 80, -250, 120]
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    scenario.write(ADDR_SWITCH_COUNT, switch_count)
    scenario.rate_classes()
    for index in range(5):
        state = state_word(preset=1, enable=1, good=switch_count - 2 - index)
        drift = (-(1 << 30)) & ((1 << 56) - 1) if index == 1 else 0
        scenario.context(index, scenario.preset_period(index, error_ppm[index]), state, D=drift)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    # Context c switches at its (c + 2)th running update, house frame 4 (c + 3) at most
    house = scenario.port_timing(HOUSE)
    scenario.lock_check(house.lrclk_rise(6))
    after_switch = house.lrclk_rise(30)
    scenario.lock_check(after_switch)
    scenario.read(ADDR_STATUS, earliest=after_switch, mask=0x7FFF)
    scenario.read(ADDR_IRQ_STATUS, mask=0x1F)
    for index in range(5):
        for field in range(12):
            scenario.read(context_address(index, field))

    last = last_frame_after(scenario, scenario.spi_free)
    tone_inputs(scenario, rates, last, 200)
    scenario.finish(last)
    return scenario


def ratemix_run(name, title, port_rates, house_rate, house_frames, seed):
    scenario = Scenario(name, title)
    start = 80_000_000
    start_ports(scenario, list(port_rates) + [house_rate], start, spacing=1_234_000)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    house = scenario.port_timing(HOUSE)
    late = house.lrclk_rise(house_frames - 4)
    for port in range(PORTS):
        scenario.read(ADDR_RATIO + port, earliest=late)
    for port in range(PORTS):
        scenario.read(ADDR_POSITION + port)
    last = max(house_frames, last_frame_after(scenario, scenario.spi_free, 1))
    tone_inputs(scenario, port_rates, last, seed)
    scenario.finish(last)
    return scenario


def ratemix():
    return ratemix_run("ratemix", "input ports at 44.1, 48, 96 and 192 kHz, house at 48 kHz",
                       [44100, 48000, 96000, 192000], 48000, 14, 300)


def ratemix_house192():
    return ratemix_run("ratemix_house192", "input ports at 44.1, 88.2, 176.4 and 48 kHz, house at 192 kHz",
                       [44100, 88200, 176400, 48000], 192000, 44, 310)


def ratemix_house96():
    return ratemix_run("ratemix_house96", "input ports at 48, 88.2, 192 and 44.1 kHz, house at 96 kHz",
                       [48000, 88200, 192000, 44100], 96000, 24, 320)


def r6_pattern(base, data_frames):
    coefficients = asrc_model.engine.Interpolator().coefficients(0)
    generator = np.random.default_rng(600)
    high = (1 << 23) - 1
    low = -(1 << 23)
    frames = {}
    for frame in data_frames:
        tap = (base - frame) % 256
        positive = tap >= 128 or coefficients[tap] >= 0
        frames[frame] = [high if positive else low, low if positive else high, 0,
                         int(generator.integers(low, high + 1))]
    return frames


def r6_position(scenario, port, n, fraction, phase=31, quotient_high=None):
    quotient = 0 if fraction is None else (1 << 25) - 16 * ((phase << 16) + fraction)
    if quotient_high is not None:
        scenario.write(context_address(port, 6), quotient_high)
    scenario.write(context_address(port, 7), quotient)
    scenario.write(context_address(port, 10), n)


# Entries read by phase 7 at taps 0 to 3 when f > 0 (m = 32 k + 7)
ROUNDING_ENTRIES = {7: 1 << 8, 39: 0, 71: (1 << 29) - 384, 103: 0}


def rounding_entries(scenario):
    for entry, h in ROUNDING_ENTRIES.items():
        scenario.write(ADDR_COEF_ADDR, entry)
        scenario.write(ADDR_COEF_LO, h)
        scenario.write(ADDR_COEF_HI, 0)


def coefficient_access(scenario, h, s):
    scenario.write(ADDR_COEF_ADDR, 2047)
    scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_COEF_LO)
    scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_COEF_LO)
    scenario.read(ADDR_COEF_ADDR)

    # Entry 3 is changed, read back and restored before RUN
    scenario.write(ADDR_COEF_ADDR, 3)
    scenario.write(ADDR_COEF_LO, (h[3] + 0x12345) & 0xFFFFFFFF)
    scenario.write(ADDR_COEF_HI, (s[3] - 0x12345) & 0xFFFFFFFF)
    scenario.write(ADDR_COEF_ADDR, 3)
    scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_COEF_LO)
    scenario.write(ADDR_COEF_ADDR, 3)
    scenario.write(ADDR_COEF_LO, h[3] & 0xFFFFFFFF)
    scenario.write(ADDR_COEF_HI, s[3] & 0xFFFFFFFF)
    scenario.write(ADDR_COEF_ADDR, 3)
    scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_COEF_LO)


def r6():
    scenario = Scenario("r6", "directed positions: tap 127 at phase 31 with f = 0 and f > 0, "
                        "saturation and zero operands, coefficient access")
    data_frames = range(1, 40)
    port_start = 20_000_000
    for port in range(PORTS):
        scenario.port(port, 192000, port_start + 20_000 * port, 8000 + 2000 * port)
        scenario.gap(port, 40, 2_000_000_000)
    house_start = 236_000_000
    scenario.port(HOUSE, 192000, house_start, 9000)

    # Full-scale samples with the signs of the phase-0 coefficients around ring index 20
    center_base = 84
    pattern = r6_pattern(center_base, data_frames)
    for port in range(PORTS):
        scenario.input_frames(port, data_frames, lambda frame: pattern[frame])

    # Port contexts stay frozen (CTX_ENABLE = 0) with T far ahead of the house time. Then dt
    # saturates to -2^15 cycles and Q = 2^20 - 16 f puts the port at n - 67 + (31 + f / 2^16) / 32.
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    scenario.rate_classes()
    coefficient_access(scenario, *prototype.load_entries())
    rounding_entries(scenario)
    running = state_word(phase=2, preset=1, track=1, enable=1)
    fractions = [0, 1, 0xFFFF, 0x8000]
    for port in range(PORTS):
        scenario.write(context_address(port, 0), 0x40000000)
        scenario.write(context_address(port, 6), 0)
        r6_position(scenario, port, 131 + 19, fractions[port])
        scenario.write(context_address(port, 11), running)
    scenario.context(HOUSE, scenario.preset_period(HOUSE), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, (1 << (8 + HOUSE)) | RUN, run=True)
    scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_IRQ_STATUS, mask=0x80)
    check_setup_time(scenario, house_start)

    house = scenario.port_timing(HOUSE)
    scenario.spi_free = house.lrclk_rise(6)
    for port in range(PORTS):
        scenario.read(ADDR_POSITION + port)

    # Phase 31 on the data, phase 0 for saturation and zeros, then tap 127 on the oldest sample
    scenes = [(center_base + 3, [0, 0x0001, 0xFFFF, 0x4000]),
              (center_base + 2, [None] * 4),
              (131 + 1, [0, 0x0001, 0xFFFF, 0x8000])]
    for n, scene_fractions in scenes:
        scenario.spi_free += clocking.FRAME_EDGES * house.period
        for port in range(PORTS):
            r6_position(scenario, port, n, scene_fractions[port])
        for port in range(PORTS):
            scenario.read(ADDR_POSITION + port)

    # Rounding boundaries at phase 7, f = 2, newest sample at ring index 4. Taps 0 and 2 read
    # frames 4 and 2, where channel 1 is 2^23 - 1, with c24 = 1 and 2^21 - 1. Channel 1 then
    # sums to exactly 2^44 through an odd partial sum, and tap 2 has c_full + 2^23 = 2^45 - 2^24,
    # an exact multiple of 2^24. Port 1 gets the same position with Q >= 1, so Q[39:32] counts.
    scenario.spi_free += clocking.FRAME_EDGES * house.period
    rounding_n = 4 - engine.NEWEST_OFFSET + 67
    for port in range(PORTS):
        if port == 1:
            r6_position(scenario, port, rounding_n + 128, 2, phase=7, quotient_high=1)
        else:
            r6_position(scenario, port, rounding_n, 2, phase=7)
    for port in range(PORTS):
        scenario.read(ADDR_POSITION + port)
    for port in range(PORTS):
        scenario.read(context_address(port, 6))

    last = last_frame_after(scenario, scenario.spi_free)
    scenario.finish(last)
    return scenario


def mute():
    scenario = Scenario("mute", "mute pin and SOFT_MUTE on and off during traffic")
    start = 80_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    house = scenario.port_timing(HOUSE)
    half = 64 * house.period
    scenario.pin("mute", 1, house.lrclk_rise(8) + half)
    scenario.read(ADDR_STATUS, earliest=house.lrclk_rise(9), mask=0xFFFF)
    scenario.pin("mute", 0, house.lrclk_rise(12) + half)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN | SOFT_MUTE, earliest=house.lrclk_rise(15))
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, earliest=house.lrclk_rise(19))
    scenario.pin("mute", 1, house.lrclk_rise(22) + half)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN | SOFT_MUTE, earliest=house.lrclk_rise(24))
    scenario.pin("mute", 0, house.lrclk_rise(27) + half)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, earliest=house.lrclk_rise(29))
    last = 34
    tone_inputs(scenario, rates, last, 400)
    scenario.finish(last)
    return scenario


def rxreset():
    scenario = Scenario("rxreset", "receiver resets alone during traffic, at odd and even frame counts")
    start = 80_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    port1 = scenario.port_timing(1)
    port2 = scenario.port_timing(2)
    scenario.write(ADDR_CONTROL, running | rx_reset_bit(1), earliest=port1.edge(9, 70))
    scenario.write(ADDR_CONTROL, running, earliest=port1.edge(14, 70))
    scenario.write(ADDR_CONTROL, running | rx_reset_bit(2), earliest=port2.edge(18, 70))
    scenario.write(ADDR_CONTROL, running, earliest=port2.edge(21, 70))
    last = 34
    tone_inputs(scenario, rates, last, 500)
    scenario.finish(last)
    return scenario


def reset_in_frame(scenario, port, frame, control):
    # CONTROL write whose RX_RESET change takes effect after the port's LRCLK rise and before
    # edge 120 of the frame
    timing = scenario.port_timing(port)
    clocks = scenario.timing()
    access = scenario.write(ADDR_CONTROL, control, earliest=timing.edge(frame, 0))
    effective = clocks.time_of(clocks.write_stamp(access))
    if not timing.edge(frame, 0) < effective < timing.edge(frame, clocking.LAST_DATA_EDGE):
        raise RuntimeError(f"{scenario.name}: RX_RESET[{port}] changes at {effective}, outside edges 0 to "
                           f"{clocking.LAST_DATA_EDGE} of frame {frame}")
    return effective


def rxreset_mid():
    # Port 0's ring has wrapped, so the slot of the frame that the reset drops holds the
    # sample 256 frames older unless a zero frame is written there
    scenario = Scenario("rxreset_mid", "receiver reset of port 0 set and cleared in the middle of frames, "
                        "after its ring has wrapped")
    start = 80_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    frame = 260
    reset_in_frame(scenario, 0, frame, running | rx_reset_bit(0))
    release = reset_in_frame(scenario, 0, frame + 3, running)
    last = last_frame_after(scenario, release, 130)
    tone_inputs(scenario, rates, last, 1800)
    scenario.finish(last)
    return scenario


def rxreset_dec96():
    # Port 1 is decimated by 2, so a frame that the reset drops without a zero frame would
    # leave a hole in S2's region, and the older samples would be read one slot off
    scenario = Scenario("rxreset_dec96", "receiver reset of port 1, decimated by 2 into a 96 kHz house, "
                        "set and cleared in the middle of frames")
    start = 80_000_000
    rates = [96000, 192000, 96000, 96000]
    start_ports(scenario, rates + [96000], start)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    house = scenario.port_timing(HOUSE)
    ready = house.lrclk_rise(1) + refill_time(scenario, 192000, 1)
    frame = len(frames_until(scenario.port_timing(1), ready)) + 8
    reset_in_frame(scenario, 1, frame, running | rx_reset_bit(1))
    release = reset_in_frame(scenario, 1, frame + 3, running)
    last = last_frame_after(scenario, release, 80)
    tone_inputs(scenario, rates, last, 1900)
    scenario.finish(last)
    return scenario


def reset_after_hand_over(scenario, port, first_frame, control):
    # CONTROL write that sets RX_RESET once the frame taken at edge 120 is in the banks and
    # before the next LRCLK rise, in the first frame from first_frame on that leaves room
    timing = scenario.port_timing(port)
    clocks = scenario.timing()
    sources = [(port, None), (HOUSE, None)]
    for frame in range(first_frame, first_frame + 20):
        target = clocks.timestamp(timing.edge(frame, clocking.LAST_DATA_EDGE)) + clocking.FRAME_WRITTEN + 2
        if clocks.quiet(sources, *clocks.write_guard(target)):
            break
    access = scenario.write(ADDR_CONTROL, control, earliest=spi_start(clocks, True, ADDR_CONTROL, target))
    if clocks.write_stamp(access) != target:
        raise RuntimeError(f"{scenario.name}: RX_RESET[{port}] set at {clocks.write_stamp(access)}, wanted {target}")
    return frame


def rxreset_late():
    # At 44.1 kHz the next LRCLK rise comes 153 cycles after edge 120, so the set can follow
    # the frame's write into the banks. The frame keeps its samples, and its count gets no
    # zero frame.
    scenario = Scenario("rxreset_late", "receiver reset of port 0 at 44.1 kHz set after a frame's hand-over "
                        "and before the next LRCLK rise")
    start = 80_000_000
    rates = [44100, 48000, 48000, 48000]
    start_ports(scenario, rates + [48000], start)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN)
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    frame = reset_after_hand_over(scenario, 0, 10, running | rx_reset_bit(0))
    release = reset_in_frame(scenario, 0, frame + 3, running)
    last = last_frame_after(scenario, release, 6)
    tone_inputs(scenario, rates, last, 2100)
    scenario.finish(last)
    scenario.reset_frame = frame
    return scenario


def write_at(scenario, addr, data, stamp):
    # Write that takes effect exactly at stamp, or None when the SPI port is still busy then
    clocks = scenario.timing()
    time = spi_start(clocks, True, addr, stamp)
    if time < scenario.spi_free:
        return None
    access = vecfile.SpiAccess(time, True, addr, data)
    scenario.vector.spi.append(access)
    scenario.spi_free = clocks.spi_end(access) + CS_HIGH_PS
    if addr == ADDR_CONTROL:
        scenario.control = data
    return access


# Arrival of each port in cycles after the house event. The four S2 passes run from about
# 24 to 225 cycles after the event, and a frame waits for the free cycles at the end of a
# pass. Port 1 arrives in the second pass, port 0 in the third and ports 2 and 3 in the
# fourth, so no lower-numbered port's frame takes the cycle after a port's own write at
# the end of its pass. The bench's slot probe counts one such write for each port.
WAIT_ARRIVALS = [138, 86, 182, 186]


def rxreset_wait():
    # Every port is decimated by 2, so each house event runs four S2 passes. RX_RESET is
    # set one cycle before edge 120 of a frame early in a pass, and the zero frame of its
    # count waits for the pass to end. The port's next word clock event closes the next
    # count meanwhile, so the two zero frames are written in consecutive free cycles. The
    # frame itself carries zeros, so its count holds zero whichever way the set meets it.
    scenario = Scenario("rxreset_wait", "receiver resets of every port decimated by 2 into a 96 kHz house, "
                        "set while a frame waits behind the S2 passes")
    start = 80_000_000
    rates = [192000] * 4
    start_ports(scenario, rates + [96000], start)
    clocks = scenario.timing()
    house = scenario.port_timing(HOUSE)
    ready = house.lrclk_rise(1) + refill_time(scenario, 192000, 0)
    event = next(item.timestamp for item in clocks.events[HOUSE] if clocks.time_of(item.timestamp) > ready)
    for port in range(PORTS):
        arrival = next(item.timestamp for item in clocks.arrivals[port] if item.timestamp > event)
        shift = (event + WAIT_ARRIVALS[port] - arrival) % 600
        timing = scenario.vector.ports[port]
        scenario.port(port, 192000, timing.start + shift * MCLK_PS, timing.delay)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    scenario.write(ADDR_CONTROL, running, earliest=ready, run=True)
    clocks = scenario.timing()

    silent = []
    release = 0
    for port in range(PORTS):
        for event in clocks.events[HOUSE]:
            if clocks.time_of(event.timestamp) < scenario.spi_free + 2 * SETUP_START_PS:
                continue
            arrival = next(item for item in clocks.arrivals[port] if item.timestamp > event.timestamp)
            if abs(arrival.timestamp - event.timestamp - WAIT_ARRIVALS[port]) > 2:
                raise RuntimeError(f"{scenario.name}: port {port} arrives {arrival.timestamp - event.timestamp} "
                                   f"cycles after the house event")
            edge = arrival.timestamp - clocking.FRAME_ARRIVAL_LATENCY
            if write_at(scenario, ADDR_CONTROL, running | rx_reset_bit(port), edge - 1):
                break
        silent.append((port, arrival.frame))
        timing = scenario.port_timing(port)
        access = scenario.write(ADDR_CONTROL, running, earliest=timing.edge(arrival.frame + 2, 0))
        release = clocks.time_of(clocks.write_stamp(access))
    last = last_frame_after(scenario, release, 24)
    tone_inputs(scenario, rates, last, 2300)
    for port, frame in silent:
        scenario.vector.inputs[(port, frame)] = [0] * engine.CHANNELS
    scenario.finish(last)
    return scenario


# The house starts 5.8 us after the ports, so port 0's events come 535 cycles after each
# house event and its frames arrive 500 cycles after it, clear of the snapshots and of the
# end of the clear
RECLASS_HOUSE_SHIFT = 5_800_000


def rxreset_reclass():
    # RX_RESET of port 0 is set just before RATE_CLASS takes it from f = 1 to f = 0 in the
    # 96 kHz house, so two of its counts close in the house frame in which its frames are
    # discarded. They get no zero frame, and the ring is refilled by the 256th write after
    # the clear.
    scenario = Scenario("rxreset_reclass", "receiver reset of port 0 held while RATE_CLASS takes it from "
                        "f = 1 to f = 0 in a 96 kHz house")
    start = 80_000_000
    rates = [192000, 96000, 96000, 96000]
    start_ports(scenario, rates + [96000], start)
    house = scenario.vector.ports[HOUSE]
    scenario.port(HOUSE, 96000, start + RECLASS_HOUSE_SHIFT, house.delay)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN)
    check_setup_time(scenario, start)

    running = ALL_CONTEXTS | RUN
    clocks = scenario.timing()
    port0 = scenario.port_timing(0)
    house = scenario.port_timing(HOUSE)
    reset_in_frame(scenario, 0, len(frames_until(port0, house.lrclk_rise(12))) + 1, running | rx_reset_bit(0))
    scenario.rate_codes[0] = RATE_CODE[96000]
    change = scenario.rate_classes()
    changed = next(event for event in clocks.events[HOUSE] if event.timestamp > clocks.write_stamp(change))
    scenario.context(0, scenario.preset_period(0), LOCKED, fields=[2, 3, 8, 9, 11])
    cleared = clocks.time_of(changed.timestamp)
    reset_in_frame(scenario, 0, len(frames_until(port0, cleared)) + 8, running)

    ready = cleared + engine.RING * port0.period * clocking.FRAME_EDGES
    last = last_frame_after(scenario, ready, 4)
    tone_inputs(scenario, rates, last, 2200)
    chip = scenario.finish(last)
    cleared_at, refilled_at = reclass_frames(chip, 0)
    if cleared_at != changed.frame or refilled_at > last - 3:
        raise RuntimeError(f"{scenario.name}: port 0 cleared at house event {cleared_at} and refilled at "
                           f"{refilled_at}, run ends at {last}")
    return scenario


def next_event_or_tick(clocks, stamp, sources):
    # First event of the given sources, or tick, at or after stamp
    following = [event.timestamp for source in sources for event in clocks.events[source]
                 if event.timestamp >= stamp]
    following.append(-(-stamp // loop_filter.TICK_PERIOD) * loop_filter.TICK_PERIOD)
    return min(following)


def context_ahead():
    scenario = Scenario("context_ahead", "port 0 faster than its preset period, so its T runs ahead "
                        "of its events, and a context write read back at once")
    start = 60_000_000
    scenario.port(0, 44100, start, 8000)
    scenario.port(HOUSE, 48000, start + 1_234_000, 9000)
    enabled = (1 << (8 + 0)) | (1 << (8 + HOUSE))

    # Port 0's preset period is 1,000 ppm too long, so every update finds its event early and
    # leaves T a few cycles past the event's timestamp, more with each update
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    scenario.rate_classes()
    scenario.context(0, scenario.preset_period(0, 1000), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.context(HOUSE, scenario.preset_period(HOUSE), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, enabled)
    scenario.write(ADDR_CONTROL, enabled | RUN, run=True)
    check_setup_time(scenario, start)

    # After one of port 0's updates, context 3 (idle, CTX_ENABLE clear) is written and read
    # back before the next house event or tick, so port 0's event is still the loop's
    # latest one when the write is applied. T and tstamp of port 0 are read afterwards.
    clocks = scenario.timing()
    span = 2 * clocking.LOOP_LATENCY + 2 * clocking.WRITE_GUARD_AFTER + 300
    event = next(event for event in clocks.events[0][2:]
                 if next_event_or_tick(clocks, event.timestamp, [HOUSE]) > event.timestamp + span)
    earliest = clocks.time_of(event.timestamp + clocking.LOOP_LATENCY + 1)
    scenario.write(context_address(3, 0), 0x12345678, earliest=earliest)
    written = scenario.read(context_address(3, 0))
    captured = clocks.read_window(written)[1] + clocking.WRITE_GUARD_AFTER
    if next_event_or_tick(clocks, event.timestamp, [HOUSE]) <= captured:
        raise RuntimeError(f"{scenario.name}: the read-back is not done before the next event")
    ahead = scenario.read(context_address(0, 0))
    stamp = scenario.read(context_address(0, FIELD_TSTAMP))

    last = last_frame_after(scenario, scenario.spi_free, frames=4)
    end = scenario.port_timing(HOUSE).edge(last, 127)
    scenario.input_frames(0, frames_until(scenario.port_timing(0), end), tone_source(44100, 700))
    scenario.finish(last)
    if not 0 < ahead.data - stamp.data < 1 << 16:
        raise RuntimeError(f"{scenario.name}: port 0's T is not ahead of its event")
    return scenario


# Decimated ports

def ppm_period(rate, ppm):
    return round(BCLK_PS[rate] * (1_000_000 - ppm) / 1_000_000 / 4) * 4


def refill_time(scenario, rate, port):
    # Time after the first house event by which the port's ring has been refilled
    shift = scenario.decimation(port)
    ring = decimation.LAYOUT[shift]["ring"][1]
    return int((ring + 12) * (1 << shift) * 1e12 / rate)


def decimated_run(*args, **options):
    # The house start is moved in steps of 40 MCLK cycles until no port's frame arrives at
    # the end of the clear that follows the first house event
    for attempt in range(12):
        try:
            return decimated_attempt(*args, house_shift=348_000 * attempt, **options)
        except RuntimeError as error:
            if "end of its clear" not in str(error):
                raise
    raise RuntimeError(f"{args[0]}: every house start meets a frame at the end of a clear")


def decimated_attempt(name, title, port_rates, house_rate, seed, compared, periods=None, wrap=False,
                      spacing=150_000, full_setup=False, house_shift=0):
    scenario = Scenario(name, title)
    start = 150_000_000 if full_setup else 80_000_000
    start_ports(scenario, list(port_rates) + [house_rate], start, periods=periods, spacing=spacing)
    house = scenario.vector.ports[HOUSE]
    scenario.port(HOUSE, house_rate, house.start + house_shift, house.delay, period=house.period)
    locked_setup(scenario, range(5), LOCKED, fields=range(12) if full_setup else [2, 3, 8, 9, 11])
    check_setup_time(scenario, start)

    # RUN once every decimated ring has been refilled after the clear at the first house event
    house = scenario.port_timing(HOUSE)
    ready = house.lrclk_rise(1) + max(refill_time(scenario, rate, port) for port, rate in enumerate(port_rates)
                                      if scenario.decimation(port))
    run = scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, earliest=ready, run=True)
    first = last_frame_after(scenario, run.time, 1)
    last = first + compared + 2
    if wrap:
        preset_wrap(scenario, house.lrclk_rise((first + last) // 2))
    tone_inputs(scenario, port_rates, last, seed)
    scenario.finish(last)
    return scenario


def decimate_house96():
    return decimated_run("decimate_house96", "decimation by 2 in both families: ports at 192, 176.4, 96 and "
                         "88.2 kHz, house at 96 kHz", [192000, 176400, 96000, 88200], 96000, 1100, 24)


def decimate_house48():
    return decimated_run("decimate_house48", "decimation by 4 and by 2 in both families: ports at 192, 176.4, "
                         "96 and 88.2 kHz, house at 48 kHz", [192000, 176400, 96000, 88200], 48000, 1200, 16)


def workload_rate(house_rate):
    # Ports 1,000 ppm fast and the house 1,000 ppm slow, so that the arrivals sweep the
    # house frame, with the ports a quarter frame apart
    periods = [ppm_period(192000, 1000)] * 4 + [ppm_period(house_rate, -1000)]
    name = f"workload_dec{house_rate // 1000}"
    return decimated_run(name, f"16 channels at 192 kHz decimated into a {house_rate / 1000:g} kHz house, "
                         "contexts written locked, RUN after the rings are refilled",
                         [192000] * 4, house_rate, 1300 + house_rate // 1000, 64, periods=periods,
                         spacing=1_300_864, full_setup=True)


def workload_dec96():
    return workload_rate(96000)


def workload_dec44():
    return workload_rate(44100)


def preset_wrap(scenario, middle):
    # Port counts preset so that each wraps near the middle of the compared frames, port p
    # 8 p frames after port 0
    for port in range(PORTS):
        frames = len(frames_until(scenario.port_timing(port), middle))
        scenario.vector.preset_count(port, (65536 - frames + 8 * port) // 4 * 4)


def decimated_wrap():
    return decimated_run("decimated_wrap", "ports at 192 kHz decimated by 4 into a 48 kHz house, word-clock "
                         "counts preset to wrap during the compared frames", [192000] * 4, 48000, 1400, 24,
                         wrap=True)


def reclass():
    # Port 0 runs at 192 kHz announced as 96 kHz, so f = 0 into the 96 kHz house, until
    # RATE_CLASS gives its own class. That makes f = 1, restarts its context and clears it.
    scenario = Scenario("reclass", "RATE_CLASS of port 0 changed while running, from f = 0 to f = 1 "
                        "in a 96 kHz house")
    start = 80_000_000
    rates = [192000, 96000, 88200, 96000]
    start_ports(scenario, rates + [96000], start, spacing=300_000)
    scenario.rate_codes[0] = RATE_CODE[96000]
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    # The restarted context is written locked again, for its new rate class
    house = scenario.port_timing(HOUSE)
    scenario.rate_codes[0] = RATE_CODE[192000]
    change = scenario.rate_classes(earliest=house.lrclk_rise(20))
    scenario.context(0, scenario.preset_period(0), LOCKED, fields=[2, 3, 8, 9, 11])
    ready = scenario.timing().time_of(scenario.timing().write_stamp(change)) + refill_time(scenario, 192000, 0)
    last = last_frame_after(scenario, ready, 12)
    tone_inputs(scenario, rates, last, 1500)
    scenario.finish(last)
    return scenario


def reclass_frames(chip, port):
    # House events of the port's clear and of its refill
    cleared = [count for count, cleared_port in chip.clears if cleared_port == port]
    refilled = [count for count, refilled_port in chip.refills if refilled_port == port]
    return cleared[-1], refilled[-1]


# Ring shrink, return to f = 0, house gap and coefficient accesses

class RegionChip(asrc_model.Chip):
    # Model run that also keeps the ring slots at every house event, the ring state of
    # each cleared port and the frames at which a stage was capped
    def __init__(self, vector, **options):
        super().__init__(vector, **options)
        self.ring_slots = {}
        self.cleared_rings = []
        self.capped = set()
        self.current = None

    def house_event(self, stamp, house_count):
        self.ring_slots[house_count] = [(path.f, path.ring.slot, path.ring.fresh) for path in self.paths]
        super().house_event(stamp, house_count)

    def clear_port(self, port, factor_log, house_count):
        ring = self.paths[port].ring
        self.cleared_rings.append((house_count, port, self.paths[port].f, ring.slot, ring.fresh))
        super().clear_port(port, factor_log, house_count)

    def decimated_frame(self, port, house_count, *args):
        self.current = (port, house_count)
        super().decimated_frame(port, house_count, *args)

    def frame_outcome(self, path, bank, *args):
        outcome, words = super().frame_outcome(path, bank, *args)
        if any(outcome[0]):
            self.capped.add(self.current)
        return outcome, words


def house_event_of(scenario, frame):
    return next(event for event in scenario.timing().events[HOUSE] if event.frame == frame)


def house_event_time(scenario, frame):
    return scenario.timing().time_of(house_event_of(scenario, frame).timestamp)


def coefficient_sweep(scenario, first_frame, offsets, entry):
    # Each COEF_HI write lands a few cycles before a house event's frame start, at a new
    # offset every house frame, so that one of them is still being served when the frame
    # starts. The entries are written back with their own values.
    h, s = prototype.load_entries()
    clocks = scenario.timing()
    scenario.write(ADDR_COEF_ADDR, entry, earliest=house_event_time(scenario, first_frame - 1))
    for step, offset in enumerate(offsets):
        target = house_event_of(scenario, first_frame + step).timestamp + offset
        scenario.write(ADDR_COEF_LO, h[entry + step] & 0xFFFFFFFF, earliest=clocks.time_of(target - 1200))
        time = round_up(clocks.time_of(target - clocking.SPI_WRITE_LATENCY - 2)
                        - clocks.spi_last_rise(vecfile.SpiAccess(0, True, 0, 0)))
        while clocks.write_stamp(vecfile.SpiAccess(time, True, ADDR_COEF_HI, 0)) < target:
            time += 1000
        access = scenario.write(ADDR_COEF_HI, s[entry + step] & 0xFFFFFFFF, earliest=time)
        if clocks.write_stamp(access) != target:
            raise RuntimeError(f"{scenario.name}: COEF_HI write at {clocks.write_stamp(access)}, wanted {target}")


SWEEP_OFFSETS = range(11, 27, 3)
SHRINK_RATES = [192000, 192000, 192000, 48000]


def shrink_ports(scenario, start, house_shift):
    # The 192 kHz ports run 8 ps a BCLK period fast, so their frames drift slowly ahead
    # of the house events and away from the snapshots after the house gap
    periods = [BCLK_PS[192000] - 4] * 3 + [BCLK_PS[48000]] * 2
    start_ports(scenario, SHRINK_RATES + [48000], start, periods=periods, spacing=20_000)
    house = scenario.vector.ports[HOUSE]
    scenario.port(HOUSE, 48000, house.start + house_shift, house.delay)


def arrival_lead(scenario, frame):
    # Cycles from the last 192 kHz frame arrival before a house event to the event
    clocks = scenario.timing()
    event = house_event_of(scenario, frame).timestamp
    return [event - max(arrival.timestamp for arrival in clocks.arrivals[port] if arrival.timestamp <= event)
            for port in range(3)]


def reclass_shrink_build(house_shift, change_frame=None, gap_length=0):
    scenario = Scenario("reclass_shrink", "ring shrinks from 162 to 134 slots with its write slot beyond "
                        "the new ring, a port back to f = 0, a house gap, coefficient writes at house events")
    start = 80_000_000
    rates = SHRINK_RATES
    shrink_ports(scenario, start, house_shift)

    # Ports 0 to 2 run at 192 kHz with the 96 kHz class, so f = 1 in the 48 kHz house. The
    # contexts are preset for that, but RATE_CLASS keeps its reset value at first.
    for port in range(3):
        scenario.rate_codes[port] = RATE_CODE[96000]
    gap_frame = None
    if change_frame is not None:
        gap_frame = change_frame + 30
        scenario.gap(HOUSE, gap_frame, gap_length)
    # The house gap leaves the house context with unlock errors until it restarts, and
    # a short ENABLE_COUNT gives the outputs back a few frames later
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    scenario.write(ADDR_ENABLE_COUNT, 4)
    for index in range(5):
        scenario.context(index, scenario.preset_period(index), LOCKED, fields=[2, 3, 8, 9, 11])
    check_setup_time(scenario, start)

    # House events while a coefficient write is served, every F still 0
    coefficient_sweep(scenario, 3, SWEEP_OFFSETS, 16)
    clocks = scenario.timing()
    classes = scenario.rate_classes(earliest=house_event_time(scenario, 3 + len(SWEEP_OFFSETS)))
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS)

    # The same with ports 0 to 2 decimated and refilling, RUN still 0
    first = last_frame_after(scenario, scenario.spi_free, 1)
    coefficient_sweep(scenario, first, SWEEP_OFFSETS, 64)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)

    if change_frame is None:
        ready = clocks.time_of(clocks.write_stamp(classes)) + refill_time(scenario, 192000, 0)
        last = last_frame_after(scenario, ready, 4)
        tone_inputs(scenario, rates, last, 1600)
        scenario.finish(last, model=RegionChip)
        return scenario

    # Port 0 to its own class (f = 2, ring 134 slots) and port 1 to the 48 kHz class (f = 0)
    # in one write between the passes of house event change_frame - 1 and event change_frame
    before = house_event_of(scenario, change_frame - 1).timestamp
    scenario.rate_codes[0] = RATE_CODE[192000]
    scenario.rate_codes[1] = RATE_CODE[48000]
    change = scenario.rate_classes(earliest=clocks.time_of(before + 1200))
    if clocks.write_stamp(change) + clocking.LOOP_LATENCY >= house_event_of(scenario, change_frame).timestamp:
        raise RuntimeError(f"{scenario.name}: no room for the RATE_CLASS write before house event {change_frame}")
    scenario.context(0, scenario.preset_period(0), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.context(1, scenario.preset_period(1), LOCKED, fields=[2, 3, 8, 9, 11])

    # Receiver reset of port 0 while it refills, so zero frames enter S1
    running = ALL_CONTEXTS | RUN
    port0 = scenario.port_timing(0)
    reset_frame = len(frames_until(port0, house_event_time(scenario, change_frame + 12)))
    scenario.write(ADDR_CONTROL, running | rx_reset_bit(0), earliest=port0.edge(reset_frame, 70))
    scenario.write(ADDR_CONTROL, running, earliest=port0.edge(reset_frame + 5, 70))

    # Port 0 refills at about one ring write a house frame
    last = change_frame + decimation.LAYOUT[2]["ring"][1] + 10
    tone_inputs(scenario, rates, last, 1600)
    # Only the house context may restart, on the unlock errors after the gap
    chip = scenario.finish(last, model=RegionChip, allow_restart=True)
    restarts = [entry for entry in chip.loop.log if entry[0] in ("stale", "restart")]
    if any(entry[0] == "stale" or entry[1] != HOUSE or entry[3] != "unlock errors" for entry in restarts):
        raise RuntimeError(f"{scenario.name}: context goes stale or restarts: {restarts[:4]}")
    refilled = [frame for frame, port in chip.refills if port == 0 and frame > change_frame]
    if not refilled or refilled[0] > last - 6:
        raise RuntimeError(f"{scenario.name}: port 0 refills at {refilled}, too late for frame {last}")
    scenario.gap_frame = gap_frame
    return scenario


def reclass_shrink_attempt(house_shift):
    # Slots of port 0's ring without the change, to pick the house event of the change
    try:
        provisional = reclass_shrink_build(house_shift)
    except RuntimeError as error:
        if "depends on a frame" in str(error) or "end of its clear" in str(error):
            return None
        raise
    slots = provisional.chip.ring_slots
    candidates = [frame for frame in sorted(slots)
                  if slots[frame][0][0] == 1 and not slots[frame][0][2] and 136 <= slots[frame][0][1] <= 156]

    # The gap delays one house event by 470 to 560 cycles, so that it sees the frame that
    # arrived 440 cycles after the event before, and the arrivals stay clear of the snapshots
    for change_frame in candidates[:2]:
        for delay in range(470, 560, 6):
            try:
                scenario = reclass_shrink_build(house_shift, change_frame, delay * MCLK_PS)
            except RuntimeError as error:
                if any(text in str(error) for text in ("no room", "depends on a frame", "reads the input")):
                    continue
                raise
            chip = scenario.chip
            cleared = [entry for entry in chip.cleared_rings if entry[0] == change_frame and entry[1] == 0]
            if not cleared or cleared[0][2] != 1 or cleared[0][4] or cleared[0][3] <= 133:
                raise RuntimeError(f"{scenario.name}: port 0 cleared as {cleared}, not from f = 1 above slot 133")
            caps = sorted(frame for port, frame in chip.capped if port == 2 and frame >= scenario.gap_frame)
            if not caps:
                return None
            scenario.notes = (f"port 0 ring slot {cleared[0][3]} of 162 at the change (house event {change_frame}), "
                              f"house gap of {delay} cycles after frame {scenario.gap_frame}, "
                              f"port 2 capped at house event {caps}")
            return scenario
    return None


def reclass_shrink():
    # The house starts so that the 192 kHz frames arrive 160 cycles before its events around
    # the gap. A house start one port frame later changes the parity of the count at the events.
    probe = Scenario("probe", "")
    shrink_ports(probe, 80_000_000, 0)
    lead = min(arrival_lead(probe, 118))
    for frames in range(2):
        shift = ((160 - lead) % 600 + 600 * frames) * MCLK_PS
        scenario = reclass_shrink_attempt(shift)
        if scenario is not None:
            print(f"reclass_shrink: {scenario.notes}")
            return scenario
    raise RuntimeError("reclass_shrink: no house start gives a cap clear of the snapshots")


# Results that reach the transmitter after the frame start

def late_result():
    # The house runs at 192 kHz with the 96 kHz class, as after a house rate change before
    # software rewrites RATE_CLASS, so port 0 is decimated by 2 at the house rate. Once its
    # ring is refilled, an engine frame with an S2 pass ends just after the next house frame
    # starts and plays one frame late, and the result after it is not played. The frames are
    # compared whole against the model's results, which may trail by up to two frames.
    scenario = Scenario("late_result", "house at 192 kHz + 1,000 ppm with the 96 kHz class and port 0 "
                        "decimated by 2, so results reach the transmitter after the frame start")
    start = 80_000_000
    rates = [192000] * 5
    periods = [BCLK_PS[192000]] * 4 + [ppm_period(192000, 1000)]
    start_ports(scenario, rates, start, periods=periods)

    # The house starts 280 cycles later, so that port 0's frames arrive about 130 cycles
    # before the house events at the refill and drift 0.6 cycles a frame closer. The engine
    # starts every second frame 7 cycles later, and until the end of the run port 0's S2
    # passes stay on the other frames, so no house event finds the engine busy.
    house = scenario.vector.ports[HOUSE]
    scenario.port(HOUSE, 192000, house.start + 280 * MCLK_PS, house.delay, period=house.period)
    for index in range(1, 5):
        scenario.rate_codes[index] = RATE_CODE[96000]
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN, run=True)
    check_setup_time(scenario, start)

    house = scenario.port_timing(HOUSE)
    ready = house.lrclk_rise(1) + refill_time(scenario, 192000, 0)
    last = last_frame_after(scenario, ready, 70)
    scenario.read(asrc_model.ADDR_OVERRUN_COUNT, earliest=house.lrclk_rise(last - 3))
    scenario.read(asrc_model.ADDR_DROP_COUNT)
    scenario.vector.whole_lag = 2
    tone_inputs(scenario, rates, last, 1700)
    scenario.finish(last)
    return scenario


# Coefficient access beside the half-band passes

# In the RTL the passes of four ports decimated by 4 take 362 cycles from the frame start,
# which comes about 30 cycles after the house event, and an access waits only in the four
# kernel cycles after them. The COEF_HI writes, and then the reads, are placed one a house
# frame at these offsets from the event, the last ones in the kernel cycles, with the other
# accesses at the shortest spacing between them.
PASS_ENTRY = 1000
PASS_ENTRIES = 16
PASS_WRITE_OFFSETS = [35, 95, 215, 374]
PASS_READ_OFFSETS = [30, 110, 190, 270, 369, 371]


def spi_start(clocks, write, addr, target):
    # Start of a transfer whose write takes effect, or whose read is requested, at target
    def stamp(time):
        access = vecfile.SpiAccess(time, write, addr)
        return clocks.write_stamp(access) if write else clocks.read_window(access)[0]

    probe = vecfile.SpiAccess(0, write, addr)
    edge = clocks.spi_last_rise(probe) if write else clocks.spi_request_rise(probe)
    time = round_up(clocks.time_of(target - (clocking.SPI_WRITE_LATENCY if write else 0) - 2) - edge)
    while stamp(time) < target:
        time += 1000
    if stamp(time) != target:
        raise RuntimeError(f"no start for the access of {addr:02x} at {target}")
    return time


def pass_accesses(scenario, transfers, offsets, first_frame):
    # A transfer marked as aligned goes at the next offset after the first house event from
    # first_frame on that leaves it room, and the others follow at the shortest spacing
    clocks = scenario.timing()
    offsets = iter(offsets)
    for write, addr, data, align in transfers:
        earliest = 0
        if align:
            offset = next(offsets)
            for event in clocks.events[HOUSE][first_frame - 1:]:
                earliest = spi_start(clocks, write, addr, event.timestamp + offset)
                if earliest >= scenario.spi_free:
                    break
        if write:
            scenario.write(addr, data, earliest=earliest)
        else:
            scenario.read(addr, earliest=earliest)


def coef_passes():
    # Four ports at 192 kHz decimated by 4 into a 48 kHz house, with RUN 0, so that the
    # half-band passes run after every house event while entries are written and read back
    scenario = Scenario("coef_passes", "coefficient writes and reads beside the half-band passes of four "
                        "ports decimated by 4 into a 48 kHz house, RUN 0")
    start = 10_000_000
    rates = [192000] * 4
    start_ports(scenario, rates + [48000], start)

    # The first house event clears the decimated ports and the second still finds their
    # rings fresh, so the passes run from the third on. The contexts are written locked
    # meanwhile.
    scenario.read(ADDR_ID)
    scenario.write(ADDR_CONTROL, 0)
    classes = scenario.rate_classes()
    if scenario.timing().write_stamp(classes) >= house_event_of(scenario, 1).timestamp:
        raise RuntimeError(f"{scenario.name}: RATE_CLASS written after the first house event")
    for index in range(5):
        scenario.context(index, scenario.preset_period(index), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS)

    # Values apart from the prototype's, the same on every run of the generator
    h, s = prototype.load_entries()
    entries = range(PASS_ENTRY, PASS_ENTRY + PASS_ENTRIES)
    generator = np.random.default_rng(1900)
    written = {}
    for entry in entries:
        while entry not in written:
            low, high = (int(value) for value in generator.integers(0, 1 << 32, 2))
            if low != h[entry] & 0xFFFFFFFF and high != s[entry] & 0xFFFFFFFF:
                written[entry] = (low, high)

    scenario.write(ADDR_COEF_ADDR, PASS_ENTRY)
    group = -(-PASS_ENTRIES // len(PASS_WRITE_OFFSETS))
    writes = []
    for index, entry in enumerate(entries):
        writes.append((True, ADDR_COEF_LO, written[entry][0], False))
        writes.append((True, ADDR_COEF_HI, written[entry][1], index % group == 0))
    pass_accesses(scenario, writes, PASS_WRITE_OFFSETS, 3)

    scenario.write(ADDR_COEF_ADDR, PASS_ENTRY)
    group = -(-PASS_ENTRIES // len(PASS_READ_OFFSETS))
    reads = []
    for index, entry in enumerate(entries):
        reads.append((False, ADDR_COEF_HI, 0, index % group == 0))
        reads.append((False, ADDR_COEF_LO, 0, False))
    pass_accesses(scenario, reads, PASS_READ_OFFSETS, 3)
    scenario.read(ADDR_COEF_ADDR)
    scenario.read(ADDR_IRQ_STATUS, mask=0x80)

    # Prototype values back, for the files played after this one
    scenario.write(ADDR_COEF_ADDR, PASS_ENTRY)
    for entry in entries:
        scenario.write(ADDR_COEF_LO, h[entry] & 0xFFFFFFFF)
        scenario.write(ADDR_COEF_HI, s[entry] & 0xFFFFFFFF)

    last = last_frame_after(scenario, scenario.spi_free, 0)
    tone_inputs(scenario, rates, last, 1900)
    scenario.finish(last)
    reads = [access.data for access in scenario.vector.spi if not access.write and access.addr in
             (ADDR_COEF_HI, ADDR_COEF_LO)]
    if reads != [word for entry in entries for word in reversed(written[entry])]:
        raise RuntimeError(f"{scenario.name}: the model reads back other values than those written")
    return scenario


# Coefficient access after RUN is cleared

AFTER_RUN_ENTRY = 1500
AFTER_RUN_EVENT = 8
AFTER_RUN_OFFSET = 405


def coef_after_run():
    # RUN is cleared 405 cycles after a house event, as soon as the write guard allows, so
    # the COEF_HI read that follows at the shortest spacing arrives while the engine still
    # computes that event's frame
    scenario = Scenario("coef_after_run", "COEF_HI read refused while the engine finishes a frame taken with "
                        "RUN 1, served after the next house event")
    start = 80_000_000
    rates = [192000] * 5
    start_ports(scenario, rates, start, periods=NEAR_192K)
    locked_setup(scenario, range(5), LOCKED, fields=[2, 3, 8, 9, 11])
    scenario.write(ADDR_COEF_ADDR, AFTER_RUN_ENTRY)
    scenario.write(ADDR_CONTROL, ALL_CONTEXTS | RUN)
    check_setup_time(scenario, start)

    clocks = scenario.timing()
    event = house_event_of(scenario, AFTER_RUN_EVENT).timestamp
    target = event + AFTER_RUN_OFFSET
    stop = scenario.write(ADDR_CONTROL, ALL_CONTEXTS, earliest=spi_start(clocks, True, ADDR_CONTROL, target))
    if clocks.write_stamp(stop) != target:
        raise RuntimeError(f"{scenario.name}: RUN cleared at {clocks.write_stamp(stop)}, wanted {target}")
    refused = scenario.read(ADDR_COEF_HI)
    window = clocks.read_window(refused)
    if window[1] >= event + clocking.FRAME_START_MIN + PORTS * engine.TAPS:
        raise RuntimeError(f"{scenario.name}: the COEF_HI read ends at {window[1]}, after the frame's kernels")

    scenario.read(ADDR_COEF_ADDR, earliest=house_event_time(scenario, AFTER_RUN_EVENT + 1))
    scenario.read(ADDR_IRQ_STATUS, mask=0x80)
    served = scenario.read(ADDR_COEF_HI)
    scenario.read(ADDR_COEF_LO)
    scenario.read(ADDR_COEF_ADDR)

    last = last_frame_after(scenario, scenario.spi_free)
    tone_inputs(scenario, rates, last, 2000)
    scenario.finish(last)
    _, s = prototype.load_entries()
    if refused.data != 0 or served.data != s[AFTER_RUN_ENTRY] & 0xFFFFFFFF:
        raise RuntimeError(f"{scenario.name}: COEF_HI reads {refused.data:08x} and {served.data:08x}")
    return scenario


SCENARIOS = {
    "workload": workload,
    "bwswitch": bwswitch,
    "ratemix": ratemix,
    "ratemix_house192": ratemix_house192,
    "ratemix_house96": ratemix_house96,
    "r6": r6,
    "mute": mute,
    "rxreset": rxreset,
    "rxreset_mid": rxreset_mid,
    "rxreset_dec96": rxreset_dec96,
    "rxreset_late": rxreset_late,
    "rxreset_reclass": rxreset_reclass,
    "rxreset_wait": rxreset_wait,
    "context_ahead": context_ahead,
    "decimate_house96": decimate_house96,
    "decimate_house48": decimate_house48,
    "workload_dec96": workload_dec96,
    "workload_dec44": workload_dec44,
    "decimated_wrap": decimated_wrap,
    "reclass": reclass,
    "reclass_shrink": reclass_shrink,
    "coef_passes": coef_passes,
    "late_result": late_result,
    "coef_after_run": coef_after_run,
}



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    for name in args.names:
        scenario = SCENARIOS[name]()
        scenario.save(args.out)
        figure = scenario.figure() if name.startswith("workload") else None
        enabled = sum(1 for out in scenario.vector.outs.values() if out.enable)
        note = f", FIGURE cycles {figure}" if figure is not None else ""
        print(f"{name}: {len(scenario.vector.outs)} frames, {enabled} enabled, "
              f"end {scenario.vector.end / 1e6:.1f} us{note}")


if __name__ == "__main__":
    sys.exit(main())
