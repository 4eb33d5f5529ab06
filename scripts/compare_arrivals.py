#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

LISTED = 100


def read_arrivals(path, problems):
    arrivals = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            name, early, late = fields[0], Decimal(fields[1]), Decimal(fields[2])
            if len(fields) != 3 or not early.is_finite() or not late.is_finite():
                raise ValueError
        except (IndexError, InvalidOperation, ValueError):
            problems.append(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
            continue
        if name in arrivals:
            problems.append(f"{path}:{number}: {name} listed twice")
        arrivals[name] = (early, late)
    return arrivals


def window_figures(arrivals, low, high):
    earlies = [early for early, _ in arrivals.values()]
    lates = [late for _, late in arrivals.values()]
    outside = sorted(name for name, (early, late) in arrivals.items() if early < low or late > high)
    return {
        "early": (min(earlies), max(earlies)),
        "late": (min(lates), max(lates)),
        "room": (min(earlies) - low, high - max(lates)),
        "outside": outside,
    }


def main():
    parser = argparse.ArgumentParser(description="compare the PHY-facing clock arrivals of two layouts")
    parser.add_argument("reference")
    parser.add_argument("eco")
    parser.add_argument("--tolerance-ps", type=Decimal, default=Decimal("0.01"))
    parser.add_argument("--window", type=Decimal, nargs=2, default=[Decimal(300), Decimal(350)], metavar=("LOW", "HIGH"))
    parser.add_argument("--min-registers", type=int, default=1298)
    arguments = parser.parse_args()
    low, high = arguments.window
    tolerance = arguments.tolerance_ps

    problems = []
    reference = read_arrivals(arguments.reference, problems)
    eco = read_arrivals(arguments.eco, problems)
    if reference is None or eco is None:
        for problem in problems:
            print(problem)
        print("FAIL  arrivals: missing file")
        sys.exit(1)
    for label, arrivals in (("REF", reference), ("ECO", eco)):
        if len(arrivals) < arguments.min_registers:
            problems.append(f"{label} has {len(arrivals)} registers, at least {arguments.min_registers} expected")
        if not arrivals:
            for problem in problems:
                print(problem)
            print("FAIL  arrivals: no registers")
            sys.exit(1)

    only_reference = sorted(set(reference) - set(eco))
    only_eco = sorted(set(eco) - set(reference))
    if only_reference or only_eco:
        problems.append(f"register sets differ: {len(only_reference)} only in REF {only_reference[:3]},"
                        f" {len(only_eco)} only in ECO {only_eco[:3]}")

    # SHIFTS
    common = sorted(set(reference) & set(eco))
    shifts = {name: (eco[name][0] - reference[name][0], eco[name][1] - reference[name][1]) for name in common}
    moved = sorted((name for name, (early, late) in shifts.items() if abs(early) > tolerance or abs(late) > tolerance),
                   key=lambda name: -max(abs(shifts[name][0]), abs(shifts[name][1])))
    largest_early = max(common, key=lambda name: abs(shifts[name][0]), default=None)
    largest_late = max(common, key=lambda name: abs(shifts[name][1]), default=None)

    # TABLE
    figures = {"REF": window_figures(reference, low, high), "ECO": window_figures(eco, low, high)}
    print(f"REF {arguments.reference}")
    print(f"ECO {arguments.eco}")
    print()
    print(f"{'':34} {'REF':>21} {'ECO':>21}")
    rows = [
        ("registers", lambda f, a: f"{len(a)}"),
        ("early arrival, min to max (ps)", lambda f, a: f"{f['early'][0]:.4f} to {f['early'][1]:.4f}"),
        ("late arrival, min to max (ps)", lambda f, a: f"{f['late'][0]:.4f} to {f['late'][1]:.4f}"),
        (f"room at {low} ps (early min - {low})", lambda f, a: f"{f['room'][0]:.4f}"),
        (f"room at {high} ps ({high} - late max)", lambda f, a: f"{f['room'][1]:.4f}"),
        (f"outside {low} to {high} ps", lambda f, a: f"{len(f['outside'])}"),
    ]
    for label, cell in rows:
        print(f"{label:34} {cell(figures['REF'], reference):>21} {cell(figures['ECO'], eco):>21}")
    print()
    print(f"registers compared: {len(common)}")
    print(f"registers moved beyond {tolerance} ps: {len(moved)}")
    for label, name, side in (("early", largest_early, 0), ("late", largest_late, 1)):
        if name is None or shifts[name][side] == 0:
            print(f"largest {label} shift: none")
        else:
            print(f"largest {label} shift: {shifts[name][side]:+.4f} ps at {name}")
    for name in moved[:LISTED]:
        early, late = shifts[name]
        print(f"  moved  {name}  early {early:+.4f}  late {late:+.4f}")
    if len(moved) > LISTED:
        print(f"  and {len(moved) - LISTED} more")
    for name in figures["ECO"]["outside"][:LISTED]:
        early, late = eco[name]
        print(f"  outside  {name}  early {early}  late {late}")

    if moved:
        problems.append(f"moved beyond {tolerance} ps: {len(moved)}")
    if figures["ECO"]["outside"]:
        problems.append(f"outside {low} to {high} ps in ECO: {len(figures['ECO']['outside'])}")
    for problem in problems:
        print(problem)
    summary = f"{len(common)} registers, {len(moved)} moved, {len(figures['ECO']['outside'])} outside {low} to {high} ps"
    if problems:
        print(f"FAIL  arrivals  {summary}")
        sys.exit(1)
    print(f"PASS  arrivals  {summary}")


main()
