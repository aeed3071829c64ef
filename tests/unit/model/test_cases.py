"""Committed vectors against the generator, and the faults each case finds"""

import filecmp
import os
import sys
import tempfile
import unittest

import support
from txbf_model import arith, block, vectors as vec

sys.path.insert(0, os.path.join(support.ROOT, "model"))
import gen_cases  # noqa: E402

CASES = os.path.join(support.ROOT, "tests", "cases")


def run_case(name, model_class=block.Block):
    table, events, beats, statuses = vec.read_case(os.path.join(CASES, name))
    got_beats, got_statuses = model_class(table).run(events)
    return (got_beats, got_statuses), (beats, statuses)


class NoMapping(block.Block):
    def write(self, event, slot):
        saved = arith.tone_40
        arith.tone_40 = lambda tone, bw40, upper: tone
        try:
            super().write(event, slot)
        finally:
            arith.tone_40 = saved


class LiveConfiguration(block.Block):
    """Uses the configuration register at every row instead of the slot's copy."""

    def write(self, event, slot):
        saved = slot.config
        slot.config = self.slot_cfg[event.slot]
        try:
            super().write(event, slot)
        finally:
            slot.config = saved


class FinalTable(block.Block):
    """Calibrates every row with the table as it stands at the end."""

    def run(self, events):
        final = list(self.cal)
        for event in events:
            if event.code == vec.CAL:
                final[event.address] = event.word
        self.final = final
        return super().run(events)

    def write(self, event, slot):
        saved = self.cal
        self.cal = self.final
        try:
            super().write(event, slot)
        finally:
            self.cal = saved


class WrappingAge(block.Block):
    """Takes the age as the time base difference modulo 2^16."""

    def age(self, slot):
        age, spread = super().age(slot)
        return age % 65536, spread


class EarlyRead(block.Block):
    """Reads each tone without the row sampled at the acceptance edge."""

    def read_tone(self, request, tone):
        saved = self.store
        self.store = {key: [item for item in history if item[0] != request.accepted]
                      for key, history in saved.items()}
        try:
            return super().read_tone(request, tone)
        finally:
            self.store = saved


class CountsDropped(block.Block):
    """Counts rows past the tone count."""

    def row(self, event):
        slot = self.slots[event.slot]
        if slot.open and slot.config and event.tone >= slot.tones:
            slot.rows += 1
            self.advance(1)
            return
        super().row(event)


class GeneratorTest(unittest.TestCase):
    def test_committed_vectors_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.generate(folder)
            names = sorted(name for name, _ in gen_cases.CASES)
            self.assertEqual(sorted(n for n in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, n))), names)
            for name in names:
                for file in ("cal.hex", "stim.hex", "beats.hex", "status.hex"):
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name, file), os.path.join(CASES, name, file),
                                                shallow=False), f"{name}/{file} differs from the generator")

    def test_total_size(self):
        total = sum(os.path.getsize(os.path.join(root, file)) for root, _, files in os.walk(CASES) for file in files)
        self.assertLess(total, 1 << 20)

    def test_model_reproduces_every_case(self):
        for name, _ in gen_cases.CASES:
            got, expected = run_case(name)
            self.assertEqual(got, expected, name)


class CasePowerTest(unittest.TestCase):
    def assert_caught(self, name, model_class):
        got, expected = run_case(name, model_class)
        self.assertNotEqual(got, expected, f"{name} does not catch {model_class.__name__}")

    def test_bandwidth20_catches_a_missing_mapping(self):
        self.assert_caught("bandwidth20", NoMapping)

    def test_cfg_rewrite_catches_a_live_configuration(self):
        self.assert_caught("cfg_rewrite", LiveConfiguration)

    def test_cal_reload_catches_a_late_calibration(self):
        self.assert_caught("cal_reload", FinalTable)

    def test_age_wrap_catches_a_wrapping_age(self):
        self.assert_caught("age_wrap", WrappingAge)

    def test_same_cycle_catches_an_early_read(self):
        self.assert_caught("same_cycle", EarlyRead)

    def test_short_after_long_catches_counted_drops(self):
        self.assert_caught("short_after_long", CountsDropped)

    def test_corrupt_file_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bad")
            os.makedirs(path)
            for file in ("cal.hex", "stim.hex", "beats.hex", "status.hex"):
                with open(os.path.join(CASES, "cfg_rewrite", file)) as source:
                    text = source.read()
                if file == "status.hex":
                    text = text.replace("80000000", "")
                with open(os.path.join(path, file), "w") as target:
                    target.write(text)
            with self.assertRaises(vec.FormatError):
                vec.read_case(path)

    def test_wrong_expectation_is_seen(self):
        got, expected = run_case("cfg_rewrite")
        beats, statuses = expected
        broken = list(beats)
        broken[7] ^= 1
        self.assertNotEqual(got, (broken, statuses))


if __name__ == "__main__":
    unittest.main()
