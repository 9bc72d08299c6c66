# Half-band stages, sample bank regions and ring addressing of one port

import copy

import numpy as np

import engine
import halfband

COUNT_BITS = 16
ROUNDING = 1 << 21
SHIFT = 22

# (base, size) of each region by decimation exponent f
LAYOUT = {
    0: {"ring": (0, 256)},
    1: {"ring": (0, 162), "S2": (162, 94)},
    2: {"ring": (0, 134), "S2": (134, 90), "S1": (224, 32)},
}

# Most outputs a stage computes at one house event
CAP = {"S1": 3, "S2": 2}


def stage_taps(sides=None):
    # Nonzero taps newest first (distance from the newest input) and their coefficients
    sides = sides or halfband.load_sides()
    taps = {}
    for name, side in sides.items():
        full = halfband.taps_from_side(side, halfband.CENTRE)
        order = [t for t in range(len(full)) if t % 2 == 0] + [(len(full) - 1) // 2]
        taps[name] = (np.array(order), np.array([full[t] for t in order], dtype=np.int64))
    return taps


class Region:
    def __init__(self, base, size, modulus):
        self.base = base
        self.size = size
        self.modulus = modulus
        self.slot = 0
        self.newest = 0
        self.fresh = True

    def write(self, bank, index, samples):
        first = self.fresh
        self.slot = 0 if first else (self.slot + 1) % self.size
        self.newest = index % self.modulus
        self.fresh = False
        bank[self.base + self.slot] = samples
        return first

    def distance(self, index):
        return (self.newest - index) % self.modulus

    def row(self, index):
        return self.base + (self.slot - self.distance(index)) % self.size


class Stage:
    def __init__(self, name, source, target, taps):
        self.name = name
        self.source = source
        self.target = target
        self.distances, self.coefficients = taps
        self.cap = CAP[name]
        self.next_input = None

    def start(self, index):
        self.next_input = ((index + 1) & ~1) % self.source.modulus

    def due(self):
        if self.source.fresh or self.next_input is None:
            return [], False
        modulus = self.source.modulus
        if (self.source.newest - self.next_input) % modulus >= modulus // 2:
            return [], False
        newest = self.source.newest & ~1
        count = (newest - self.next_input) % modulus // 2 + 1
        first = self.next_input if count <= self.cap else (newest - 2 * (self.cap - 1)) % modulus
        return [(first + 2 * k) % modulus for k in range(min(count, self.cap))], count > self.cap

    def output(self, bank, index):
        source = self.source
        distance = (source.newest - index + self.distances) % source.modulus
        rows = source.base + (source.slot - distance) % source.size
        acc = self.coefficients @ bank[rows] + ROUNDING
        return np.clip(acc >> SHIFT, -(1 << 23), (1 << 23) - 1)


# Regions and stages of one port, f = 0 being the release 1.0 ring
class PortPath:
    def __init__(self, f, taps, held=False):
        self.f = f
        layout = LAYOUT[f]
        self.ring = Region(*layout["ring"], 1 << (COUNT_BITS - f))
        self.stages = []
        if f == 1:
            s2 = Region(*layout["S2"], 1 << COUNT_BITS)
            self.stages = [Stage("S2", s2, self.ring, taps["S2"])]
        elif f == 2:
            s1 = Region(*layout["S1"], 1 << COUNT_BITS)
            s2 = Region(*layout["S2"], 1 << (COUNT_BITS - 1))
            self.stages = [Stage("S1", s1, s2, taps["S1"]), Stage("S2", s2, self.ring, taps["S2"])]

        # After a per-port clear the outputs wait until every ring slot is written again
        self.held = held
        self.ring_writes = 0

    def ready(self):
        return not self.held or self.ring_writes >= self.ring.size

    def count_ring_write(self):
        self.ring_writes = min(self.ring_writes + 1, self.ring.size)

    # Received frames

    def write_input(self, bank, count, samples):
        if self.f == 0:
            bank[count % engine.RING] = samples
            self.count_ring_write()
            return
        stage = self.stages[0]
        if stage.source.write(bank, count, samples):
            stage.start(count)

    # Stage passes of one house event

    def passes(self, bank):
        bound = []
        for stage in self.stages:
            indices, capped = stage.due()
            bound.append(capped)
            if not indices:
                continue
            for index in indices:
                value = stage.output(bank, index)
                first = stage.target.write(bank, index >> 1, value)
                if stage.target is self.ring:
                    self.count_ring_write()
                elif first:
                    self.stages[1].start(index >> 1)
            stage.next_input = (indices[-1] + 2) % stage.source.modulus
        return bound

    # Kernel addressing of the ring

    def kernel_base(self, pos_int):
        return (pos_int + engine.NEWEST_OFFSET) % self.ring.modulus

    def kernel_rows(self, pos_int):
        if self.f == 0:
            return engine.kernel_indices(pos_int & 0xFF), 0
        if self.ring.fresh:
            return None, None
        distance = self.ring.distance(self.kernel_base(pos_int))
        if distance > self.ring.size - engine.TAPS:
            return None, distance
        rows = [self.ring.base + (self.ring.slot - distance - tap) % self.ring.size
                for tap in range(engine.TAPS)]
        return rows, distance

    def kernel(self, interpolator, bank, pos_int, pos_frac):
        rows, distance = self.kernel_rows(pos_int)
        if rows is None or not self.ready():
            return [0] * engine.CHANNELS, rows, distance
        coefficients = interpolator.coefficients(pos_frac)
        window = bank[rows]
        words = [engine.accumulate(window[:, channel], coefficients) for channel in range(engine.CHANNELS)]
        return words, rows, distance

    def newest_input(self, pos_int):
        # Newest port sample that the kernel's newest ring sample depends on
        return (self.kernel_base(pos_int) << self.f) % (1 << COUNT_BITS)

    def copy(self):
        return copy.deepcopy(self)
