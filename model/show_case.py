#!/usr/bin/env python3
"""Readable listing of a test case"""

import argparse
import sys

from txbf_model import vectors as vec


def main():
    parser = argparse.ArgumentParser(description="List the events and expected results of a case folder.")
    parser.add_argument("folder")
    parser.add_argument("--beats", action="store_true", help="also list every expected beat")
    arguments = parser.parse_args()
    cal_words, events, beats, statuses = vec.read_case(arguments.folder)

    # Fold runs of rows into one line per slot
    run = None
    for event in events + [None]:
        if event is not None and event.code == vec.ROW and not event.request:
            if run and run[0] == event.slot:
                run[2] = (event.tone, event.antenna)
                run[3] += 1
                continue
        if run:
            print(f"ROW    slot {run[0]}: {run[3]} rows, tone {run[1][0]} antenna {run[1][1]} "
                  f"to tone {run[2][0]} antenna {run[2][1]}")
            run = None
        if event is None:
            break
        if event.code == vec.ROW and not event.request:
            run = [event.slot, (event.tone, event.antenna), (event.tone, event.antenna), 1]
        else:
            print(f"{vec.NAMES[event.code]:6s} " + ", ".join(
                f"{key} {value}" for key, value in event.fields.items() if key != "elements"))

    print()
    for word in statuses:
        status = vec.decode_status(word)
        print(f"status slot {status['slot']} {vec.STATUS_NAMES[status['code']]} after {status['beats']} beats")
    if arguments.beats:
        print()
        for word in beats:
            beat = vec.decode_beat(word)
            elements = " ".join(f"{i:+4d}{q:+4d}j" for i, q in vec.unpack_beat(beat["data"]))
            flags = ("last " if beat["last"] else "") + ("cut" if beat["cut"] else "")
            print(f"tone {beat['tone']:3d} column {beat['column']}  {elements}  {flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
