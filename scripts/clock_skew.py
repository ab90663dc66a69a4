#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CLOCKS = ("clk", "ring_clk")
PARTS = ("top",) + tuple(f"u_lane{lane}" for lane in range(6))
HEADER = ["clock", "part", "kind", "pin", "early", "late"]


class CheckError(Exception):
    pass


# {clock: {part: [arrival]}} of the registers, each the mean of its early and late arrival, so the derates cancel.
def read_arrivals(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    arrivals = collections.defaultdict(lambda: collections.defaultdict(list))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            clock, part, kind, pin = fields[:4]
            early, late = float(fields[4]), float(fields[5])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot parse '{line}', an unclocked pin has no arrival")
        if len(fields) != 6 or clock not in CLOCKS or part not in PARTS or kind not in ("register", "macro"):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        if kind == "register":
            arrivals[clock][part].append((early + late) / 2)
    return arrivals


def summary(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", type=pathlib.Path, help="CORNER=FILE, from flat_timing.tcl in func")
    parser.add_argument("--max-offset-ps", type=float, required=True,
                        help="largest distance of a lane's mean register arrival from the top's own")
    arguments = parser.parse_args()

    failures = []
    rows = []
    worst_offset = 0.0
    for item in arguments.arrivals:
        corner, _, name = str(item).partition("=")
        try:
            arrivals = read_arrivals(pathlib.Path(name))
        except CheckError as error:
            failures.append(str(error))
            continue
        for clock in CLOCKS:
            missing = [part for part in PARTS if not arrivals[clock][part]]
            if missing:
                failures.append(f"{corner} {clock}: no register arrival in {', '.join(missing)}")
                continue
            every = [value for part in PARTS for value in arrivals[clock][part]]
            low, high, mean = summary(every)
            top_mean = summary(arrivals[clock]["top"])[2]
            rows.append(f"clock_skew: {corner} {clock:8}: {len(every)} registers, arrival {low:.1f} to {high:.1f} ps, "
                        f"skew {high - low:.1f} ps, latency {high:.1f} ps, mean {mean:.1f} ps")
            for part in PARTS:
                part_low, part_high, part_mean = summary(arrivals[clock][part])
                offset = part_mean - top_mean
                rows.append(f"clock_skew: {corner} {clock:8}   {part:8} {len(arrivals[clock][part]):6} registers, "
                            f"{part_low:7.1f} to {part_high:7.1f} ps, mean {part_mean:7.1f} ps, "
                            f"{offset:+7.1f} ps from the top's")
                worst_offset = max(worst_offset, abs(offset))
                if abs(offset) > arguments.max_offset_ps:
                    failures.append(f"{corner} {clock}: {part} mean arrival is {offset:+.1f} ps from the top's")
    for row in rows:
        print(row)

    if failures:
        print(f"clock_skew: FAIL: d2c_top flat: {'; '.join(failures[:4])}"
              + (f" and {len(failures) - 4} more" if len(failures) > 4 else ""))
        return 1
    print(f"clock_skew: PASS: d2c_top flat: every lane's mean arrival within {worst_offset:.1f} ps of the top's, "
          f"limit {arguments.max_offset_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
