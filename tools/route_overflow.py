#!/usr/bin/env python3
# ============================================================================
#  route_overflow.py   Global route overflow from a laypnr log
# ============================================================================

import argparse
import os
import re
import sys

# laypnr ends each global route with one of these lines before it writes the
# congestion report. A route without overflow keeps the markers of the last
# route that had some in the database, and writes those to the report
# (GRT-1279), so the report alone cannot tell an overflow from none.
WROTE = re.compile(r"^wrote (\S+) ")
EDGES = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
STALE = re.compile(r"\[WARNING GRT-1279\] This global route stored no congestion markers")
START = re.compile(r"^global_route\b")

SELFTEST_LOGS = {
    "overflow": ("""global_route -congestion_report_file /r/congestion.rpt -congestion_iterations 30
[INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 66 tracks; all have free tracks.
Total          2875677        976076           33.94%             4 /  0 / 66
wrote /r/congestion.rpt sha256=0 generated-by: laypnr 0.25.0 source=a6fef608b6be
""", "66 stale=0"),
    "no_overflow": ("""global_route -end_incremental -congestion_report_file /r/congestion.rpt
[WARNING GRT-1279] This global route stored no congestion markers. The 25 markers in category "Global route" are from an earlier global route; /r/congestion.rpt, this route's congestion report, holds those old markers.
wrote /r/congestion.rpt sha256=0 generated-by: laypnr 0.25.0 source=a6fef608b6be
""", "0 stale=1"),
    "earlier_route": ("""global_route -congestion_report_file /r/congestion.rpt
[INFO GRT-9010] 50 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
wrote /r/congestion.rpt sha256=0 generated-by: laypnr 0.25.0 source=a6fef608b6be
global_route -end_incremental -congestion_report_file /r/congestion.rpt
wrote /r/congestion.rpt sha256=0 generated-by: laypnr 0.25.0 source=a6fef608b6be
""", None),
    "not_written": ("""global_route -congestion_report_file /r/congestion.rpt
[INFO GRT-9010] 50 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
""", None),
}


def overflow_of(lines, report):
    # The last write of the report, and the closest figure before it within
    # the same route
    wanted = os.path.realpath(report)
    written = [index for index, line in enumerate(lines)
               if (match := WROTE.match(line)) and os.path.realpath(match.group(1)) == wanted]
    if not written:
        raise ValueError(f"the log names no write of {report}")

    for line in reversed(lines[:written[-1]]):
        if WROTE.match(line) and os.path.realpath(WROTE.match(line).group(1)) == wanted:
            break
        if match := EDGES.search(line):
            return int(match.group(2)), False
        if match := TOTAL.match(line):
            return int(match.group(1)), False
        if STALE.search(line):
            return 0, True
        if START.match(line):
            break
    raise ValueError(f"no overflow figure before the last write of {report}")


def selftest():
    status = 0
    for name, (text, expected) in SELFTEST_LOGS.items():
        try:
            tracks, stale = overflow_of(text.splitlines(), "/r/congestion.rpt")
            result = f"{tracks} stale={int(stale)}"
        except ValueError as error:
            result = None
            print(f"route_overflow: {name}: failed as expected: {error}" if expected is None
                  else f"route_overflow: {name}: FAIL {error}")
        if result is not None:
            print(f"route_overflow: {name}: {result}")
        if result != expected:
            print(f"route_overflow: FAIL {name} gave {result}, expected {expected}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if not args.log or not args.report:
        parser.error("a log and a report are needed")

    try:
        with open(args.log, errors="replace") as stream:
            lines = stream.read().splitlines()
        tracks, stale = overflow_of(lines, args.report)
    except (OSError, ValueError) as error:
        print(f"route_overflow: FAIL {args.log}: {error}", file=sys.stderr)
        return 1

    # A stale report is named so, for the drawing to leave it out.
    print(f"{tracks} stale" if stale else tracks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
