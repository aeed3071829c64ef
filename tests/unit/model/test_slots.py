"""Slot, request and reset rules of the block model"""

import unittest

import support  # noqa: F401
from txbf_model import block, channels, vectors as vec

UNITY_TABLE = [0x40000000] * 456 + [0] * 56


def rows(slot, tones, data=None):
    data = data or channels.equal((100, -50))
    return [vec.row(slot, tone, antenna, data[antenna]) for tone in range(tones) for antenna in range(4)]


def setup(tick_div=111, age_limit=0xFFFF, bw40=False):
    return [vec.reg(vec.TICK_DIV, tick_div), vec.reg(vec.AGE_LIMIT, age_limit), vec.cfg(0, bw40=bw40)]


def codes(events):
    _, statuses = block.Block(UNITY_TABLE).run(events)
    return [vec.decode_status(word)["code"] for word in statuses]


class SlotTest(unittest.TestCase):
    def test_complete_at_four_n_rows(self):
        sounding = rows(0, 56)
        self.assertEqual(codes(setup() + sounding[:-1] + [vec.req(0)]), [vec.EMPTY])
        self.assertEqual(codes(setup() + sounding + [vec.req(0)]), [vec.DONE])

    def test_forty_megahertz_needs_all_114_tones(self):
        sounding = rows(0, 114)
        self.assertEqual(codes(setup(bw40=True) + sounding[:224] + [vec.req(0)]), [vec.EMPTY])
        self.assertEqual(codes(setup(bw40=True) + sounding + [vec.req(0)]), [vec.DONE])

    def test_never_sounded_slot_is_empty(self):
        self.assertEqual(codes(setup() + [vec.req(2)]), [vec.EMPTY])

    def test_rows_past_n_are_not_counted(self):
        sounding = rows(0, 56)
        extra = [vec.row(0, 60, antenna, channels.zero()[0]) for antenna in range(4)]
        self.assertEqual(codes(setup() + sounding[:-4] + extra + [vec.req(0)]), [vec.EMPTY])

    def test_start_row_reopens_a_complete_slot(self):
        sounding = rows(0, 56)
        self.assertEqual(codes(setup() + sounding + sounding[:1] + [vec.req(0)]), [vec.EMPTY])

    def test_stray_rows_do_not_complete(self):
        sounding = rows(0, 56)
        self.assertEqual(codes(setup() + sounding[1:] + sounding[1:2] + [vec.req(0)]), [vec.EMPTY])

    def test_reset_empties_every_slot(self):
        sounding = rows(0, 56)
        self.assertEqual(codes(setup() + sounding + [vec.reset(4), vec.req(0)]), [vec.EMPTY])

    def test_configuration_is_copied_at_the_start_row(self):
        sounding = rows(0, 56)
        events = setup() + sounding[:1] + [vec.cfg(0, bw40=True)] + sounding[1:] + [vec.req(0)]
        beats, statuses = block.Block(UNITY_TABLE).run(events)
        self.assertEqual(vec.decode_status(statuses[0]), {"slot": 0, "code": vec.DONE, "beats": 224})
        self.assertEqual(len(beats), 224)

    def test_stale_after_the_age_limit(self):
        sounding = rows(0, 56)
        self.assertEqual(codes(setup(0, 500) + sounding + [vec.idle(2000), vec.req(0)]), [vec.STALE])
        self.assertEqual(codes(setup(0, 5000) + sounding + [vec.idle(2000), vec.req(0)]), [vec.DONE])

    def test_age_saturates(self):
        sounding = rows(0, 56)
        late = [vec.idle(70000), vec.req(0)]
        self.assertEqual(codes(setup(0, 0xFFFE) + sounding + late), [vec.STALE])
        self.assertEqual(codes(setup(0, 0xFFFF) + sounding + late), [vec.DONE])

    def test_close_decision_is_refused(self):
        sounding = rows(0, 56)
        with self.assertRaises(block.Ambiguous):
            codes(setup(0, 2000) + sounding + [vec.idle(2000), vec.req(0)])

    def test_last_beat_carries_st_last(self):
        beats, _ = block.Block(UNITY_TABLE).run(setup() + rows(0, 56) + [vec.req(0)])
        last = [vec.decode_beat(word)["last"] for word in beats]
        self.assertEqual(last, [False] * 223 + [True])
        self.assertEqual([vec.decode_beat(word)["tone"] for word in beats[::4]], list(range(56)))

    def test_row_for_the_slot_being_read_marks_overwritten(self):
        sounding = rows(0, 56)
        other = [vec.row(1, 5, 0, channels.zero()[0])]
        self.assertEqual(codes(setup() + sounding + [vec.req(0)] + sounding[4:5] + [vec.sync()]), [vec.OVERWRITTEN])
        self.assertEqual(codes(setup() + sounding + [vec.req(0)] + other + [vec.sync()]), [vec.DONE])

    def test_unset_configuration_is_refused(self):
        with self.assertRaises(block.ModelError):
            codes(setup() + [vec.reset(4)] + rows(0, 1))


class ArithmeticUseTest(unittest.TestCase):
    def test_equal_element_tone(self):
        """Every element equal: the first column is flat at one half."""
        beats = block.tone_beats(tuple(tuple(r) for r in channels.equal()))
        first = vec.unpack_beat(beats[0])
        self.assertTrue(all(abs(i - 256) <= 2 and abs(q) <= 2 for i, q in first))

    def test_calibration_applies_the_mapped_entry(self):
        table = [0] * 512
        table[4 * 59] = 0x40000000
        events = setup() + [vec.cfg(0, bw40=False, upper=True)] + rows(0, 1)[:1]
        model = block.Block(table)
        model.run(events)
        self.assertEqual(model.store[(0, 0, 0)][0][1], ((100, -50),) * 4)


if __name__ == "__main__":
    unittest.main()
