#!/usr/bin/env python3
"""Station time of the schedule"""

import argparse
import dataclasses
import sys

from txbf_model import schedule


def parse_settings(base, settings):
    values = {}
    names = {field.name for field in dataclasses.fields(schedule.Latencies)}
    for setting in settings:
        name, _, value = setting.partition("=")
        if name not in names or not value.isdigit():
            raise SystemExit(f"unknown or malformed setting '{setting}'; names: {', '.join(sorted(names))}")
        values[name] = int(value)
    return base.with_values(**values)


def describe(latencies):
    return ", ".join(f"{f.name} {getattr(latencies, f.name)}" for f in dataclasses.fields(latencies))


def critical_path(title, latencies):
    limit = schedule.STATION_LIMIT
    plan = schedule.station(114, 3, latencies)
    budget = schedule.output_budget(latencies)
    print(f"{title}, LANES 3, 114 tones:")
    print(f"  tone 5 read {plan.read[5]}, at its lane {plan.arrive[5]}, first rotation {plan.start[5]}")
    print(f"  tone 113 first rotation {plan.start[113]}, finished {plan.finish[113]}, taken {plan.take[113]}, "
          f"last column accepted {plan.cycles}")
    print(f"  station_cycles {plan.cycles}, {'within' if plan.cycles <= limit else 'over'} the limit of {limit}; "
          f"largest output latency within it {'none' if budget is None else budget}", flush=True)
    return plan.cycles <= limit


def main():
    parser = argparse.ArgumentParser(description="Print station_cycles from the unit latencies.")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE",
                        help="override a latency of the RTL set")
    arguments = parser.parse_args()
    planned = schedule.PLANNED
    rtl = parse_settings(schedule.RTL, arguments.set)

    print(f"planned: {describe(planned)}")
    print(f"RTL:     {describe(rtl)}")
    print()
    print("LANES  tones  planned      RTL")
    for (lanes, tones, planned_cycles), (_, _, rtl_cycles) in zip(schedule.table(planned), schedule.table(rtl)):
        print(f"{lanes:5d}  {tones:5d}  {planned_cycles:7d}  {rtl_cycles:7d}", flush=True)
    print()
    fits = critical_path("planned", planned)
    fits &= critical_path("RTL", rtl)

    print()
    print("slot  planned      RTL   (LANES 3, 114 tones)")
    for slot in range(32, 43, 2):
        planned_cycles = schedule.station(114, 3, planned.with_values(slot=slot)).cycles
        rtl_cycles = schedule.station(114, 3, rtl.with_values(slot=slot)).cycles
        print(f"{slot:4d}  {planned_cycles:7d}  {rtl_cycles:7d}", flush=True)
    return 0 if fits else 1


if __name__ == "__main__":
    sys.exit(main())
