# Clock-edge front end: word-clock events, frame arrivals, SPI and pin timing

import bisect
from dataclasses import dataclass

RESET_RELEASE_PS = 2_000_000
FRAME_EDGES = 128
LAST_DATA_EDGE = 120

# Timestamp = index of the first MCLK edge sampling LRCLK high, counted from the first
# MCLK edge after reset_n rises, plus this constant (two synchronizer flops, one
# edge-detect register, timebase at 0 in the cycle after the reset synchronizer).
TIMESTAMP_OFFSET = 0

# Cycles from the MCLK edge after an asynchronous change to its use in MCLK
FRAME_ARRIVAL_LATENCY = 3
SPI_WRITE_LATENCY = 4
PIN_LATENCY = 2

# Guard bands, in MCLK cycles, inside which the outcome depends on RTL latency
LOOP_LATENCY = 400
WRITE_GUARD_AFTER = 32
READ_CAPTURE_PS = 400_000
ENGINE_SPAN = 600
BANK_CLEAR_CYCLES = 512
SAMPLE_WRITE_GUARD = 24

# The loop starts the engine's frame at least this many cycles after the house event
FRAME_START_MIN = 19

# A frame taken at edge 120 is in the sample banks this many cycles later, also when it
# waits behind a half-band pass
FRAME_WRITTEN = 100

# The loop forms a house event's enables at most 53 cycles after the event, so a set of
# RX_RESET alone only has to keep this far from the house events before it
ENABLE_GUARD = 64


@dataclass
class WordEvent:
    source: int
    frame: int
    timestamp: int


@dataclass
class FrameArrival:
    port: int
    frame: int
    timestamp: int


class PortTiming:
    def __init__(self, port, gaps):
        self.index = port.index
        self.period = port.period
        self.start = port.start
        self.delay = port.delay
        self.gaps = sorted((FRAME_EDGES * gap.after_frame + 64, gap.length)
                           for gap in gaps if gap.port == port.index)

    def rising(self, k):
        time = self.start + k * self.period
        for first_edge, length in self.gaps:
            if k >= first_edge:
                time += length
        return time

    def lrclk_rise(self, frame):
        return self.rising(FRAME_EDGES * frame - 1) + self.period // 2 + self.delay

    def edge(self, frame, edge):
        return self.rising(FRAME_EDGES * frame + edge)


class Clocking:
    def __init__(self, vector):
        for pin in vector.pins:
            if pin.name == "reset_n":
                raise NotImplementedError("reset_n records are not modelled")
        self.vector = vector
        self.period = vector.mclk
        self.reset_edge = self.edge_after(RESET_RELEASE_PS)
        self.ports = {index: PortTiming(port, vector.gaps) for index, port in vector.ports.items()}

        self.events = {source: [] for source in range(5)}
        self.arrivals = {source: [] for source in range(4)}
        for index, timing in self.ports.items():
            frame = 1
            while timing.lrclk_rise(frame) < vector.end:
                stamp = self.timestamp(timing.lrclk_rise(frame))
                self.events[index].append(WordEvent(index, frame, stamp))
                if index < 4 and timing.edge(frame, LAST_DATA_EDGE) < vector.end:
                    arrival = self.timestamp(timing.edge(frame, LAST_DATA_EDGE)) + FRAME_ARRIVAL_LATENCY
                    self.arrivals[index].append(FrameArrival(index, frame, arrival))
                frame += 1
        self.event_stamps = {source: [event.timestamp for event in events]
                             for source, events in self.events.items()}

    # MCLK edges and timestamps

    def edge_after(self, time):
        return (time - 1) // self.period + 1

    def timestamp(self, time):
        return self.edge_after(time) - self.reset_edge + TIMESTAMP_OFFSET

    def time_of(self, stamp):
        return 1 + (stamp + self.reset_edge - TIMESTAMP_OFFSET) * self.period

    def cycles(self, time):
        return -(-time // self.period)

    def end_stamp(self):
        return self.timestamp(self.vector.end)

    # SPI and pin timing

    def spi_last_rise(self, access):
        bits = 40 if access.write else 48
        return access.time + self.vector.sck // 2 + (bits - 1) * self.vector.sck

    def spi_request_rise(self, access):
        return access.time + self.vector.sck // 2 + 7 * self.vector.sck

    def spi_end(self, access):
        return self.spi_last_rise(access) + self.vector.sck

    def write_stamp(self, access):
        return self.timestamp(self.spi_last_rise(access)) + SPI_WRITE_LATENCY

    def read_window(self, access):
        first = self.timestamp(self.spi_request_rise(access))
        return first, first + self.cycles(READ_CAPTURE_PS)

    def pin_stamp(self, pin):
        return self.timestamp(pin.time) + PIN_LATENCY

    # Guard bands

    def events_between(self, source, first, last, rate=None):
        stamps = self.event_stamps[source]
        low = bisect.bisect_left(stamps, first)
        high = bisect.bisect_right(stamps, last)
        found = self.events[source][low:high]
        if rate is not None:
            found = [event for event in found if event.frame % rate == 0]
        return found

    def quiet(self, sources, first, last):
        for source, rate in sources:
            if self.events_between(source, first, last, rate):
                return False
        return True

    def write_guard(self, stamp):
        return stamp - LOOP_LATENCY, stamp + WRITE_GUARD_AFTER

    def read_guard(self, window):
        return window[0] - LOOP_LATENCY, window[1] + WRITE_GUARD_AFTER

    def enable_guard(self, stamp):
        return stamp - ENABLE_GUARD, stamp + WRITE_GUARD_AFTER

    # Frame whose hand-over zone holds a set of RX_RESET at time, if any
    def hand_over_frame(self, port, time):
        timing = self.ports[port]
        frame = 1
        while timing.lrclk_rise(frame) < self.vector.end + FRAME_EDGES * timing.period:
            hand_over = timing.rising(FRAME_EDGES * frame + LAST_DATA_EDGE - 4)
            if hand_over <= time <= timing.edge(frame, LAST_DATA_EDGE) + FRAME_WRITTEN * self.period:
                return frame
            frame += 1
        return None

    # A set of RX_RESET only has to keep clear of the frame's hand-over, since the receiver
    # then takes no frame whether or not it has seen the next LRCLK rise
    def receiver_safe(self, port, time, setting=False):
        timing = self.ports.get(port)
        if timing is None:
            return True
        frame = 1
        while timing.lrclk_rise(frame) < self.vector.end + FRAME_EDGES * timing.period:
            hand_over = timing.rising(FRAME_EDGES * frame + LAST_DATA_EDGE - 4)
            if setting:
                zones = [(hand_over, timing.edge(frame, LAST_DATA_EDGE) + FRAME_WRITTEN * self.period)]
            else:
                zones = [(timing.rising(FRAME_EDGES * frame - 8), timing.rising(FRAME_EDGES * frame + 4)),
                         (hand_over, timing.rising(FRAME_EDGES * frame + LAST_DATA_EDGE + 4) + 100 * self.period)]
            if any(first <= time <= last for first, last in zones):
                return False
            frame += 1
        return True

    def receiver_running(self, port, frame, reset_changes):
        timing = self.ports[port]
        first = timing.rising(FRAME_EDGES * frame - 8)
        last = timing.edge(frame, LAST_DATA_EDGE)
        state = 0
        for time, value in reset_changes:
            if time <= first:
                state = value
            elif time <= last and value:
                return False
        return state == 0
