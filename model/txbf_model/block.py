"""Transaction-level block model"""

from functools import lru_cache

from . import arith
from . import schedule
from . import vectors as vec

TONES_40 = 114
TONES_20 = 56
STORE_WRITE = 6            # a row sampled at E0 is written at E0 + 6
APB_CYCLES = 20            # nominal clk cycles of one APB write through the bridge
RESET_RELEASE = 4          # clk cycles from rst_n high to req_ready high


class Ambiguous(Exception):
    """The outcome would depend on timing that the vector format leaves free."""


class ModelError(Exception):
    pass


def tone_count(bw40):
    return TONES_40 if bw40 else TONES_20


@lru_cache(maxsize=4096)
def tone_beats(h):
    """Four steering columns of one stored tone; h is a tuple of rows of (I, Q)."""
    words = arith.gram([list(r) for r in h])
    eig, v = arith.jacobi(words)
    return tuple(arith.steering(eig, v))


class Slot:
    def __init__(self):
        self.config = None          # (bw40, upper) copied by the start row
        self.open = False
        self.rows = 0
        self.complete = False
        self.completed_at = None    # (cycle, ticks, slack) at completion
        self.stamp = None           # time base at completion, nominal

    @property
    def tones(self):
        return tone_count(self.config[0])


class Request:
    def __init__(self, slot, accepted, tones, schedule_):
        self.slot = slot
        self.accepted = accepted
        self.tones = tones
        self.schedule = schedule_
        self.overwritten = False
        self.cut = False
        self.code = None

    def read_cycle(self, tone):
        return self.accepted + self.schedule.read[tone]

    @property
    def last_read(self):
        return self.accepted + self.schedule.last_read

    @property
    def done(self):
        return self.accepted + self.schedule.cycles + 1


class Block:
    """Runs stimulus events in order and collects the expected beats and statuses.

    Time is kept as a nominal clk cycle with an uncertainty (slack) that grows
    wherever the testbench is free to take longer. Decisions that the slack
    could flip raise Ambiguous."""

    def __init__(self, cal_words, lanes=3, latencies=schedule.PLANNED):
        if len(cal_words) != vec.CAL_WORDS:
            raise ModelError("calibration table must have 512 words")
        self.cal = list(cal_words)
        self.lanes = lanes
        self.latencies = latencies
        self.slot_cfg = [None] * 4
        self.tick_div = None
        self.age_limit = None
        self.slots = [Slot() for _ in range(4)]
        self.store = {}             # (slot, tone, antenna) -> [(sample cycle, elements)]
        self.cycle = 0
        self.slack = 0
        self.ticks = 0.0
        self.ready = None
        self.ready_from = 0
        self.requests = []
        self.beats = []
        self.statuses = []
        self.saturated = 0

    # Time

    def advance(self, cycles, slack=0):
        if self.tick_div is not None:
            self.ticks += cycles / (self.tick_div + 1)
        self.cycle += cycles
        self.slack += slack

    def age(self, slot):
        cycle, ticks, slack = slot.completed_at
        age = self.ticks - ticks
        spread = (self.slack - slack) / (self.tick_div + 1) + 2
        return age, spread

    # Events

    def run(self, events):
        for event in events:
            self.apply(event)
        self.finish()
        return self.beats, self.statuses

    def apply(self, event):
        code = event.code
        if code == vec.ROW:
            self.row(event)
        elif code == vec.IDLE:
            self.advance(event.cycles, 4)
        elif code == vec.CAL:
            self.advance(APB_CYCLES, APB_CYCLES)
            self.cal[event.address] = event.word
        elif code == vec.CFG:
            self.advance(APB_CYCLES, APB_CYCLES)
            self.slot_cfg[event.slot] = (event.bw40, event.upper and not event.bw40)
        elif code == vec.REG:
            self.advance(APB_CYCLES, APB_CYCLES)
            if event.register == vec.TICK_DIV:
                self.tick_div = event.value
            elif event.register == vec.AGE_LIMIT:
                self.age_limit = event.value
            else:
                raise ModelError(f"unknown register {event.register}")
        elif code == vec.REQ:
            self.request(event.slot)
        elif code == vec.SYNC:
            self.sync()
        elif code == vec.RESET:
            self.reset(event.cycles)
        elif code == vec.PRESET:
            self.advance(event.cycles * 3, 4)
        elif code == vec.READY:
            self.ready = schedule.pattern(event.high, event.low)
            self.ready_from = self.cycle
        else:
            raise ModelError(f"unexpected event {event}")

    def row(self, event):
        if event.request:
            self.advance(self.request_edge() - self.cycle)
        else:
            self.advance(1)
        cycle = self.cycle
        slot = self.slots[event.slot]
        for request in self.active():
            if request.slot == event.slot:
                if cycle > request.last_read - 50:
                    raise Ambiguous(f"row for slot {event.slot} too close to the last read of its request")
                request.overwritten = True

        start = event.tone == 0 and event.antenna == 0
        if start:
            if self.slot_cfg[event.slot] is None:
                raise ModelError(f"sounding of slot {event.slot} with its configuration unset")
            slot.config = self.slot_cfg[event.slot]
            slot.open = True
            slot.complete = False
            slot.rows = 0
        if start or slot.open and event.tone < slot.tones:
            self.write(event, slot)
            slot.rows += 1
            if slot.rows == 4 * slot.tones:
                slot.open = False
                slot.complete = True
                slot.completed_at = (cycle, self.ticks, self.slack)
                slot.stamp = int(self.ticks) & 0xFFFF

        # Check a request that the row's cycle accepts after the row is counted
        if event.request:
            self.check(event.slot)

    def write(self, event, slot):
        bw40, upper = slot.config
        entry = arith.tone_40(event.tone, bw40, upper)
        coefficient = arith.cal_coefficient(self.cal[4 * entry + event.antenna])
        elements = []
        for element in event.elements:
            calibrated = arith.calibrate(element, coefficient)
            hi, hq = element
            ci, cq = coefficient
            exact = ((hi * ci - hq * cq + (1 << 13)) >> 14, (hi * cq + hq * ci + (1 << 13)) >> 14)
            self.saturated += calibrated != exact
            elements.append(calibrated)
        key = (event.slot, event.tone, event.antenna)
        self.store.setdefault(key, []).append((self.cycle, tuple(elements)))

    def active(self):
        return [r for r in self.requests if r.code is None and not r.cut]

    def request_edge(self):
        """Earliest edge of the next request: req_ready needs the last status accepted."""
        earliest = self.cycle + 1
        for request in self.active():
            earliest = max(earliest, request.done + 1)
            self.close(request)
        return earliest

    def request(self, slot_index):
        self.advance(self.request_edge() - self.cycle, 4)
        self.check(slot_index)

    def check(self, slot_index):
        slot = self.slots[slot_index]
        if not slot.complete:
            self.statuses.append(vec.encode_status(slot_index, vec.EMPTY, 0))
            return
        if self.age_limit is None or self.tick_div is None:
            raise ModelError("request with TICK_DIV or AGE_LIMIT unset")
        age, spread = self.age(slot)
        low = min(age - spread, 0xFFFF)
        high = min(age + spread, 0xFFFF)
        if low <= self.age_limit < high:
            raise Ambiguous(f"age {age:.0f} of slot {slot_index} within {spread:.0f} of the limit")
        if low > self.age_limit:
            self.statuses.append(vec.encode_status(slot_index, vec.STALE, 0))
            return
        ready = None
        if self.ready is not None:
            offset = self.cycle - self.ready_from
            pattern = self.ready
            ready = lambda cycle: pattern(cycle + offset)
        timing = schedule.station(slot.tones, self.lanes, self.latencies, ready)
        self.requests.append(Request(slot_index, self.cycle, slot.tones, timing))

    def sync(self):
        for request in self.active():
            if request.done > self.cycle:
                self.advance(request.done - self.cycle, 200)
            self.close(request)

    def reset(self, cycles):
        for request in self.active():
            if self.cycle < request.accepted + request.schedule.accept[0] + 20:
                raise Ambiguous("reset before the first beat of a request")
            if self.cycle > request.done - 100:
                raise Ambiguous("reset too close to the end of a request")
            request.cut = True
            self.emit(request)
        self.advance(cycles + RESET_RELEASE, 4)
        self.slot_cfg = [None] * 4
        self.tick_div = None
        self.age_limit = None
        self.slots = [Slot() for _ in range(4)]

    def finish(self):
        for request in self.active():
            self.close(request)

    def close(self, request):
        request.code = vec.OVERWRITTEN if request.overwritten else vec.DONE
        self.emit(request)
        self.statuses.append(vec.encode_status(request.slot, request.code, 4 * request.tones))

    # Output

    def read_tone(self, request, tone):
        read = request.read_cycle(tone)
        rows = []
        for antenna in range(4):
            history = self.store.get((request.slot, tone, antenna))
            if not history:
                raise ModelError(f"slot {request.slot} tone {tone} antenna {antenna} read before any write")
            value = None
            for sampled, elements in history:
                written = sampled + STORE_WRITE
                if sampled <= request.accepted or written < read - 100:
                    value = elements
                elif written <= read + 100 and elements != value:
                    raise Ambiguous(f"write of slot {request.slot} tone {tone} too close to its read")
            if value is None:
                raise ModelError(f"slot {request.slot} tone {tone} antenna {antenna} read before its write")
            rows.append(value)
        return tuple(rows)

    def emit(self, request):
        for tone in range(request.tones):
            beats = tone_beats(self.read_tone(request, tone))
            for column, data in enumerate(beats):
                last = tone == request.tones - 1 and column == 3
                self.beats.append(vec.encode_beat(tone, column, last, data, request.cut))
