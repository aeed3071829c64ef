"""20 MHz calibration mapping"""

import unittest

import support  # noqa: F401
from txbf_model import arith


def subcarrier_20(tone):
    return tone - 28 if tone < 28 else tone - 27


def subcarrier_40(tone):
    return tone - 58 if tone < 57 else tone - 55


def nearest_40(subcarrier):
    return min(range(114), key=lambda tone: (abs(subcarrier_40(tone) - subcarrier), tone))


def specification_table(tone, upper):
    """The mapping table of the specification, typed in."""
    if tone < 28:
        return tone + 59 if upper else max(tone - 2, 0)
    return min(tone + 60, 113) if upper else tone - 1


def mismatches(mapping):
    """Tones where a mapping differs from the nearest 40 MHz subcarrier or from the table."""
    found = []
    for upper in (False, True):
        for tone in range(56):
            expected = nearest_40(subcarrier_20(tone) + (32 if upper else -32))
            if mapping(tone, upper) != expected or specification_table(tone, upper) != expected:
                found.append((tone, upper))
    return found


class MappingTest(unittest.TestCase):
    def test_model_follows_subcarriers_and_table(self):
        self.assertEqual(mismatches(lambda tone, upper: arith.tone_40(tone, False, upper)), [])

    def test_forty_megahertz_is_direct(self):
        for tone in range(114):
            self.assertEqual(arith.tone_40(tone, True, False), tone)

    def test_examples_of_the_specification(self):
        self.assertEqual(arith.tone_40(0, False, True), 59)
        self.assertEqual(arith.tone_40(55, False, True), 113)
        self.assertEqual(arith.tone_40(1, False, False), 0)

    def test_wrong_mapping_is_caught(self):
        self.assertNotEqual(mismatches(lambda tone, upper: tone + 59 if upper else tone), [])
        self.assertNotEqual(mismatches(lambda tone, upper: arith.tone_40(tone, False, not upper)), [])


if __name__ == "__main__":
    unittest.main()
