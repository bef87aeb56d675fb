#!/usr/bin/env python3
"""Splits the recovery's changes by class: threshold voltage alone, a smaller drive in place, and a smaller drive
whose nets were routed again."""

import argparse
import re
import sys

SIZE = re.compile(r"^[A-Z0-9]+?(x\d+f?|xp\d+)_ASAP7_75t_(?:R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True, help="folder for vt.tsv, in_place.tsv and routed.tsv")
    arguments = parser.parse_args()

    classes = {"vt": [], "in_place": [], "routed": []}
    with open(arguments.changes) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "from", "to", "routed"]:
            raise SystemExit(f"{arguments.changes}: unexpected header")
        for number, line in enumerate(handle, 2):
            name, old, new, routed = line.rstrip("\n").split("\t")
            old_size, new_size = SIZE.match(old), SIZE.match(new)
            if not old_size or not new_size:
                raise SystemExit(f"{arguments.changes}:{number}: not a cell of the kit: {old} or {new}")
            if old_size.group(1) == new_size.group(1):
                kind = "vt"
            else:
                kind = "routed" if routed == "1" else "in_place"
            classes[kind].append(f"{name}\t{old}\t{new}\n")
    for kind, lines in classes.items():
        with open(f"{arguments.out}/{kind}.tsv", "w") as handle:
            handle.writelines(lines)
        print(f"{kind} {len(lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
