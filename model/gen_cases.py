#!/usr/bin/env python3
"""Test vector generator"""

import argparse
import os
import sys

import numpy as np

from txbf_model import block, channels, schedule, vectors as vec

COMMAND = "python3 model/gen_cases.py tests/cases"
SEED = 20261220

# Tone and row count of each block of rows that read_stall sends after its request. A block of 455 rows completes
# a 114-tone sounding with its start row. With the lanes as they stand, the other counts bring tones 6, 7 and 8 to
# lanes 0, 1 and 2 twelve cycles after each lane hands over its second tone, and the testbench ends the blocks up
# to 23 cycles earlier, pass by pass.
STALL_BLOCKS = [(5, 455), (6, 454), (7, 26), (8, 400)]
VARIANTS = [(1, schedule.PLANNED), (2, schedule.PLANNED), (4, schedule.PLANNED), (1, schedule.RTL),
            (3, schedule.RTL), (4, schedule.RTL), (3, schedule.PLANNED.with_values(slot=30, gram=12, output=30))]


def sounding(slot, tones, rows_of, tones_order=None):
    """Rows of one sounding, tone by tone, antenna 0 to 3."""
    events = []
    for tone in tones_order if tones_order is not None else range(tones):
        rows = rows_of(tone)
        for antenna in range(4):
            events.append(vec.row(slot, tone, antenna, rows[antenna]))
    return events


def registers(tick_div=111, age_limit=0xFFFF):
    return [vec.reg(vec.TICK_DIV, tick_div), vec.reg(vec.AGE_LIMIT, age_limit)]


def set_unity(table, tone):
    for antenna in range(4):
        table[4 * tone + antenna] = 0x40000000


def random_station(rng, tones):
    return {tone: channels.rayleigh(rng) for tone in range(tones)}


def cal_events(table, addresses):
    return [vec.cal(address, table[address]) for address in addresses]


# Cases

def case_workload(rng):
    table = channels.random_phase_table(rng)
    special = {17: channels.equal(), 50: channels.zero(), 83: channels.full_scale(rng), 101: channels.equal()}
    set_unity(table, 17)
    station = {tone: special.get(tone) or channels.rayleigh(rng) for tone in range(114)}
    events = registers() + [vec.cfg(0, bw40=True)]
    events += sounding(0, 114, station.get)
    events += [vec.req(0), vec.sync()]
    return table, events


def case_bandwidth20(rng):
    # Send the same rows on both primaries, so that only the calibration entry differs
    table = channels.rising_phase_table()
    station = random_station(rng, 56)
    events = registers() + [vec.cfg(1, bw40=False, upper=False), vec.cfg(2, bw40=False, upper=True)]
    events += sounding(1, 56, station.get) + sounding(2, 56, station.get)
    events += [vec.req(1), vec.req(2), vec.sync()]
    return table, events


def case_cal_reload(rng):
    # Table A is loaded first; B is written word by word during the sounding
    table_a = channels.random_phase_table(rng)
    table_b = channels.random_phase_table(rng)
    station = random_station(rng, 56)
    split = 30
    entry = split - 1                      # lower primary: 20 MHz tone 30 takes 40 MHz tone 29
    early = [4 * entry, 4 * entry + 1]
    rest = [address for address in range(456) if address not in early]
    events = registers() + [vec.cfg(2, bw40=False, upper=False)]
    events += sounding(2, 56, station.get, range(split))
    events += cal_events(table_b, early)
    events += sounding(2, 56, station.get, [split])
    events += cal_events(table_b, rest)
    events += sounding(2, 56, station.get, range(split + 1, 56))
    events += [vec.req(2), vec.sync()]
    return table_a, events


def case_back_to_back(rng):
    # Slot 0 is sounded while slot 1 is read, and is requested last
    table = channels.random_phase_table(rng)
    events = registers()
    events += [vec.cfg(1, bw40=False, upper=True), vec.cfg(3, bw40=False, upper=False), vec.cfg(0, bw40=False)]
    events += sounding(1, 56, random_station(rng, 56).get) + sounding(3, 56, random_station(rng, 56).get)
    events += [vec.ready(1, 47), vec.req(1)]
    events += sounding(0, 56, random_station(rng, 56).get)
    events += [vec.req(3), vec.ready(3, 2), vec.req(0), vec.ready(1, 0), vec.sync()]
    return table, events


def case_short_after_long(rng):
    table = channels.random_phase_table(rng)
    long_station = random_station(rng, 114)
    short_station = random_station(rng, 56)
    stray = channels.rayleigh(rng)
    events = registers() + [vec.cfg(0, bw40=True)]
    long_rows = sounding(0, 114, long_station.get)
    events += long_rows[:100] + [vec.req(0)] + long_rows[100:]
    events += [vec.cfg(0, bw40=False, upper=True)]
    short_rows = sounding(0, 56, short_station.get)
    events += short_rows[:1] + [vec.req(0)] + short_rows[1:100]

    # Rows past the 56 tones are dropped and not counted
    events += [vec.row(0, tone, antenna, stray[antenna]) for tone in (60, 113, 127) for antenna in range(4)]
    events += short_rows[100:-1] + [vec.req(0)] + short_rows[-1:]
    events += [vec.req(0), vec.sync()]
    return table, events


def case_cfg_rewrite(rng):
    # The slot keeps the configuration that its start row copied
    table = channels.rising_phase_table(step_degrees=5.0, offset_degrees=70.0)
    station = random_station(rng, 56)
    stray = channels.rayleigh(rng)
    events = registers() + [vec.cfg(3, bw40=False, upper=False)]
    events += sounding(3, 56, station.get, range(11))
    events += [vec.cfg(3, bw40=True)]
    events += sounding(3, 56, station.get, range(11, 56))

    # A row after completion without a start row is dropped
    events += [vec.row(3, 5, 2, stray[2]), vec.cfg(3, bw40=False, upper=True), vec.req(3), vec.sync()]
    return table, events


def case_same_cycle(rng):
    # The last row of the second sounding is tone 0 and meets the request
    table = channels.random_phase_table(rng)
    first = random_station(rng, 56)
    second = random_station(rng, 56)
    events = registers() + [vec.cfg(1, bw40=False, upper=False)]
    events += sounding(1, 56, first.get)
    rows = sounding(1, 56, second.get)
    last = rows.pop(3)
    last.fields["request"] = True
    events += rows + [last, vec.sync()]
    return table, events


def case_overwrite(rng):
    # The repeated start row carries the same data, so the beats do not depend on its timing
    table = channels.random_phase_table(rng)
    station = random_station(rng, 56)
    rows = sounding(0, 56, station.get)
    events = registers() + [vec.cfg(0, bw40=False, upper=True)]
    events += rows + [vec.req(0), rows[0], vec.sync()]
    events += [vec.req(0)] + rows[1:] + [vec.req(0), vec.sync()]
    return table, events


def case_reset_cut(rng):
    # A sounding cut by a reset is not completed by its remaining rows
    table = channels.random_phase_table(rng)
    station = random_station(rng, 56)
    rows = sounding(1, 56, station.get)
    events = registers() + [vec.cfg(1, bw40=False, upper=False)]
    events += rows[:84] + [vec.reset(3)] + rows[84:] + [vec.req(1)]
    events += registers() + [vec.cfg(1, bw40=False, upper=False)]
    events += rows + [vec.req(1), vec.sync()]
    return table, events


def case_reset_mid(rng):
    # A reset cuts a served request; every slot is empty afterwards
    table = channels.random_phase_table(rng)
    events = registers() + [vec.cfg(0, bw40=False, upper=False), vec.cfg(1, bw40=False, upper=True)]
    events += sounding(0, 56, random_station(rng, 56).get) + sounding(1, 56, random_station(rng, 56).get)
    events += [vec.req(0), vec.idle(3000), vec.reset(5), vec.req(0), vec.req(1)]
    events += registers() + [vec.cfg(1, bw40=False, upper=True), vec.preset(4)]
    events += sounding(1, 56, random_station(rng, 56).get)
    events += [vec.req(1), vec.preset(4), vec.sync()]
    return table, events


def case_age(rng):
    # One tick a cycle: a second request for the slot finds it past the limit
    table = channels.random_phase_table(rng)
    events = registers(tick_div=0, age_limit=1000) + [vec.cfg(2, bw40=False, upper=False)]
    events += sounding(2, 56, random_station(rng, 56).get)
    events += [vec.req(2), vec.sync(), vec.req(2), vec.reg(vec.AGE_LIMIT, 30000), vec.req(2), vec.sync()]
    return table, events


def case_age_wrap(rng):
    # The time base wraps after 65,536 ticks; the saturated age still reads as stale
    table = channels.random_phase_table(rng)
    events = registers(tick_div=0, age_limit=1000) + [vec.cfg(3, bw40=False, upper=True)]
    events += sounding(3, 56, random_station(rng, 56).get)
    events += [vec.idle(65536 + 300), vec.req(3), vec.reg(vec.AGE_LIMIT, 0xFFFE), vec.req(3)]
    events += [vec.reg(vec.AGE_LIMIT, 0xFFFF), vec.req(3), vec.sync()]
    return table, events


def case_read_stall(rng):
    # Rows that rewrite tones 5 to 8 of the slot being read with their own data hold each read back in turn, so
    # the lanes run dry mid-station. A start row opens each block and lets the read held by the block before it
    # go. The beats keep their data and the status is OVERWRITTEN.
    table = channels.random_phase_table(rng)
    station = random_station(rng, 114)
    rows = sounding(1, 114, station.get)
    events = registers() + [vec.cfg(1, bw40=True)]
    events += rows + [vec.req(1)]
    for tone, count in STALL_BLOCKS:
        events.append(rows[0])
        events += [vec.row(1, tone, n % 4, station[tone][n % 4]) for n in range(count)]
    events += [vec.sync()]
    return table, events


CASES = [
    ("workload", case_workload),
    ("bandwidth20", case_bandwidth20),
    ("cal_reload", case_cal_reload),
    ("back_to_back", case_back_to_back),
    ("short_after_long", case_short_after_long),
    ("cfg_rewrite", case_cfg_rewrite),
    ("same_cycle", case_same_cycle),
    ("overwrite", case_overwrite),
    ("reset_cut", case_reset_cut),
    ("reset_mid", case_reset_mid),
    ("age", case_age),
    ("age_wrap", case_age_wrap),
    ("read_stall", case_read_stall),
]


def generate(folder, names=None):
    os.makedirs(folder, exist_ok=True)
    total = 0
    for index, (name, build) in enumerate(CASES):
        if names and name not in names:
            continue
        rng = np.random.default_rng([SEED, index])
        table, events = build(rng)
        model = block.Block(table)
        beats, statuses = model.run(events)

        # Check that no outcome depends on the lane count or the unit latencies
        for lanes, latencies in VARIANTS:
            if block.Block(table, lanes, latencies).run(events) != (beats, statuses):
                raise SystemExit(f"{name}: outcome depends on LANES or the latencies")
        header = f"Generated by {COMMAND} (case {name}); do not edit"
        path = os.path.join(folder, name)
        vec.write_case(path, header, table, events, beats, statuses)

        # Check the files against what was meant
        cal_back, events_back, beats_back, statuses_back = vec.read_case(path)
        if cal_back != table or beats_back != beats or statuses_back != statuses:
            raise SystemExit(f"{name}: files do not read back")
        if [vec.encode_event(e) for e in events_back] != [vec.encode_event(e) for e in events]:
            raise SystemExit(f"{name}: events do not read back")
        size = sum(os.path.getsize(os.path.join(path, f)) for f in os.listdir(path))
        total += size
        codes = ", ".join(vec.STATUS_NAMES[vec.decode_status(s)["code"]] for s in statuses)
        print(f"{name:16s} {len(events):5d} events {len(beats):5d} beats {model.cycle:7d} cycles  "
              f"{model.saturated:2d} saturated  {size // 1024:3d} KiB  {codes}", flush=True)
    print(f"total {total // 1024} KiB")
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the top-level testbench.")
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", help="only these cases")
    arguments = parser.parse_args()
    generate(arguments.folder, arguments.cases)


if __name__ == "__main__":
    sys.exit(main())
