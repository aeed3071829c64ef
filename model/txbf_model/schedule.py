"""Station schedule"""

from dataclasses import dataclass, replace


@dataclass(frozen=True)
class Latencies:
    first_read: int = 7       # first tone read, cycles after the request edge R
    read_gap: int = 4         # least distance between two tone reads
    store: int = 2            # read edge to Gram input
    gram: int = 4             # Gram input to g_valid
    lane_load: int = 1        # g_valid to the first possible rotation start
    slot: int = 40            # rotation slot P of one stream
    rotations: int = 24
    lane_finish: int = 1      # last rotation end to res_valid
    drain_slots: int = 0      # slots from the last rotation end to the earliest next start of the stream
    credits: int = 3          # tones a lane can hold: load buffer and two streams
    credit_return: int = 1    # credit pulse to the next read it allows
    output: int = 8           # res_take to the first beat on st_valid
    beats: int = 4            # columns per tone
    output_tones: int = 4     # tones taken by the output stage and not yet sent

    def with_values(self, **values):
        return replace(self, **values)


# Planned values of the specification
PLANNED = Latencies()

# Values of the units that have landed; the others stay planned. The lane takes
# 870 cycles from g_valid to res_valid for a tone alone and starts its next tone
# in that stream one slot after the last rotation, for its last V updates.
RTL = PLANNED.with_values(gram=8, slot=36, lane_load=1, lane_finish=5, drain_slots=1, credit_return=5)

STATION_LIMIT = 18300


@dataclass
class Schedule:
    tones: int
    lanes: int
    read: list
    arrive: list
    start: list
    finish: list
    take: list
    accept: list

    @property
    def cycles(self):
        """station_cycles: request edge to the edge of the last accepted column."""
        return self.accept[-1]

    @property
    def last_read(self):
        return self.read[-1]


class _Stream:
    """A stream claims a tone from the load buffer and starts it half a slot from its partner."""

    def __init__(self):
        self.tone = None
        self.start = None
        self.end = None
        self.busy_until = 0

    def holds_phase(self, cycle):
        """Rotating, waiting to rotate or draining its last updates."""
        return self.tone is not None and self.end > cycle or self.busy_until > cycle


def station(tones, lanes, latencies=PLANNED, ready=None, limit=10_000_000):
    """Run one served request from its acceptance edge (cycle 0).

    ready(cycle) gives st_ready at that edge; None holds it high."""
    lat = latencies
    half = lat.slot // 2
    read = [None] * tones
    arrive = [None] * tones
    start = [None] * tones
    finish = [None] * tones
    take = [None] * tones
    accept = []

    credits = [lat.credits] * lanes
    returns = []                               # (cycle usable, lane)
    load = [[] for _ in range(lanes)]          # tones waiting in the load buffer
    streams = [[_Stream(), _Stream()] for _ in range(lanes)]
    waiting = [[] for _ in range(lanes)]       # finished tones not yet handed over
    result = [None] * lanes                    # (tone, visible from)
    result_free = [0] * lanes
    next_read = 0
    last_read = None
    next_take = 0
    last_take = None
    pending = []                               # beats (valid from, tone, column)
    in_flight = []                             # taken tones with beats not all accepted

    cycle = 0
    while len(accept) < tones * lat.beats:
        if cycle > limit:
            raise RuntimeError("station schedule does not finish")

        # Return credits
        for item in [r for r in returns if r[0] <= cycle]:
            credits[item[1]] += 1
            returns.remove(item)

        # Issue the next tone read
        if next_read < tones:
            lane = next_read % lanes
            earliest = lat.first_read if last_read is None else last_read + lat.read_gap
            if cycle >= earliest and credits[lane] > 0:
                credits[lane] -= 1
                read[next_read] = cycle
                arrive[next_read] = cycle + lat.store + lat.gram
                load[lane].append(next_read)
                last_read = cycle
                next_read += 1

        # Take the next tone into the output stage
        if next_take < tones:
            lane = next_take % lanes
            held = result[lane]
            spaced = last_take is None or cycle >= last_take + lat.beats
            if held and held[0] == next_take and held[1] <= cycle and spaced and len(in_flight) < lat.output_tones:
                take[next_take] = cycle
                for column in range(lat.beats):
                    pending.append((cycle + lat.output + column, next_take, column))
                in_flight.append(next_take)
                result[lane] = None
                result_free[lane] = cycle + 1
                last_take = cycle
                next_take += 1

        # Accept one beat
        if pending and pending[0][0] <= cycle and (ready is None or ready(cycle)):
            _, tone, column = pending.pop(0)
            accept.append(cycle)
            if column == lat.beats - 1:
                in_flight.remove(tone)

        # Lanes: finish, hand over, start
        for lane in range(lanes):
            for stream in streams[lane]:
                if stream.tone is not None and stream.end == cycle:
                    waiting[lane].append(stream)
            waiting[lane].sort(key=lambda s: s.tone)
            if waiting[lane] and result[lane] is None and result_free[lane] <= cycle:
                stream = waiting[lane].pop(0)
                result[lane] = (stream.tone, cycle + lat.lane_finish)
                finish[stream.tone] = cycle
                returns.append((cycle + lat.credit_return, lane))
                stream.tone = None
                stream.busy_until = stream.end + lat.drain_slots * lat.slot
            for index, stream in enumerate(streams[lane]):
                if stream.tone is not None or not load[lane]:
                    continue
                tone = load[lane][0]
                if arrive[tone] + lat.lane_load > cycle:
                    continue
                load[lane].pop(0)
                other = streams[lane][1 - index]
                begin = max(cycle, stream.busy_until)
                if other.holds_phase(cycle):
                    begin += (other.start + half - begin) % lat.slot
                stream.tone = tone
                stream.start = begin
                stream.end = begin + lat.rotations * lat.slot
                start[tone] = begin
            if sum(arrive[t] <= cycle for t in load[lane]) > 1:
                raise RuntimeError(f"lane {lane} load buffer overrun at cycle {cycle}")

        cycle += 1

    return Schedule(tones, lanes, read, arrive, start, finish, take, accept)


def pattern(high, low):
    """st_ready that is high for `high` cycles, then low for `low` cycles."""
    if low == 0:
        return None
    period = high + low
    return lambda cycle: cycle % period < high


def table(latencies=PLANNED, lane_counts=(1, 2, 3, 4), tone_counts=(114, 56)):
    rows = []
    for lanes in lane_counts:
        for tones in tone_counts:
            rows.append((lanes, tones, station(tones, lanes, latencies).cycles))
    return rows


def output_budget(latencies=PLANNED, lanes=3, tones=114, limit=STATION_LIMIT):
    """Largest output latency that keeps station_cycles within the limit, or None."""
    def fits(output):
        return station(tones, lanes, latencies.with_values(output=output)).cycles <= limit

    if not fits(0):
        return None
    low, high = 0, 1
    while fits(high):
        low, high = high, high * 2
    while high - low > 1:
        middle = (low + high) // 2
        if fits(middle):
            low = middle
        else:
            high = middle
    return low


def slot_needed(latencies=PLANNED, lanes=3, tones=114, limit=STATION_LIMIT):
    """Longest rotation slot that keeps station_cycles within the limit."""
    for slot in range(latencies.slot, 0, -2):
        if station(tones, lanes, latencies.with_values(slot=slot)).cycles <= limit:
            return slot
    return None
