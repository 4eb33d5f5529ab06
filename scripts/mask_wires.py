#!/usr/bin/env python3
import argparse
import sys

import held_wires
from held_wires import DefFile, HeldError, fail, pin_list, read_names, write_text


def same_pins(routed_pins, held_pins):
    """The writer may list a special net's macro pins as ( * PIN ), meaning every cell with PIN."""
    wildcards = set(pin[1] for pin in routed_pins if len(pin) == 2 and pin[0] == "*")
    named = [pin for pin in routed_pins if not (len(pin) == 2 and pin[0] == "*")]
    covered = [pin for pin in held_pins if pin not in named and len(pin) == 2 and pin[1] in wildcards]
    if sorted(named + covered) != sorted(held_pins):
        return False
    return all(any(pin[1] == wildcard for pin in covered) for wildcard in wildcards)


def command_splice(arguments):
    routed = DefFile(arguments.routed)
    held = DefFile(arguments.held)
    names = read_names(arguments.nets)
    removed = []
    restored = []
    for name in names:
        original = held.nets.by_name.get(name)
        if original is None:
            fail(f"{held.path}: {name} is not in NETS")
        special = routed.special.by_name.get(name)
        if special is None:
            fail(f"{routed.path}: {name} is not in SPECIALNETS")
        if name in routed.nets.by_name:
            fail(f"{routed.path}: {name} is in NETS as well")
        routed_pins = pin_list(routed.path, special)[0]
        held_pins = pin_list(held.path, original)[0]
        if not same_pins(routed_pins, held_pins):
            fail(f"{name}: pins differ between {routed.path} and {held.path}")
        removed.append(special)
        restored.append(original.text)
    counts = {"NETS": routed.nets.count + len(restored), "SPECIALNETS": routed.special.count - len(removed)}
    write_text(arguments.out, routed.rebuild(counts, removed, {"NETS": restored}))
    print(f"{len(restored)} nets restored from {held.path}; NETS {counts['NETS']}, "
          f"SPECIALNETS {counts['SPECIALNETS']}, written to {arguments.out}")


def main():
    parser = held_wires.Parser(prog="mask_wires.py")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=held_wires.Parser)
    special = commands.add_parser("special", help="turn the listed nets into special nets of the same metal")
    special.add_argument("--def", dest="def_file", required=True)
    special.add_argument("--nets", required=True)
    special.add_argument("--out", required=True)
    special.add_argument("--lef", action="append")
    special.set_defaults(run=held_wires.command_special)
    splice = commands.add_parser("splice", help="put the listed nets' original wiring back into a routed DEF")
    splice.add_argument("--routed", required=True)
    splice.add_argument("--held", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.set_defaults(run=command_splice)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except HeldError as error:
        print(f"mask_wires: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
