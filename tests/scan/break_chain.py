import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the scan input of the middle flop of one chain tied low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    members = {}
    for line in Path(arguments.chains).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == str(arguments.chain):
            members[int(fields[1])] = fields[2]
    if len(members) < 3:
        sys.exit(f"chain {arguments.chain} has {len(members)} flops in {arguments.chains}, too few to break in the middle")
    position = len(members) // 2
    instance = members[position]

    # the instance name as the netlist writes it, escaped or plain
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"(^\s*SDF\w+\s+" + re.escape(escaped) + r"\s*\((?:(?!\);).)*?\.SI\()\s*(\\\S+\s|[^()\s]+)\s*\)", re.M | re.S)
    broken, count = pattern.subn(r"\g<1>1'b0)", text)
    if count != 1:
        sys.exit(f"found {count} scan inputs of {instance} in {arguments.netlist}, expected 1")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(broken)
    print(f"chain {arguments.chain}: SI of position {position} ({instance}) tied to 1'b0 in {arguments.out}")


if __name__ == "__main__":
    main()
