#!/usr/bin/env python3
import re
import sys

NET_SECTIONS = ("NETS", "SPECIALNETS")


def sections(path):
    """Text outside the net sections, and each net section's header and entries by name."""
    other = []
    nets = {}
    current = None
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as stream:
        for line in stream:
            header = re.match(r"^(NETS|SPECIALNETS)\s+\d+\s*;", line)
            if current is None:
                if header:
                    current = header.group(1)
                    nets[current] = {"header": line, "entries": {}}
                    name = None
                    other.append(f"<{current}>\n")
                else:
                    other.append(line)
                continue
            if re.match(rf"^END {current}\s*$", line):
                current = None
                other.append(line)
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                if name in nets[current]["entries"]:
                    sys.exit(f"{path}: {current} has {name} twice")
                nets[current]["entries"][name] = line
            elif name is None:
                sys.exit(f"{path}: text before the first {current} entry")
            else:
                nets[current]["entries"][name] += line
    return other, nets


def main():
    left_path, right_path = sys.argv[1:3]
    left_other, left_nets = sections(left_path)
    right_other, right_nets = sections(right_path)
    failed = 0

    if left_other != right_other:
        first = next(i for i, pair in enumerate(zip(left_other + [""], right_other + [""])) if pair[0] != pair[1])
        print(f"FAIL  other sections differ, first at line {first + 1} of the text outside the nets")
        failed += 1
    else:
        print(f"same  {len(left_other)} lines outside NETS and SPECIALNETS")

    for section in NET_SECTIONS:
        if section not in left_nets or section not in right_nets:
            print(f"FAIL  {section} missing")
            failed += 1
            continue
        left, right = left_nets[section], right_nets[section]
        if left["header"] != right["header"]:
            print(f"FAIL  {section} header: {left['header'].strip()} against {right['header'].strip()}")
            failed += 1
        only_left = sorted(set(left["entries"]) - set(right["entries"]))
        only_right = sorted(set(right["entries"]) - set(left["entries"]))
        changed = sorted(name for name in set(left["entries"]) & set(right["entries"])
                         if left["entries"][name] != right["entries"][name])
        if only_left or only_right or changed:
            print(f"FAIL  {section}: {len(only_left)} only in {left_path}, {len(only_right)} only in {right_path},"
                  f" {len(changed)} changed {(only_left + only_right + changed)[:3]}")
            failed += 1
        else:
            print(f"same  {section}: {len(left['entries'])} entries, each equal")

    print("PASS  round trip" if not failed else "FAIL  round trip")
    sys.exit(1 if failed else 0)


main()
