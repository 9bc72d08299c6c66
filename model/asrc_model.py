#!/usr/bin/env python3
# Bit-exact chip model driven by a test vector

import argparse
import bisect
import copy
import sys

import numpy as np

import clocking
import decimation
import engine
import loop_filter
import vecfile
from loop_filter import HOUSE, PORTS, mask

CHIP_ID = 0x41535243
CONTROL_RESET = 0x00001F00

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_IRQ_STATUS = 0x03
ADDR_IRQ_ENABLE = 0x04
ADDR_OVERRUN_COUNT = 0x05
ADDR_DROP_COUNT = 0x06
ADDR_TIMEBASE = 0x07
ADDR_LOCK_THR = 0x08
ADDR_UNLOCK_THR = 0x09
ADDR_ENABLE_COUNT = 0x0A
ADDR_SWITCH_COUNT = 0x0B
ADDR_GAIN_ACQ = 0x0C
ADDR_GAIN_TRK = 0x0F
ADDR_RATE_CLASS = 0x12
ADDR_COEF_ADDR = 0x14
ADDR_COEF_LO = 0x15
ADDR_COEF_HI = 0x16
ADDR_RATIO = 0x18
ADDR_POSITION = 0x20
ADDR_CONTEXT = 0x30

FIELD_COUNT = 10
FIELD_STATE = 11
FIELD_TSTAMP = 12

ORDER_TICK = 5
ORDER_ARRIVAL = 6
ORDER_SNAPSHOT = 7
ORDER_WRITE = 8
ORDER_CHECK = 9


def context_address(context, field):
    return ADDR_CONTEXT + 16 * context + field


# Counts of a port owed a zero frame, from the set of RX_RESET to the first frame taken
# after its release. A count closes at once while the bit is set, and after the release at
# the next event, by which time its frame has come or never will. A closed count whose
# frame was not taken gets a zero frame.
class ZeroFrames:
    def __init__(self):
        self.active = False
        self.next = 0
        self.last = 0

    def set(self, count):
        self.active = True
        self.next = (count + 1) & mask(16) if self.last == count else count
        return self.close(count)

    def close(self, closed):
        owed = []
        while self.active and (closed - self.next) & mask(16) < 1 << 15:
            owed.append(self.next)
            self.next = (self.next + 1) & mask(16)
        return owed

    def taken(self, count, frame, held):
        self.last = count
        if frame and not held:
            self.active = False


class Control:
    def __init__(self, value=CONTROL_RESET):
        self.value = value

    run = property(lambda self: self.value & 1)
    soft_mute = property(lambda self: (self.value >> 1) & 1)
    rx_reset = property(lambda self: (self.value >> 2) & 0xF)
    tx_reset = property(lambda self: (self.value >> 6) & 1)
    engine_reset = property(lambda self: (self.value >> 7) & 1)
    ctx_enable = property(lambda self: (self.value >> 8) & 0x1F)


class Chip:
    def __init__(self, vector, interpolator=None, loop=None):
        self.vector = vector
        self.clocks = clocking.Clocking(vector)
        self.interpolator = interpolator or engine.Interpolator()
        self.loop = loop or loop_filter.LoopFilter()
        self.settings = self.loop.settings

        self.control = Control()
        self.settings.ctx_enable = self.control.ctx_enable
        self.irq_status = 0
        self.irq_enable = 0
        self.coef_addr = 0
        self.coef_lo = 0
        self.computing = None
        self.access_span = None
        self.mute = 0
        self.counts = [0] * 5
        self.ratio = [0] * PORTS
        self.position = [0] * PORTS

        self.ring = np.zeros((PORTS, engine.RING, engine.CHANNELS), dtype=np.int64)
        self.taps = decimation.stage_taps()
        self.paths = [decimation.PortPath(0, self.taps) for _ in range(PORTS)]
        self.pending = {port: [] for port in range(PORTS)}
        self.clearing = [None] * PORTS
        self.deferred = {}
        self.clears = []
        self.refills = []
        self.count_start = dict(vector.counts)
        self.reset_changes, reset_stamps = self.receiver_resets()
        self.zero_frames = [ZeroFrames() for _ in range(PORTS)]
        self.input_log = {port: [] for port in range(PORTS)}
        self.port_timeline(reset_stamps)
        self.now = (-1, 0)
        self.recent_reads = {port: [] for port in range(PORTS)}
        self.recent_writes = {port: [] for port in range(PORTS)}

        self.outputs = {}
        self.house_log = []
        self.read_values = {}
        self.lock_values = {}
        self.conflicts = []

    # Register file

    def status_word(self):
        word = 0
        for index, context in enumerate(self.loop.contexts):
            word |= context.enable << index
            word |= context.track << (5 + index)
            word |= int(context.phase == loop_filter.PHASE_RUNNING) << (10 + index)
        return word | (self.mute << 15)

    def track_bits(self):
        return sum(context.track << index for index, context in enumerate(self.loop.contexts))

    def register_write(self, addr, data):
        data &= mask(32)
        settings = self.settings
        if addr == ADDR_CONTROL:
            if (data ^ self.control.value) & 0xC0:
                raise NotImplementedError("TX_RESET and ENGINE_RESET are not modelled")
            self.control.value = data & 0x1FFF
            settings.ctx_enable = self.control.ctx_enable
        elif addr == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0xFF
        elif addr == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif addr == ADDR_LOCK_THR:
            settings.lock_thr = data
        elif addr == ADDR_UNLOCK_THR:
            settings.unlock_thr = data
        elif addr == ADDR_ENABLE_COUNT:
            settings.enable_count = data & mask(13)
        elif addr == ADDR_SWITCH_COUNT:
            settings.switch_count = data & mask(13)
        elif ADDR_GAIN_ACQ <= addr < ADDR_GAIN_ACQ + 3:
            gains = list(settings.gain_acq)
            gains[addr - ADDR_GAIN_ACQ] = data & mask(22)
            settings.gain_acq = tuple(gains)
        elif ADDR_GAIN_TRK <= addr < ADDR_GAIN_TRK + 3:
            gains = list(settings.gain_trk)
            gains[addr - ADDR_GAIN_TRK] = data & mask(22)
            settings.gain_trk = tuple(gains)
        elif addr == ADDR_RATE_CLASS:
            before = [settings.decimation(port) for port in range(PORTS)]
            settings.rate_class = data & mask(10)
            for port in range(PORTS):
                if settings.decimation(port) != before[port]:
                    self.loop.contexts[port].restart()
                    self.loop.log.append(("reclass", port, settings.decimation(port)))
        elif addr == ADDR_COEF_ADDR:
            self.coef_addr = data & mask(11)
        elif addr == ADDR_COEF_LO:
            self.coef_lo = data
        elif addr == ADDR_COEF_HI:
            if self.coefficients_busy("COEF_HI write"):
                self.irq_status |= 0x80
            else:
                self.commit_coefficient(self.coef_addr, self.coef_lo, data)
                self.coef_addr = (self.coef_addr + 1) & mask(11)
        elif addr >= ADDR_CONTEXT:
            context, field = divmod(addr - ADDR_CONTEXT, 16)
            if context < 5 and field < FIELD_TSTAMP:
                self.loop.write_field(context, field, data)

    def commit_coefficient(self, entry, low, high):
        self.interpolator.h[entry] = low - (1 << 32) if low >> 31 else low
        self.interpolator.s[entry] = high - (1 << 32) if high >> 31 else high
        self.interpolator.cache.clear()

    # The banks belong to the engine while RUN is 1 and until it has finished the frame of
    # the last house event taken with RUN 1. That frame runs at least until the kernels it
    # surely has are done, and it is done ENGINE_SPAN cycles after the event when no port
    # is decimated, or else by the next house event. An access in between is a conflict.
    def coefficients_busy(self, what):
        if self.control.run:
            return True
        if self.computing is None:
            return False
        event, busy_until, done = self.computing
        first, last = self.access_span
        if last < busy_until:
            return True
        if done is not None and first > done:
            return False
        self.conflicts.append(f"{what} in [{first}, {last}], near the end of the frame of the house event at {event}")
        return True

    def register_read(self, addr, stamp):
        settings = self.settings
        if addr == ADDR_ID:
            return CHIP_ID
        if addr == ADDR_CONTROL:
            return self.control.value
        if addr == ADDR_STATUS:
            return self.status_word()
        if addr == ADDR_IRQ_STATUS:
            return self.irq_status
        if addr == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if addr == ADDR_TIMEBASE:
            return stamp & mask(32)
        if addr == ADDR_LOCK_THR:
            return settings.lock_thr
        if addr == ADDR_UNLOCK_THR:
            return settings.unlock_thr
        if addr == ADDR_ENABLE_COUNT:
            return settings.enable_count
        if addr == ADDR_SWITCH_COUNT:
            return settings.switch_count
        if ADDR_GAIN_ACQ <= addr < ADDR_GAIN_ACQ + 3:
            return settings.gain_acq[addr - ADDR_GAIN_ACQ]
        if ADDR_GAIN_TRK <= addr < ADDR_GAIN_TRK + 3:
            return settings.gain_trk[addr - ADDR_GAIN_TRK]
        if addr == ADDR_RATE_CLASS:
            return settings.rate_class
        if addr == ADDR_COEF_ADDR:
            return self.coef_addr
        if addr == ADDR_COEF_LO:
            return self.coef_lo
        if addr == ADDR_COEF_HI:
            if self.coefficients_busy("COEF_HI read"):
                self.irq_status |= 0x80
                return 0
            entry = self.coef_addr
            self.coef_lo = self.interpolator.h[entry] & mask(32)
            self.coef_addr = (entry + 1) & mask(11)
            return self.interpolator.s[entry] & mask(32)
        if ADDR_RATIO <= addr < ADDR_RATIO + PORTS:
            return self.ratio[addr - ADDR_RATIO]
        if ADDR_POSITION <= addr < ADDR_POSITION + PORTS:
            return self.position[addr - ADDR_POSITION]
        if addr >= ADDR_CONTEXT:
            context, field = divmod(addr - ADDR_CONTEXT, 16)
            if context < 5:
                return self.loop.read_field(context, field, self.counts[context]) & mask(32)
        return 0

    # Sources whose events may not fall inside an access's guard band

    def write_sources(self, addr, data):
        enabled = [source for source in range(5) if self.settings.enabled(source)]
        if addr == ADDR_CONTROL:
            changed = data ^ self.control.value
            sources = set()
            if changed & 0x3:
                sources.add(HOUSE)
            for port in range(PORTS):
                if (changed >> (2 + port)) & 1:
                    sources.update((port, HOUSE))
            for context in range(5):
                if (changed >> (8 + context)) & 1:
                    sources.update((context, HOUSE))
            return [(source, None) for source in sorted(sources)]
        if addr == ADDR_RATE_CLASS:
            sources = [(HOUSE, None)] if HOUSE in enabled else []
            for port in enabled:
                if port != HOUSE:
                    rate = loop_filter.rate_factor(data >> (2 * port))
                    sources.append((port, min(rate, self.settings.rate(port))))
            return sources
        if ADDR_LOCK_THR <= addr <= ADDR_RATE_CLASS:
            return [(source, None) for source in enabled]
        if addr >= ADDR_CONTEXT:
            context = (addr - ADDR_CONTEXT) // 16
            sources = [(HOUSE, None)]
            if self.settings.enabled(context):
                sources.append((context, self.settings.rate(context)))
            return sources
        return []

    def read_sources(self, addr):
        if addr == ADDR_STATUS or addr == ADDR_IRQ_STATUS:
            return [(source, self.settings.rate(source)) for source in range(5)]
        if ADDR_RATIO <= addr < ADDR_RATIO + PORTS or ADDR_POSITION <= addr < ADDR_POSITION + PORTS:
            return [(HOUSE, None)]
        if addr >= ADDR_CONTEXT:
            context, field = divmod(addr - ADDR_CONTEXT, 16)
            if field in (FIELD_COUNT, FIELD_TSTAMP):
                return [(context, None)]
            return [(context, self.settings.rate(context))]
        return []

    def check_quiet(self, what, sources, first, last):
        for source, rate in sources:
            found = self.clocks.events_between(source, first, last, rate)
            if found:
                self.conflicts.append(f"{what}: source {source} frame {found[0].frame} "
                                      f"at {found[0].timestamp} inside [{first}, {last}]")

    # Timeline

    # Word-clock events sort by source (ports 0 to 3, house), then tick, arrivals and SPI
    def schedule(self):
        items = []
        clocks = self.clocks
        for source, events in clocks.events.items():
            for event in events:
                items.append((event.timestamp, source, "event", event))
        for event in clocks.events[HOUSE]:
            items.append((event.timestamp + clocking.LOOP_LATENCY, ORDER_SNAPSHOT, "snapshot", event))
        for port, arrivals in clocks.arrivals.items():
            for arrival in arrivals:
                items.append((arrival.timestamp, ORDER_ARRIVAL, "arrival", arrival))
        end = clocks.end_stamp()
        for stamp in range(0, end + 1, loop_filter.TICK_PERIOD):
            items.append((stamp, ORDER_TICK, "tick", stamp))
        for access in self.vector.spi:
            if access.write:
                items.append((clocks.write_stamp(access), ORDER_WRITE, "write", access))
            else:
                items.append((clocks.read_window(access)[0], ORDER_CHECK, "read", access))
        for pin in self.vector.pins:
            items.append((clocks.pin_stamp(pin), ORDER_WRITE, "pin", pin))
        for check in self.vector.locks:
            items.append((clocks.timestamp(check.time), ORDER_CHECK, "lock", check))
        items.sort(key=lambda item: (item[0], item[1]))
        return items

    # RX_RESET changes of every CONTROL write, as (time, value) and (stamp, value) a port
    def receiver_resets(self):
        changes = {port: [] for port in range(PORTS)}
        stamps = {port: [] for port in range(PORTS)}
        value = CONTROL_RESET
        for access in sorted(self.vector.spi, key=lambda access: access.time):
            if not access.write or access.addr != ADDR_CONTROL:
                continue
            stamp = self.clocks.write_stamp(access)
            for port in range(PORTS):
                bit = (access.data >> (2 + port)) & 1
                if bit != (value >> (2 + port)) & 1:
                    changes[port].append((self.clocks.time_of(stamp), bit))
                    stamps[port].append((stamp, bit))
            value = access.data
        return changes, stamps

    # Events, arrivals and receiver resets of each port in timeline order, to look ahead
    def port_timeline(self, reset_stamps):
        self.port_items = {}
        self.port_keys = {}
        for port in range(PORTS):
            items = [((event.timestamp, port), "event", event) for event in self.clocks.events[port]]
            items += [((arrival.timestamp, ORDER_ARRIVAL), "arrival", arrival)
                      for arrival in self.clocks.arrivals[port]]
            items += [((stamp, ORDER_WRITE), "reset", value) for stamp, value in reset_stamps[port]]
            items.sort(key=lambda item: item[0])
            self.port_keys[port] = [key for key, _, _ in items]
            self.port_items[port] = [(kind, payload) for _, kind, payload in items]

    def run(self):
        self.check_start()
        for stamp, order, kind, payload in self.schedule():
            self.now = (stamp, order)
            before = self.track_bits()
            getattr(self, "do_" + kind)(stamp, payload)
            changed = before ^ self.track_bits()
            self.irq_status |= changed & 0x1F
        return self

    def check_start(self):
        stamps = [events[0].timestamp for events in self.clocks.events.values() if events]
        if stamps and min(stamps) < clocking.BANK_CLEAR_CYCLES + clocking.ENGINE_SPAN:
            self.conflicts.append(f"word-clock event at {min(stamps)}, before the banks are cleared")

    # Timeline actions

    def count_of(self, source, frame):
        return (self.count_start.get(source, 0) + frame) & mask(16)

    def do_event(self, stamp, event):
        source = event.source
        self.counts[source] = self.count_of(source, event.frame)
        self.loop.event(source, stamp, self.counts[source])
        if source == HOUSE:
            self.house_event(stamp, event.frame)
            return
        held = (self.control.rx_reset >> source) & 1
        count = self.counts[source]
        self.write_zeros(stamp, source, self.zero_frames[source].close(count if held else count - 1))

    def do_arrival(self, stamp, arrival):
        port = arrival.port
        if not self.clocks.receiver_running(port, arrival.frame, self.reset_changes[port]):
            return
        samples = self.vector.inputs.get((port, arrival.frame), [0] * engine.CHANNELS)
        if self.port_input(stamp, port, self.counts[port], samples):
            self.zero_frames[port].taken(self.counts[port], True, (self.control.rx_reset >> port) & 1)

    def write_zeros(self, stamp, port, counts):
        for count in counts:
            if self.port_input(stamp, port, count, [0] * engine.CHANNELS):
                self.zero_frames[port].taken(count, False, (self.control.rx_reset >> port) & 1)

    # Frames of a port being cleared are dropped, those of a decimated port wait for the
    # snapshot of the next house event
    def port_input(self, stamp, port, count, samples):
        log = self.input_log[port]
        log[:] = [item for item in log if stamp - item[0] <= clocking.ENGINE_SPAN] + [(stamp, count, list(samples))]
        if self.clearing[port] is not None:
            return False
        if self.paths[port].f == 0:
            self.write_frame(stamp, port, count, samples)
        else:
            self.pending[port].append((stamp, count, list(samples)))
        return True

    def write_frame(self, stamp, port, count, samples):
        index = count % engine.RING
        self.paths[port].write_input(self.ring[port], count, samples)
        self.recent_writes[port] = [item for item in self.recent_writes[port]
                                    if stamp - item[0] <= clocking.SAMPLE_WRITE_GUARD] + [(stamp, index)]
        for read_stamp, frame, indices in self.recent_reads[port]:
            if read_stamp <= stamp <= read_stamp + clocking.ENGINE_SPAN and index in indices:
                self.conflicts.append(f"port {port} sample {index} written at {stamp} "
                                      f"while output frame {frame} reads it")

    def do_tick(self, stamp, _):
        self.loop.tick(stamp)

    def do_write(self, stamp, access):
        what = f"SPI write {access.addr:02x} at {access.time}"
        sources = self.write_sources(access.addr, access.data)
        if self.sets_receiver_resets(access):
            # Such a write meets the house only in the enables
            self.check_quiet(what, [source for source in sources if source[0] != HOUSE],
                             *self.clocks.write_guard(stamp))
            self.check_quiet(what, [(HOUSE, None)], *self.clocks.enable_guard(stamp))
        else:
            self.check_quiet(what, sources, *self.clocks.write_guard(stamp))
        set_ports = []
        if access.addr == ADDR_CONTROL:
            changed = (access.data ^ self.control.value) >> 2 & 0xF
            time = self.clocks.time_of(stamp)
            for port in range(PORTS):
                if (changed >> port) & 1:
                    setting = (access.data >> (2 + port)) & 1
                    safe = self.clocks.receiver_safe(port, time, setting)
                    if not safe and not (setting and self.silent_hand_over(port, stamp)):
                        self.conflicts.append(f"RX_RESET[{port}] changes at {time} near a frame edge")
                    if setting:
                        set_ports.append(port)
        self.access_span = (stamp, stamp + clocking.WRITE_GUARD_AFTER)
        self.register_write(access.addr, access.data)
        for port in set_ports:
            self.write_zeros(stamp, port, self.zero_frames[port].set(self.counts[port]))

    # A CONTROL write that sets RX_RESET bits and changes nothing else
    def sets_receiver_resets(self, access):
        changed = access.data ^ self.control.value
        return access.addr == ADDR_CONTROL and changed != 0 and changed & ~(0xF << 2) == 0 \
            and changed & access.data == changed

    # A set inside a frame's hand-over gives that count zeros whether or not the frame is
    # taken, when the frame itself carries only zeros. Between edge 120 and the frame's
    # arrival in MCLK the model would write the count twice.
    def silent_hand_over(self, port, stamp):
        clocks = self.clocks
        frame = clocks.hand_over_frame(port, clocks.time_of(stamp))
        if frame is None or any(self.vector.inputs.get((port, frame), [0])):
            return False
        edge = clocks.timestamp(clocks.ports[port].edge(frame, clocking.LAST_DATA_EDGE))
        return not edge <= stamp <= edge + clocking.FRAME_ARRIVAL_LATENCY

    def do_pin(self, stamp, pin):
        if pin.name != "mute":
            raise NotImplementedError(f"pin {pin.name} is not modelled")
        self.check_quiet(f"pin mute at {pin.time}", [(HOUSE, None)], *self.clocks.write_guard(stamp))
        self.mute = pin.value

    def do_read(self, stamp, access):
        window = self.clocks.read_window(access)
        self.check_quiet(f"SPI read {access.addr:02x} at {access.time}", self.read_sources(access.addr),
                         *self.clocks.read_guard(window))
        self.access_span = window
        self.read_values[access.time] = self.register_read(access.addr, window[1])

    def do_lock(self, stamp, check):
        sources = [(port, self.settings.rate(port)) for port in range(PORTS)]
        self.check_quiet(f"lock check at {check.time}", sources,
                         stamp - clocking.LOOP_LATENCY, stamp + clocking.WRITE_GUARD_AFTER)
        self.lock_values[check.time] = self.track_bits() & 0xF

    # House event: positions, enables and the engine

    def house_event(self, stamp, house_count):
        control = self.control

        # Frame taken with RUN 1, at least 128 taps for every port at f = 0 that was refilled
        # before this event
        self.computing = None
        if control.run:
            decimation = [self.settings.decimation(port) for port in range(PORTS)]
            kernels = sum(1 for port, path in enumerate(self.paths) if path.f == 0 and not path.held
                          and decimation[port] == 0)
            decimated = any(path.f or decimation[port] for port, path in enumerate(self.paths))
            self.computing = (stamp, stamp + clocking.FRAME_START_MIN + engine.TAPS * kernels,
                              None if decimated else stamp + clocking.ENGINE_SPAN)
        positions = self.loop.positions(house_count)
        house_running = self.loop.running(HOUSE)
        enables = 0
        words = []
        for port, (pos_int, pos_frac, ratio) in enumerate(positions):
            self.ratio[port] = ratio
            self.position[port] = ((pos_int & 0xFF) << 21) | pos_frac
            enabled = (self.loop.running(port) and house_running and not (control.rx_reset >> port) & 1
                       and not self.mute and not control.soft_mute and control.run)
            enables |= enabled << port
            if self.clearing[port] is not None:
                self.end_clear(port, stamp)
            factor_log = self.settings.decimation(port)
            if factor_log != self.paths[port].f:
                self.clear_port(port, factor_log, house_count)
            path = self.paths[port]
            indices = set()
            if path.f > 0:
                self.deferred[(house_count, port)] = (pos_int, pos_frac, enabled)
                words += [0] * engine.CHANNELS
            elif enabled and path.ready():
                words += engine.convolve(self.interpolator, self.ring[port], pos_int & 0xFF, pos_frac)
                indices = set(engine.kernel_indices(pos_int & 0xFF))
            else:
                words += [0] * engine.CHANNELS
            if path.f == 0:
                self.note_refill(port, path, house_count)
            frame = house_count + 1
            self.recent_reads[port] = [item for item in self.recent_reads[port]
                                       if stamp - item[0] <= clocking.ENGINE_SPAN] + [(stamp, frame, indices)]
            for write_stamp, index in self.recent_writes[port]:
                if stamp - write_stamp <= clocking.SAMPLE_WRITE_GUARD and index in indices:
                    self.conflicts.append(f"port {port} sample {index} written at {write_stamp} "
                                          f"just before house event {house_count}")
        self.outputs[house_count + 1] = (enables, words)
        self.house_log.append((stamp, house_count, positions, enables))

    # Per-port clear on a change of F, from this house event to the next, frames dropped

    def clear_port(self, port, factor_log, house_count):
        self.ring[port, :, :] = 0
        self.paths[port] = decimation.PortPath(factor_log, self.taps, held=True)
        self.pending[port] = []
        self.clearing[port] = house_count
        self.clears.append((house_count, port))
        self.recent_reads[port] = []
        self.recent_writes[port] = []

    def note_refill(self, port, path, house_count):
        if path.held and path.ready():
            self.refills.append((house_count, port))
            path.held = False

    def end_clear(self, port, stamp):
        self.clearing[port] = None
        for arrival_stamp, _, _ in self.port_inputs(port, stamp - clocking.SAMPLE_WRITE_GUARD,
                                                    stamp + clocking.WRITE_GUARD_AFTER):
            self.conflicts.append(f"port {port} frame at {arrival_stamp} near the end of its clear at {stamp}")

    # Snapshot of a house event: waiting frames written, stage passes, decimated kernels

    def do_snapshot(self, stamp, event):
        house_count = event.frame
        guard = self.clocks.write_guard(stamp)
        for port in range(PORTS):
            deferred = self.deferred.pop((house_count, port), None)
            if deferred is None or self.paths[port].f == 0 or self.clearing[port] is not None:
                self.pending[port] = []
                continue
            self.decimated_frame(port, house_count, stamp, guard, *deferred)

    def decimated_frame(self, port, house_count, stamp, guard, pos_int, pos_frac, enabled):
        path = self.paths[port]
        bank = self.ring[port]
        queue = self.pending[port]
        self.pending[port] = []
        settled = [item for item in queue if item[0] < guard[0]]
        near = [item for item in queue if item[0] >= guard[0]]
        later = self.port_inputs(port, stamp + 1, guard[1])
        for _, count, samples in settled:
            path.write_input(bank, count, samples)

        # Outcomes with the frames near the snapshot on either side of it
        worlds = []
        if near:
            worlds.append((path.copy(), bank.copy(), []))
        if later:
            worlds.append((path.copy(), bank.copy(), near + later))
        for _, count, samples in near:
            path.write_input(bank, count, samples)
        outcome, words = self.frame_outcome(path, bank, pos_int, pos_frac, enabled)
        for other_path, other_bank, inputs in worlds:
            for _, count, samples in inputs:
                other_path.write_input(other_bank, count, samples)
            if self.frame_outcome(other_path, other_bank, pos_int, pos_frac, enabled)[0] != outcome:
                self.conflicts.append(f"port {port} output frame {house_count + 1} depends on a frame "
                                      f"arriving near the snapshot at {stamp}")
                break
        if enabled and outcome[1]:
            newest = path.newest_input(pos_int)
            for arrival_stamp, count, _ in near + later:
                if (newest - count) % (1 << 16) < 1 << 15:
                    self.conflicts.append(f"port {port} kernel of output frame {house_count + 1} reads "
                                          f"the input arriving at {arrival_stamp}")
        enables, all_words = self.outputs[house_count + 1]
        all_words[4 * port:4 * port + 4] = words
        self.note_refill(port, path, house_count)

    def frame_outcome(self, path, bank, pos_int, pos_frac, enabled):
        bound = tuple(path.passes(bank))
        if not enabled:
            return (bound, False, None), [0] * engine.CHANNELS
        words, rows, _ = path.kernel(self.interpolator, bank, pos_int, pos_frac)
        active = rows is not None and path.ready()
        return (bound, active, tuple(words)), words

    def port_inputs(self, port, first, last):
        # Frames and zero frames of a port with stamps in [first, last]: those given to the
        # port already, then those that the timeline still holds
        found = [item for item in self.input_log[port] if first <= item[0] <= last]
        zeros = copy.copy(self.zero_frames[port])
        count = self.counts[port]
        held = (self.control.rx_reset >> port) & 1
        keys = self.port_keys[port]
        for position in range(bisect.bisect_right(keys, self.now), len(keys)):
            stamp = keys[position][0]
            if stamp > last:
                break
            kind, payload = self.port_items[port][position]
            writes = []
            if kind == "event":
                count = self.count_of(port, payload.frame)
                writes = [(owed, None) for owed in zeros.close(count if held else count - 1)]
            elif kind == "arrival":
                if self.clocks.receiver_running(port, payload.frame, self.reset_changes[port]):
                    writes = [(count, self.vector.inputs.get((port, payload.frame), [0] * engine.CHANNELS))]
            else:
                held = payload
                if held:
                    writes = [(owed, None) for owed in zeros.set(count)]
            for written, samples in writes:
                zeros.taken(written, samples is not None, held)
                if stamp >= first:
                    found.append((stamp, written, list(samples or [0] * engine.CHANNELS)))
        return sorted(found, key=lambda item: item[0])


def simulate(vector, **options):
    return Chip(vector, **options).run()


def compare(vector, chip):
    found = list(chip.conflicts)
    for frame, out in sorted(vector.outs.items()):
        expected = chip.outputs.get(frame, (0, [0] * 16))
        if (out.enable, out.words) != expected:
            found.append(f"out frame {frame}: file {out.enable:x} {out.words}, model {expected}")
    for access in vector.spi:
        if not access.write and (chip.read_values[access.time] & access.mask) != access.data:
            found.append(f"read {access.addr:02x} at {access.time}: file {access.data:08x}, "
                         f"model {chip.read_values[access.time] & access.mask:08x}")
    for check in vector.locks:
        if chip.lock_values[check.time] != check.value:
            found.append(f"lock at {check.time}: file {check.value:x}, model {chip.lock_values[check.time]:x}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vector")
    parser.add_argument("--positions", action="store_true")
    args = parser.parse_args()

    vector = vecfile.read_vector(args.vector)
    chip = simulate(vector)
    if args.positions:
        for stamp, count, positions, enables in chip.house_log:
            fields = " ".join(f"{pos_int:02x}.{pos_frac:06x}" for pos_int, pos_frac, _ in positions)
            print(f"house {count} at {stamp} enable {enables:x} positions {fields}")
    for entry in chip.loop.log:
        if entry[0] != "update":
            print(" ".join(str(item) for item in entry))
    found = compare(vector, chip)
    for text in found:
        print(text)
    print(f"{args.vector}: {len(vector.outs)} frames, {len(found)} mismatches")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
