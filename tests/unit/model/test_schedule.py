"""Station schedule"""

import unittest

import support  # noqa: F401
from txbf_model import schedule


class ScheduleTest(unittest.TestCase):
    def test_planned_station_time_within_limit(self):
        cycles = schedule.station(114, 3).cycles
        print(f"\nstation_cycles at 114 tones, LANES = 3: {cycles}")
        self.assertLessEqual(cycles, schedule.STATION_LIMIT)

    def test_landed_units_within_limit(self):
        cycles = schedule.station(114, 3, schedule.RTL).cycles
        print(f"\nstation_cycles with the landed units' latencies: {cycles}")
        self.assertLessEqual(cycles, schedule.STATION_LIMIT)

    def test_drain_slot_delays_each_stream(self):
        drained = schedule.PLANNED.with_values(drain_slots=1)
        extra = schedule.station(114, 3, drained).cycles - schedule.station(114, 3).cycles
        self.assertEqual(extra, 18 * schedule.PLANNED.slot)

    def test_reads_keep_their_rules(self):
        for lanes in (1, 2, 3, 4):
            plan = schedule.station(114, lanes)
            self.assertEqual(plan.read[0], schedule.PLANNED.first_read)
            gaps = [b - a for a, b in zip(plan.read, plan.read[1:])]
            self.assertGreaterEqual(min(gaps), schedule.PLANNED.read_gap)

    def test_lane_holds_at_most_three_tones(self):
        for lanes, latencies in ((1, schedule.PLANNED), (3, schedule.PLANNED), (4, schedule.PLANNED), (3, schedule.RTL)):
            plan = schedule.station(114, lanes, latencies)
            for tone in range(114):
                lane = tone % lanes
                held = [t for t in range(tone) if t % lanes == lane and plan.finish[t] > plan.read[tone]]
                self.assertLess(len(held), schedule.PLANNED.credits)

    def test_streams_of_a_lane_keep_half_a_slot_apart(self):
        plan = schedule.station(114, 3)
        half = schedule.PLANNED.slot // 2
        for tone in range(3, 114):
            partner = tone - 3
            offset = (plan.start[tone] - plan.start[partner]) % schedule.PLANNED.slot
            self.assertIn(offset, (0, half))

    def test_beats_leave_in_tone_order(self):
        plan = schedule.station(56, 3)
        self.assertEqual(plan.take, sorted(plan.take))
        self.assertEqual(len(plan.accept), 224)

    def test_odd_share_finishes_alone(self):
        self.assertLess(schedule.station(56, 3).cycles, schedule.station(57, 3).cycles + 1)
        self.assertLess(schedule.station(114, 4).cycles, schedule.station(114, 3).cycles)

    def test_more_lanes_are_faster(self):
        times = [schedule.station(114, lanes).cycles for lanes in (1, 2, 3, 4)]
        self.assertEqual(times, sorted(times, reverse=True))

    def test_back_pressure_slows_the_station(self):
        free = schedule.station(56, 3).cycles
        held = schedule.station(56, 3, ready=schedule.pattern(1, 63)).cycles
        self.assertGreater(held, 224 * 60)
        self.assertGreater(held, free)

    def test_long_slot_misses_the_limit(self):
        slow = schedule.PLANNED.with_values(slot=42)
        self.assertGreater(schedule.station(114, 3, slow).cycles, schedule.STATION_LIMIT)


if __name__ == "__main__":
    unittest.main()
