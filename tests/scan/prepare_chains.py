import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SHIFT_MARGIN = 64
BENCH_CLOCKS = ["clk_dac", "clk_rx", "clk_cfg"]
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def fail(message):
    sys.exit(f"scan: {message}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_chains(path, clocks):
    chains = defaultdict(dict)
    chain_clock = {}
    owner = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unreadable line: {line!r}")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if clock not in clocks:
            fail(f"{path}:{number}: chain {chain} names clock {clock}, which design.json does not list")
        if chain_clock.setdefault(chain, clock) != clock:
            fail(f"{path}:{number}: chain {chain} mixes clocks {chain_clock[chain]} and {clock}")
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} lists position {position} twice")
        if instance in owner:
            fail(f"{path}:{number}: {instance} is in chain {owner[instance]} and in chain {chain}")
        owner[instance] = chain
        chains[chain][position] = instance
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"chain {chain}: positions are not 0 to {len(positions) - 1} without a gap")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered, chain_clock


def read_netlist(text):
    cells = {}
    pins = {}
    for match in INSTANCE_PATTERN.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        cells[name] = cell
        pins[name] = {pin: plain(net) if net else None for pin, net in PIN_PATTERN.findall(body)}
    if not cells:
        fail("no cell instance found in the netlist")
    return cells, pins


def scan_width(text):
    match = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not match:
        fail("the netlist has no scan_in bus")
    return int(match.group(1)) + 1


def source_of(net, drivers, cells, pins):
    """walks back from a net through buffers and inverters: (kind, name, inversions)"""
    inversions = 0
    for _ in range(64):
        if net is None or re.fullmatch(r"\d*'[bh][01xz]+", net):
            return "constant", net, inversions
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return "port", net, inversions
        if net not in drivers:
            return "undriven", net, inversions
        instance, pin = drivers[net]
        cell = cells[instance]
        if cell.startswith(("BUF", "INV")) and pin == "Y":
            inversions += cell.startswith("INV")
            net = pins[instance].get("A")
            continue
        if pin == "QN" and cell.startswith("SDF"):
            return "flop", instance, inversions
        return "cell", f"{instance} ({cell}.{pin})", inversions
    return "loop", net, inversions


def main():
    parser = argparse.ArgumentParser(description="check the chain file against the netlist and write the chain table of the shift bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="model files, which must define every cell of the netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.design] + arguments.models:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    clocks = [clock["port"] for clock in json.loads(Path(arguments.design).read_text())["clocks"]]
    if sorted(clocks) != sorted(BENCH_CLOCKS):
        fail(f"design.json lists the clocks {clocks}, the shift bench drives {BENCH_CLOCKS}")
    clocks = BENCH_CLOCKS
    text = Path(arguments.netlist).read_text()
    width = scan_width(text)
    chains, chain_clock = read_chains(arguments.chains, clocks)
    cells, pins = read_netlist(text)

    problems = []
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing:
        problems.append(f"chains {missing} have no flop in the chain file")
    if extra:
        problems.append(f"chains {extra} have no scan_in and scan_out bit")
    for chain, members in sorted(chains.items()):
        for instance in members:
            if instance not in cells:
                problems.append(f"chain {chain}: {instance} is not in the netlist")
            elif not cells[instance].startswith("SDF"):
                problems.append(f"chain {chain}: {instance} is a {cells[instance]}, not a scan flop")
    listed = {instance for members in chains.values() for instance in members}
    unlisted = sorted(name for name, cell in cells.items() if "SI" in pins[name] and name not in listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
    model_cells = set()
    for path in arguments.models:
        model_cells.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", Path(path).read_text(), re.M))
    unmodelled = sorted(set(cells.values()) - model_cells)
    if unmodelled:
        problems.append(f"no model for {', '.join(unmodelled)}")
    if problems:
        fail("\n".join(problems))

    # Each SDFH stage inverts, since the cell has only QN. Inverters that
    # timing repair put on the shift path are counted while walking back from
    # every SI pin and scan_out bit. A link that does not lead back to its
    # predecessor is reported and left to the simulation to judge.
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if net is not None and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    findings = []
    table = []
    for chain in range(width):
        members = chains[chain]
        inversions = len(members)
        expected = f"scan_in[{chain}]"
        for position, instance in enumerate(members + [None]):
            if instance is None:
                kind, source, count = source_of(f"scan_out[{chain}]", drivers, cells, pins)
                where = f"scan_out[{chain}]"
            else:
                kind, source, count = source_of(pins[instance].get("SI"), drivers, cells, pins)
                where = f"SI of position {position} ({instance})"
            if source != expected:
                findings.append(f"chain {chain}: {where} is driven by {kind} {source}, not by {expected}")
            else:
                inversions += count
            expected = instance
        table.append((chain, len(members), inversions % 2, clocks.index(chain_clock[chain])))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    longest = max(length for _, length, _, _ in table)
    lines = [
        f"localparam int CHAIN_COUNT = {width};",
        f"localparam int CLOCK_COUNT = {len(clocks)};",
        f"localparam int SHIFT_CYCLES = {longest + SHIFT_MARGIN};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(row[1]) for row in table) + "};",
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(row[2]) for row in table) + "};",
        "localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{" + ", ".join(str(row[3]) for row in table) + "};",
    ]
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    with open(out / "chains.txt", "w") as listing:
        listing.write("chain  flops  inverts  clock\n")
        for chain, length, inverts, clock in table:
            listing.write(f"{chain:5d}  {length:5d}  {'yes' if inverts else 'no':7s}  {clocks[clock]}\n")
    (out / "broken_links.txt").write_text("".join(f"{finding}\n" for finding in findings))
    for finding in findings:
        print(f"scan: {finding}")
    print(f"scan: {width} chains, {len(listed)} flops, longest {longest}, {len(findings)} broken links in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
