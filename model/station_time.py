#!/usr/bin/env python3
"""Station time of the schedule"""

import argparse
import dataclasses
import sys

from txbf_model import schedule


def parse_settings(settings):
    values = {}
    names = {field.name for field in dataclasses.fields(schedule.Latencies)}
    for setting in settings:
        name, _, value = setting.partition("=")
        if name not in names or not value.isdigit():
            raise SystemExit(f"unknown or malformed setting '{setting}'; names: {', '.join(sorted(names))}")
        values[name] = int(value)
    return schedule.PLANNED.with_values(**values)


def main():
    parser = argparse.ArgumentParser(description="Print station_cycles from the unit latencies.")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE", help="override a latency")
    arguments = parser.parse_args()
    latencies = parse_settings(arguments.set)

    print("latencies: " + ", ".join(f"{f.name} {getattr(latencies, f.name)}" for f in dataclasses.fields(latencies)))
    print()
    print("LANES  tones  station_cycles")
    for lanes, tones, cycles in schedule.table(latencies):
        print(f"{lanes:5d}  {tones:5d}  {cycles:14d}", flush=True)

    # Critical path at the planned size
    plan = schedule.station(114, 3, latencies)
    last = 113
    print()
    print(f"LANES 3, 114 tones: tone 5 read {plan.read[5]}, at its lane {plan.arrive[5]}, "
          f"first rotation {plan.start[5]}")
    print(f"tone {last}: first rotation {plan.start[last]}, finished {plan.finish[last]}, "
          f"taken {plan.take[last]}, last column accepted {plan.cycles}")
    limit = schedule.STATION_LIMIT
    verdict = "within" if plan.cycles <= limit else "over"
    print(f"station_cycles {plan.cycles}, {verdict} the limit of {limit}")
    budget = schedule.output_budget(latencies)
    print(f"largest output latency within the limit: {'none' if budget is None else budget}")

    print()
    print("slot  station_cycles (LANES 3, 114 tones)")
    for slot in range(latencies.slot - 4, latencies.slot + 3, 2):
        print(f"{slot:4d}  {schedule.station(114, 3, latencies.with_values(slot=slot)).cycles:14d}", flush=True)
    return 0 if plan.cycles <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
