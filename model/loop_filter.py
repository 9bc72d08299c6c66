# Loop filter: five contexts, lock state, positions and ratios

from dataclasses import dataclass

CONTEXTS = 5
PORTS = 4
HOUSE = 4

T_BITS = 56
P_BITS = 60
D_BITS = 56
Q_BITS = 40
ERROR_BITS = 40
COUNT_BITS = 16
POSITION_BITS = 16
GOOD_BITS = 13
BAD_LIMIT = 4

# Kernel centre trails the newest sample by this many input samples
POSITION_OFFSET = 66

PHASE_WAIT_FIRST = 0
PHASE_WAIT_SECOND = 1
PHASE_RUNNING = 2

START_INTERVAL_MIN = 512
START_INTERVAL_MAX = 4096

TICK_PERIOD = 2048

# Default gains as (mantissa, shift)
GAINS_50HZ = ((41177, 21), (34497, 28), (38533, 37))
GAINS_2HZ = ((52707, 26), (56520, 38), (40405, 51))


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def gain_register(mantissa, shift):
    return (shift << 16) | mantissa


def gain_fields(register):
    return register & 0xFFFF, (register >> 16) & 0x3F


def rate_shift(code):
    return min(code & 3, 2)


def rate_factor(code):
    return 1 << rate_shift(code)


def divide(rate, period):
    divisor = period >> 32
    if divisor == 0:
        return mask(Q_BITS)
    return ((rate << 56) // divisor) & mask(Q_BITS)


@dataclass
class Context:
    T: int = 0
    P: int = 0
    D: int = 0
    Q: int = 0
    QN: int = 0
    n: int = 0
    phase: int = 0
    preset: int = 0
    enable: int = 0
    track: int = 0
    good: int = 0
    bad: int = 0
    tstamp: int = 0

    def state_word(self):
        return ((self.bad & 7) << 28) | ((self.phase & 3) << 24) | (self.preset << 18) \
            | (self.track << 17) | (self.enable << 16) | (self.good & mask(GOOD_BITS))

    def set_state_word(self, word):
        self.bad = (word >> 28) & 7
        self.phase = (word >> 24) & 3
        self.preset = (word >> 18) & 1
        self.track = (word >> 17) & 1
        self.enable = (word >> 16) & 1
        self.good = word & mask(GOOD_BITS)

    def restart(self):
        self.phase = PHASE_WAIT_FIRST
        self.preset = 0
        self.enable = 0
        self.track = 0
        self.good = 0
        self.bad = 0


@dataclass
class LoopSettings:
    lock_thr: int = 8 << 24
    unlock_thr: int = 64 << 24
    enable_count: int = 64
    switch_count: int = 4096
    gain_acq: tuple = tuple(gain_register(m, s) for m, s in GAINS_50HZ)
    gain_trk: tuple = tuple(gain_register(m, s) for m, s in GAINS_2HZ)
    rate_class: int = 0
    ctx_enable: int = 0x1F

    def rate(self, context):
        return rate_factor(self.rate_class >> (2 * context))

    def decimation(self, context):
        if context == HOUSE:
            return 0
        port = rate_shift(self.rate_class >> (2 * context))
        house = rate_shift(self.rate_class >> (2 * HOUSE))
        return max(0, port - house)

    def enabled(self, context):
        return (self.ctx_enable >> context) & 1


class LoopFilter:
    def __init__(self, settings=None):
        self.settings = settings or LoopSettings()
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.log = []

    # Event handling

    def event(self, index, timestamp, count):
        context = self.contexts[index]
        timestamp &= mask(32)
        context.tstamp = timestamp
        if not self.settings.enabled(index):
            return
        rate = self.settings.rate(index)
        if count % rate:
            return

        # A decimated port counts samples of its ring
        shift = self.settings.decimation(index)
        if context.phase == PHASE_WAIT_FIRST:
            context.T = timestamp << 24
            context.n = (count & mask(COUNT_BITS)) >> shift
            if context.preset:
                context.phase = PHASE_RUNNING
                context.Q = context.QN
                context.QN = divide(rate >> shift, context.P)
            else:
                context.phase = PHASE_WAIT_SECOND
        elif context.phase == PHASE_WAIT_SECOND:
            interval = (timestamp - (context.T >> 24)) & mask(32)
            context.T = timestamp << 24
            context.n = (count & mask(COUNT_BITS)) >> shift
            if START_INTERVAL_MIN <= interval < START_INTERVAL_MAX:
                context.P = interval << 48
                context.D = 0
                context.phase = PHASE_RUNNING
                context.Q = context.QN
                context.QN = divide(rate >> shift, context.P)
        elif context.phase == PHASE_RUNNING:
            self.running_update(index, context, timestamp, rate, shift)

    def running_update(self, index, context, timestamp, rate, shift=0):
        settings = self.settings
        predicted = (context.T + (context.P >> 24)) & mask(T_BITS)
        error = saturate(to_signed((timestamp << 24) - predicted, T_BITS), ERROR_BITS)
        magnitude = abs(error)
        if magnitude > (context.P >> 26):
            self.log.append(("restart", index, timestamp, "error above P/4"))
            context.restart()
            return

        gains = settings.gain_trk if context.track else settings.gain_acq
        (m1, s1), (m2, s2), (m3, s3) = (gain_fields(g) for g in gains)
        p1 = m1 * error
        p2 = m2 * error
        p3 = m3 * error
        drift = to_signed(context.D, D_BITS)
        context.T = (context.T + (context.P >> 24) + (p1 >> s1)) & mask(T_BITS)
        context.P = (context.P + drift + ((p2 << 24) >> s2)) & mask(P_BITS)
        context.D = (context.D + ((p3 << 24) >> s3)) & mask(D_BITS)
        context.n = (context.n + (rate >> shift)) & mask(COUNT_BITS)
        context.Q = context.QN
        context.QN = divide(rate >> shift, context.P)
        self.log.append(("update", index, timestamp, error))

        # Lock bookkeeping
        if magnitude > settings.unlock_thr:
            context.bad = (context.bad + 1) & 7
        else:
            context.bad = 0
        if context.bad == BAD_LIMIT:
            self.log.append(("restart", index, timestamp, "unlock errors"))
            context.restart()
            return
        if not context.enable:
            if magnitude < settings.lock_thr:
                context.good = (context.good + 1) & mask(GOOD_BITS)
            else:
                context.good = 0
            if context.good == settings.enable_count:
                context.enable = 1
                context.good = 0
                self.log.append(("enable", index, timestamp))
        elif not context.track:
            context.good = (context.good + 1) & mask(GOOD_BITS)
            if context.good == settings.switch_count:
                context.track = 1
                context.good = 0
                self.log.append(("track", index, timestamp))

    def tick(self, timestamp):
        timestamp &= mask(32)
        for index, context in enumerate(self.contexts):
            if not self.settings.enabled(index) or context.phase != PHASE_RUNNING:
                continue
            age = (timestamp - (context.T >> 24)) & mask(32)
            if age > 2 * (context.P >> 48):
                self.log.append(("stale", index, timestamp))
                context.bad = (context.bad + 1) & 7
                if context.bad == BAD_LIMIT:
                    self.log.append(("restart", index, timestamp, "stale"))
                    context.restart()

    # House time and port positions

    def positions(self, house_count):
        house = self.contexts[HOUSE]
        house_rate = self.settings.rate(HOUSE)
        house_shift = house_rate.bit_length() - 1
        j = house_count % house_rate
        tau = (house.T + ((j * (house.P >> 24)) >> house_shift)) & mask(T_BITS)

        results = []
        for port in range(PORTS):
            context = self.contexts[port]
            dt = saturate(to_signed(tau - context.T, T_BITS), ERROR_BITS)
            shift = self.settings.decimation(port)
            x = (context.n << 64) + dt * context.Q - (POSITION_OFFSET << 64)
            pos_int = (x >> 64) & mask(POSITION_BITS)
            pos_frac = (x >> 43) & mask(21)
            ratio = (((house.P >> 24) * context.Q) >> (40 + house_shift - shift)) & mask(32)
            results.append((pos_int, pos_frac, ratio))
        return results

    def running(self, index):
        context = self.contexts[index]
        return context.phase == PHASE_RUNNING and context.enable == 1

    # SPI access to context fields

    def write_field(self, index, field, data):
        context = self.contexts[index]
        data &= mask(32)
        if field == 0:
            context.T = (data << 24) | (context.T & mask(24))
        elif field == 1:
            context.T = (context.T & ~mask(24) & mask(T_BITS)) | (data & mask(24))
        elif field == 2:
            context.P = ((data & mask(28)) << 32) | (context.P & mask(32))
        elif field == 3:
            context.P = (context.P & ~mask(32) & mask(P_BITS)) | data
        elif field == 4:
            context.D = ((data & mask(24)) << 32) | (context.D & mask(32))
        elif field == 5:
            context.D = (context.D & ~mask(32) & mask(D_BITS)) | data
        elif field == 6:
            context.Q = ((data & 0xFF) << 32) | (context.Q & mask(32))
        elif field == 7:
            context.Q = (context.Q & ~mask(32) & mask(Q_BITS)) | data
        elif field == 8:
            context.QN = ((data & 0xFF) << 32) | (context.QN & mask(32))
        elif field == 9:
            context.QN = (context.QN & ~mask(32) & mask(Q_BITS)) | data
        elif field == 10:
            context.n = data & mask(COUNT_BITS)
        elif field == 11:
            context.set_state_word(data)

    def read_field(self, index, field, count):
        context = self.contexts[index]
        if field == 0:
            return context.T >> 24
        if field == 1:
            return context.T & mask(24)
        if field == 2:
            return context.P >> 32
        if field == 3:
            return context.P & mask(32)
        if field == 4:
            return to_signed(context.D >> 32, 24) & mask(32)
        if field == 5:
            return context.D & mask(32)
        if field == 6:
            return context.Q >> 32
        if field == 7:
            return context.Q & mask(32)
        if field == 8:
            return context.QN >> 32
        if field == 9:
            return context.QN & mask(32)
        if field == 10:
            return ((count & mask(16)) << 16) | context.n
        if field == 11:
            return context.state_word()
        if field == 12:
            return context.tstamp
        return 0
