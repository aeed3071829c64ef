#!/usr/bin/env python3
"""Control unit test scripts: ingest, store and request."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from txbf_model import arith  # noqa: E402

TONES_40 = 114
TONES_20 = 56
CAL_WORDS = 512

DONE = 0
STALE = 1
EMPTY = 2
OVERWRITTEN = 3
CUT = 9

# A row sampled at E0 leaves ingest at E0 + 5, so a reset in that window loses it
PIPELINE_CYCLES = 6


def tone_count(bw40):
    return TONES_40 if bw40 else TONES_20


def pack_row(elements):
    word = 0
    for k, (i, q) in enumerate(elements):
        word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * k)
    return word


def calibration_table(rng):
    """Phase rises with the tone, one gain and offset per antenna, and a few extreme words."""
    words = [0] * CAL_WORDS
    for tone in range(TONES_40):
        for antenna in range(4):
            gain = 0.55 + 0.3 * antenna + 0.05 * rng.random()
            phase = 0.7 * antenna + 0.045 * tone
            value = gain * cmath.exp(1j * phase)
            coefficient = (arith.saturate(round(value.real * 2 ** 14), 16),
                           arith.saturate(round(value.imag * 2 ** 14), 16))
            words[4 * tone + antenna] = arith.cal_word(coefficient)

    # Saturating words at both band edges
    extremes = {
        (0, 1): (-32768, 0),
        (1, 2): (32767, -32768),
        (112, 2): (32767, 32767),
        (113, 3): (-32768, -32768),
        (59, 0): (-32768, 32767),
    }
    for (tone, antenna), coefficient in extremes.items():
        words[4 * tone + antenna] = arith.cal_word(coefficient)
    return words


class Script:
    """A test as bench commands, with the expected ingest writes worked out here."""

    def __init__(self, name, cal, rng):
        self.name = name
        self.cal = cal
        self.rng = rng
        self.lines = []
        self.slot_cfg = [(False, False)] * 4
        self.open = [False] * 4
        self.complete = [False] * 4
        self.copy = [(False, False)] * 4
        self.rows = [0] * 4
        self.recent = []          # (line index, cycle) of rows still in the pipeline
        self.cycle = 0

    # Registers

    def config(self, slot_cfg, tick_div=0xFFFF, age_limit=0xFFFF):
        self.slot_cfg = list(slot_cfg)
        value = 0
        for slot, (bw40, upper) in enumerate(slot_cfg):
            value |= (int(bw40) | (int(upper) << 1)) << (2 * slot)
        self.lines.append(f"cfg {value:02x} {tick_div} {age_limit}")

    # Rows

    def random_row(self, extreme=0.1):
        elements = []
        for _ in range(4):
            pair = []
            for _ in range(2):
                if self.rng.random() < extreme:
                    pair.append(self.rng.choice((-2048, 2047)))
                else:
                    pair.append(self.rng.randint(-2048, 2047))
            elements.append(tuple(pair))
        return elements

    def row(self, slot, tone, antenna, elements=None):
        if elements is None:
            elements = self.random_row()
        start = tone == 0 and antenna == 0
        bw40, upper = self.slot_cfg[slot] if start else self.copy[slot]
        accept = (start or self.open[slot]) and tone < tone_count(bw40)

        expected = 0
        if accept:
            address = 4 * arith.tone_40(tone, bw40, upper) + antenna
            coefficient = arith.cal_coefficient(self.cal[address])
            expected = pack_row([arith.calibrate(h, coefficient) for h in elements])
            if start:
                self.open[slot] = True
                self.complete[slot] = False
                self.copy[slot] = (bw40, upper)
                self.rows[slot] = 1
            else:
                self.rows[slot] += 1
                if self.rows[slot] == 4 * tone_count(bw40):
                    self.open[slot] = False
                    self.complete[slot] = True

        self.recent.append((len(self.lines), self.cycle))
        self.lines.append(f"row {slot} {tone} {antenna} {pack_row(elements):024x} {int(accept)} {expected:024x}")
        self.cycle += 1

    def sounding(self, slot, tones, order=None, skip_last=0):
        rows = [(tone, antenna) for tone in range(tones) for antenna in range(4)]
        if order is not None:
            rows = order(rows)
        for tone, antenna in rows[:len(rows) - skip_last]:
            self.row(slot, tone, antenna)

    # Time

    def idle(self, cycles):
        if cycles > 0:
            self.lines.append(f"idle {cycles}")
            self.cycle += cycles

    def drain(self):
        self.lines.append("drain")
        self.cycle += 2 * PIPELINE_CYCLES
        self.recent = []

    def reset(self, cycles):
        # Rows still in the pipeline are lost, and every slot is empty
        for index, cycle in self.recent:
            if self.cycle - cycle <= PIPELINE_CYCLES:
                fields = self.lines[index].split()
                fields[5] = "0"
                fields[6] = "0" * 24
                self.lines[index] = " ".join(fields)
        self.recent = []
        self.open = [False] * 4
        self.complete = [False] * 4
        self.copy = [(False, False)] * 4
        self.rows = [0] * 4
        self.lines.append(f"reset {cycles}")
        self.cycle += cycles

    # Requests and checks

    def request(self, slot, code, first=7, last=None, wait=0):
        """The next cycle raises req_valid; first and last are read edges after acceptance."""
        tones = tone_count(self.copy[slot][0]) if code in (DONE, OVERWRITTEN) else 0
        if tones == 0:
            first = 0
            last = 0
        elif last is None:
            last = first + 4 * (tones - 1)
        self.lines.append(f"request {slot} {code} {tones} {first} {last} {wait}")

    def check(self, item, slot, value):
        self.lines.append(f"check {item} {slot} {value}")

    def latency(self, cycles):
        self.lines.append(f"latency {cycles}")

    def status_delay(self, cycles):
        self.lines.append(f"status_delay {cycles}")

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"


# Test cases

FORTY = (True, False)
LOWER = (False, False)
UPPER = (False, True)


def case_calibration(script):
    script.config([FORTY, LOWER, UPPER, FORTY])
    script.sounding(0, TONES_40)
    script.sounding(1, TONES_20)

    # Rows past the band are dropped in both bandwidths
    script.row(1, 56, 0)
    script.row(1, 60, 3)
    script.row(0, 114, 0)
    script.row(0, 127, 2)

    script.sounding(2, TONES_20)
    script.row(2, 56, 1)

    # A 40 MHz sounding in reverse tone order after its start row
    script.row(3, 0, 0)
    script.sounding(3, TONES_40, order=lambda rows: list(reversed(rows))[:-1])
    script.drain()
    script.check("complete", 0, 1)
    script.check("complete", 1, 1)
    script.check("complete", 2, 1)
    script.check("complete", 3, 1)
    script.check("rows", 1, 4 * TONES_20)
    for slot in range(4):
        script.request(slot, DONE)
        script.drain()


def case_completion(script):
    script.config([FORTY, LOWER, UPPER, FORTY])
    script.sounding(3, TONES_40, skip_last=1)
    script.drain()
    script.check("complete", 3, 0)
    script.check("open", 3, 1)
    script.check("rows", 3, 4 * TONES_40 - 1)
    script.request(3, EMPTY)
    script.drain()
    script.row(3, TONES_40 - 1, 3)
    script.drain()
    script.check("complete", 3, 1)
    script.check("open", 3, 0)
    script.check("rows", 3, 4 * TONES_40)

    # A stray row after completion is dropped
    script.row(3, 5, 1)
    script.drain()
    script.check("rows", 3, 4 * TONES_40)
    script.request(3, DONE)
    script.drain()

    # A 20 MHz slot completes at 224 rows
    script.sounding(1, TONES_20, skip_last=1)
    script.idle(2)
    script.check("complete", 1, 0)
    script.row(1, TONES_20 - 1, 3)
    script.idle(2)
    script.check("complete", 1, 1)
    script.drain()
    script.request(1, DONE)
    script.drain()


def case_cut(script):
    script.config([FORTY, FORTY, LOWER, LOWER])

    # A request in the first cycle after reset is held for one cycle
    script.request(0, EMPTY, wait=1)
    script.drain()

    # A sounding cut by reset and resumed is not complete
    script.sounding(0, TONES_40)
    script.drain()
    script.request(0, DONE)
    script.drain()
    script.row(0, 0, 0)
    for tone in range(40):
        for antenna in range(4):
            if tone or antenna:
                script.row(0, tone, antenna)
    script.reset(5)
    script.check("open", 0, 0)
    for tone in range(80, TONES_40):
        for antenna in range(4):
            script.row(0, tone, antenna)
    script.drain()
    script.check("rows", 0, 0)
    script.request(0, EMPTY)
    script.drain()

    # A sounding that stops early is not complete either
    script.sounding(1, 60)
    script.drain()
    script.check("open", 1, 1)
    script.request(1, EMPTY)
    script.drain()

    # A start row right after reset opens a sounding
    script.reset(3)
    script.row(2, 0, 0)
    script.idle(2)
    script.check("open", 2, 1)
    script.drain()


def case_short(script):
    script.config([FORTY, FORTY, LOWER, LOWER])
    script.sounding(1, TONES_40)
    script.drain()
    script.request(1, DONE)
    script.drain()

    # The configuration still says 40 MHz, so 56 tones do not complete
    script.sounding(1, TONES_20)
    script.drain()
    script.request(1, EMPTY)
    script.drain()

    # With the configuration at 20 MHz the next sounding is served as 56 tones
    script.config([FORTY, UPPER, LOWER, LOWER])
    script.check("complete", 1, 0)
    script.sounding(1, TONES_20)
    script.drain()
    script.request(1, DONE)
    script.drain()


def case_same_cycle(script):
    script.config([FORTY, FORTY, LOWER, LOWER])

    # Tone 0 of antenna 3 is the last row and comes with the request
    def tone_zero_last(rows):
        return [rows[0]] + rows[4:] + rows[1:4]

    script.sounding(2, TONES_20, order=tone_zero_last, skip_last=1)
    script.request(2, DONE, first=7)
    script.row(2, 0, 3)
    script.drain()

    # The start row of a new sounding with the request ends it EMPTY
    script.sounding(0, TONES_40)
    script.drain()
    script.request(0, EMPTY)
    script.row(0, 0, 0)
    script.drain()


def case_interlock(script):
    script.config([FORTY, LOWER, LOWER, LOWER])
    script.sounding(0, TONES_40)
    script.drain()

    # A start row one edge after acceptance is written at R + 7
    script.request(0, OVERWRITTEN, first=8, last=8 + 4 * (TONES_40 - 1))
    script.idle(1)
    script.row(0, 0, 0)
    script.drain()


def case_overwritten(script):
    script.config([LOWER, LOWER, LOWER, FORTY])
    script.sounding(1, TONES_20)
    script.drain()
    last = 7 + 4 * (TONES_20 - 1)

    # A stray row at the acceptance edge does not count
    script.request(1, DONE)
    script.row(1, 9, 2)
    script.drain()

    # One edge later it does
    script.request(1, OVERWRITTEN)
    script.idle(1)
    script.row(1, 9, 2)
    script.drain()

    # So does one at the edge of the last read, but not one after it
    script.request(1, OVERWRITTEN)
    script.idle(last)
    script.row(1, 9, 2)
    script.drain()
    script.request(1, DONE)
    script.idle(last + 1)
    script.row(1, 9, 2)
    script.drain()

    # Rows of another slot do not count
    script.request(1, DONE)
    script.idle(20)
    script.sounding(3, TONES_40)
    script.drain()
    script.check("complete", 3, 1)


def case_age(script):
    script.config([FORTY, LOWER, LOWER, LOWER], tick_div=9, age_limit=5)
    script.sounding(1, TONES_20)
    script.drain()
    script.idle(20)
    script.request(1, DONE)
    script.drain()
    script.idle(120)
    script.request(1, STALE)
    script.drain()

    # A sounding that completes at the acceptance edge is fresh, whatever the old age
    script.sounding(1, TONES_20, skip_last=1)
    script.request(1, DONE)
    script.row(1, TONES_20 - 1, 3)
    script.drain()
    script.idle(120)
    script.request(1, STALE)
    script.drain()

    # A new sounding clears the age
    script.sounding(1, TONES_20)
    script.drain()
    script.request(1, DONE)
    script.drain()


def case_age_wrap(script):
    script.config([FORTY, LOWER, LOWER, LOWER], tick_div=0, age_limit=100)
    script.sounding(2, TONES_20)
    script.idle(10)
    script.check("age", 2, 9)

    # After one wrap of the time base the age is held at its top
    script.idle(65536 + 40)
    script.check("age", 2, 0xFFFF)
    script.request(2, STALE)
    script.drain()
    script.config([FORTY, LOWER, LOWER, LOWER], tick_div=0, age_limit=0xFFFF)
    script.request(2, DONE)
    script.drain()


def case_credits(script):
    script.config([FORTY, LOWER, LOWER, LOWER])
    script.sounding(0, TONES_40)
    script.drain()
    script.latency(150)
    script.request(0, DONE, last=0)
    script.drain()
    script.check("stalled", 0, 1)
    script.latency(6)
    script.request(0, DONE)
    script.drain()


def case_status(script):
    script.config([LOWER, LOWER, FORTY, LOWER])
    script.sounding(2, TONES_40)
    script.drain()
    script.status_delay(12)
    script.request(2, DONE)
    script.drain()
    script.status_delay(7)
    script.request(3, EMPTY)
    script.drain()
    script.request(2, DONE)
    script.drain()


def case_reset(script):
    script.config([LOWER, FORTY, LOWER, LOWER])
    script.sounding(1, TONES_40)
    script.drain()

    # Reset while the slot is read
    script.request(1, CUT)
    script.idle(60)
    script.reset(4)
    script.check("complete", 1, 0)
    script.request(1, EMPTY, wait=1)
    script.drain()
    script.sounding(1, TONES_40)
    script.drain()
    script.request(1, DONE)
    script.drain()


CASES = {
    "calibration": case_calibration,
    "completion": case_completion,
    "cut": case_cut,
    "short": case_short,
    "same_cycle": case_same_cycle,
    "interlock": case_interlock,
    "overwritten": case_overwritten,
    "age": case_age,
    "age_wrap": case_age_wrap,
    "credits": case_credits,
    "status": case_status,
    "reset": case_reset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the scripts and the table")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    cal = calibration_table(rng)
    with open(os.path.join(args.out, "cal.hex"), "w") as table:
        table.write("".join(f"{word:08x}\n" for word in cal))
    print(f"wrote calibration table, {len(cal)} words")

    for name, case in CASES.items():
        script = Script(name, cal, random.Random(f"{args.seed}-{name}"))
        case(script)
        with open(os.path.join(args.out, f"{name}.txt"), "w") as out:
            out.write(script.text())
        print(f"wrote {name}: {len(script.lines)} commands")


if __name__ == "__main__":
    main()
