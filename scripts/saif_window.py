#!/usr/bin/python3
"""Turn the activity file of a simulation window into one that covers the window alone.

Verilator's SAIF writer counts times from zero and counts one toggle on every bit that is
high when a file opens. The file written up to the window's start has the same signals in
the same order, and a bit's count there is odd exactly when the bit is high at the start,
so that toggle can be taken off.
"""

import re
import sys

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"saif_window: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: saif_window.py BEFORE.saif WINDOW.saif OUTPUT.saif")
    before_path, window_path, output_path = sys.argv[1:]
    nets = 0
    with open(before_path) as before, open(window_path) as window, open(output_path, "w") as output:
        start = None
        length = None
        for number, (before_line, window_line) in enumerate(zip(before, window), start=1):
            before_net = NET.match(before_line)
            window_net = NET.match(window_line)
            if window_net:
                if not before_net or before_net.group(2) != window_net.group(2):
                    fail(f"line {number}: {window_net.group(2)} has no match in {before_path}")
                if length is None:
                    fail("no DURATION before the first net")
                high = int(window_net.group(4))
                toggles = int(window_net.group(5)) - int(before_net.group(5)) % 2
                if toggles < 0 or high > length:
                    fail(f"line {number}: {window_net.group(2)} has counts outside the window")
                output.write(f"{window_net.group(1)}{window_net.group(2)} (T0 {length - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            window_duration = DURATION.match(window_line)
            if window_duration:
                before_duration = DURATION.match(before_line)
                if not before_duration:
                    fail(f"line {number}: DURATION lines differ")
                start = int(before_duration.group(1))
                length = int(window_duration.group(1)) - start
                if length <= 0:
                    fail(f"window of {length} time units")
                output.write(f"(DURATION {length})\n")
                continue
            if "(T0 " in window_line:
                fail(f"line {number}: unread net line: {window_line.strip()}")
            if before_line != window_line:
                fail(f"line {number}: the files' structures differ")
            output.write(window_line)
        if before.readline() or window.readline():
            fail("the files have different lengths")
    if nets == 0:
        fail(f"no nets in {window_path}")
    print(f"saif_window: {nets} bits, window {start} to {start + length} in the files' time units")


if __name__ == "__main__":
    main()
