#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_beats.py : two beat logs of the output streams, beat by beat
# ----------------------------------------------------------------------------
"""Compare the beat logs of two runs, taken from the BEAT lines that the
testbench prints with +beats.

Each line of a log is one beat taken on an output stream:

    ls TUSER TLAST TDATA      label stream, TDATA in hex
    ds TLAST TDATA            descriptor stream, TDATA in hex

The two streams are compared apart, each beat against the beat of the same
number, since a beat of one stream may be taken a cycle earlier or later
against the other stream in the two revisions. The comparison fails on the
first differing beat of either stream, on a stream of a different length,
on an empty stream, on a line that is not a beat, and on a beat with an
unknown bit.
"""

import argparse
import re
import sys

STREAMS = {
    "ls": re.compile(r"^ls ([01]) ([01]) ([0-9a-f]{16})$"),
    "ds": re.compile(r"^ds ([01]) ([0-9a-f]{16})$"),
}


def read_log(path):
    """Return {stream: [beat text, ...]} of a beat log, or raise ValueError."""
    beats = {name: [] for name in STREAMS}
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            name = text[:2]
            pattern = STREAMS.get(name)
            if pattern is None or not pattern.match(text):
                raise ValueError(f"{path}:{number}: not a beat: {text!r}")
            beats[name].append(text)
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="beat log of the base revision")
    parser.add_argument("final", help="beat log of the final revision")
    args = parser.parse_args()

    try:
        base = read_log(args.base)
        final = read_log(args.final)
    except (OSError, ValueError) as error:
        print(f"compare_beats: FAIL {error}")
        return 1

    failed = False
    for name in STREAMS:
        left, right = base[name], final[name]
        if not left or not right:
            print(f"compare_beats: FAIL {name}: {len(left)} and {len(right)} beats, an empty stream compares nothing")
            failed = True
            continue
        for index, (one, two) in enumerate(zip(left, right)):
            if one != two:
                print(f"compare_beats: FAIL {name} beat {index}: base '{one}', final '{two}'")
                failed = True
                break
        else:
            if len(left) != len(right):
                print(f"compare_beats: FAIL {name}: {len(left)} beats in the base, {len(right)} in the final revision")
                failed = True
                continue
            print(f"compare_beats: {name}: {len(left)} beats equal")
    if failed:
        return 1
    print("compare_beats: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
