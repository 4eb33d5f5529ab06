#!/usr/bin/env python3
import argparse
import sys

STAGE_FIELDS = 10
PATH_FIELDS = 5


class DumpError(Exception):
    pass


class Path:
    def __init__(self, start, end, group, slack):
        self.start = start
        self.end = end
        self.group = group
        self.slack = slack
        self.stages = []


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"{where}: not a number: {text}")


# DUMP READING
def read_dump(file_name):
    try:
        with open(file_name) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise DumpError(f"{file_name}: {error.strerror}")
    if not lines or not lines[0].startswith("layout\t"):
        raise DumpError(f"{file_name}: no layout row, not a path dump")
    paths = {}
    path = None
    ended = False
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{file_name}:{line_number}"
        if ended:
            raise DumpError(f"{where}: rows after the end row")
        fields = line.split("\t")
        kind = fields[0]
        if kind == "path" and len(fields) == PATH_FIELDS:
            if path is not None and not path.stages:
                raise DumpError(f"{where}: the path before has no stage")
            path = Path(fields[1], fields[2], fields[3], number(fields[4], where))
            if (path.start, path.end) in paths:
                raise DumpError(f"{where}: second path from {path.start} to {path.end}")
            paths[(path.start, path.end)] = path
        elif kind == "stage" and len(fields) == STAGE_FIELDS and path is not None:
            pin, edge, cell = fields[1:4]
            delay, time, slew, capacitance, fanout = (number(field, where) for field in fields[4:9])
            path.stages.append((pin, edge, cell, delay, time, slew, capacitance, fanout, fields[9]))
        elif kind == "end" and len(fields) == 2:
            if int(number(fields[1], where)) != len(paths):
                raise DumpError(f"{where}: {fields[1]} paths announced, {len(paths)} read")
            ended = True
        else:
            raise DumpError(f"{where}: cannot read: {line[:120]}")
    if not ended:
        raise DumpError(f"{file_name}: no end row, the dump is cut short")
    if not paths:
        raise DumpError(f"{file_name}: no path")
    return paths


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# STAGE COMPARISON
# Stages are matched by pin and edge, so that a buffer added to or removed from the path shows
# up as a stage on one side only.
def changed_stages(before, after, threshold):
    old = {(stage[0], stage[1]): stage for stage in before.stages}
    new = {(stage[0], stage[1]): stage for stage in after.stages}
    rows = []
    for key in list(old) + [key for key in new if key not in old]:
        first, second = old.get(key), new.get(key)
        if first and second and abs(second[3] - first[3]) <= threshold:
            continue
        stage = first or second
        delays = (first[3] if first else None, second[3] if second else None)
        rows.append((stage[0], stage[1], stage[2], stage[8], delays,
                     (first[5] if first else None, second[5] if second else None),
                     (first[6] if first else None, second[6] if second else None),
                     (first[7] if first else None, second[7] if second else None)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare two dumps of scripts/compare_paths.tcl.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--slack-threshold", type=float, default=1.0, help="ps (default 1.0)")
    parser.add_argument("--stage-threshold", type=float, default=0.5, help="ps (default 0.5)")
    parser.add_argument("--subset", action="store_true",
                        help="every path of BEFORE must be in AFTER, whose further paths are not compared")
    args = parser.parse_args()

    try:
        before = read_dump(args.before)
        after = read_dump(args.after)
    except DumpError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    failed = False
    for key in sorted(set(before) - set(after)):
        print(f"MISSING after: {key[0]} -> {key[1]}")
        failed = True
    if not args.subset:
        for key in sorted(set(after) - set(before)):
            print(f"MISSING before: {key[0]} -> {key[1]}")
            failed = True

    for key in sorted(set(before) & set(after), key=lambda key: before[key].slack):
        first, second = before[key], after[key]
        change = second.slack - first.slack
        over = abs(change) > args.slack_threshold
        failed |= over
        print(f"{'CHANGED' if over else 'same'}  {key[0]} -> {key[1]}  slack {first.slack:.1f} -> "
              f"{second.slack:.1f} ps ({change:+.1f})")
        for pin, edge, cell, net, delays, slews, capacitances, fanouts in changed_stages(first, second, args.stage_threshold):
            step = "" if None in delays else f" ({delays[1] - delays[0]:+.1f})"
            print(f"    {pin} {edge} ({cell}) delay {text(delays[0])} -> {text(delays[1])} ps{step}, "
                  f"slew {text(slews[0])} -> {text(slews[1])} ps, net {net} "
                  f"{text(capacitances[0], 2)} -> {text(capacitances[1], 2)} fF, "
                  f"fanout {text(fanouts[0], 0)} -> {text(fanouts[1], 0)}")

    compared = len(set(before) & set(after))
    print(f"{len(before)} and {len(after)} paths, {compared} compared, slack threshold {args.slack_threshold} ps: "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
