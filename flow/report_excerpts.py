import argparse
import re
import sys
import time
from pathlib import Path

MODES = ("func", "scan_shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
LARGEST_STAGES = 3
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class ExcerptError(Exception):
    pass


def utc(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(path.stat().st_mtime))


def read_report(path):
    if not path.is_file():
        raise ExcerptError(f"{path}: report missing")
    text = path.read_text()
    if not text.strip():
        raise ExcerptError(f"{path}: report empty")
    return text.splitlines()


# timing reports

def parse_row(line, where):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(tokens.pop(0))
    if not numbers or not tokens:
        raise ExcerptError(f"{where}: cannot read the row '{line.strip()}'")
    edge = None
    if tokens[0] in ("^", "v") and len(tokens) > 1:
        edge = tokens.pop(0)
    text = " ".join(tokens)
    row = {"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None, "text": text, "edge": edge}
    row["pin"] = edge is not None and text != "input external delay"
    row["name"] = text.split(" ")[0] if row["pin"] else None
    return row


def split_paths(lines, where):
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ExcerptError(f"{where}: no path found")
    if any(line.strip() for line in lines[:starts[0]]):
        raise ExcerptError(f"{where}: text before the first path")
    return [lines[start:end] for start, end in zip(starts, starts[1:] + [len(lines)])]


def header_field(block, key, where):
    for index, line in enumerate(block):
        if line.startswith(key + ": "):
            value = line[len(key) + 2:].strip()
            following = block[index + 1] if index + 1 < len(block) else ""
            if following.startswith(" ") and following.strip().startswith("("):
                value += " " + following.strip()
            return value
    raise ExcerptError(f"{where}: no {key} line")


def parse_path(block, path_type, where):
    path = {
        "start": header_field(block, "Startpoint", where),
        "end": header_field(block, "Endpoint", where),
        "group": header_field(block, "Path Group", where),
        "type": header_field(block, "Path Type", where),
    }
    if path["type"] != path_type:
        raise ExcerptError(f"{where}: path type {path['type']}, expected {path_type}")
    rules = [index for index, line in enumerate(block) if line.startswith("-----")]
    if len(rules) != 3:
        raise ExcerptError(f"{where}: path to {path['end']} has {len(rules)} ruled lines, expected 3")
    rows = [parse_row(line, where) for line in block[rules[0] + 1:rules[1]] if line.strip()]
    arrival = [index for index, row in enumerate(rows) if row["text"] == "data arrival time"]
    required = [index for index, row in enumerate(rows) if row["text"] == "data required time"]
    if len(arrival) != 1 or len(required) != 1 or required[0] < arrival[0]:
        raise ExcerptError(f"{where}: path to {path['end']} lacks its arrival or required time")
    slack_rows = [parse_row(line, where) for line in block[rules[2] + 1:] if line.strip()]
    if len(slack_rows) != 1 or not slack_rows[0]["text"].startswith("slack ("):
        raise ExcerptError(f"{where}: path to {path['end']} has no slack line")
    path["slack"] = slack_rows[0]["time"]
    path["verdict"] = slack_rows[0]["text"][len("slack "):]
    path["arrival"] = rows[:arrival[0] + 1]
    path["required"] = rows[arrival[0] + 1:required[0] + 1]
    return path


def find_launch(path, where):
    rows = path["arrival"]
    start = path["start"].split(" ")[0]
    for index, row in enumerate(rows):
        if row["text"] == "input external delay":
            return index, "input"
    for index, row in enumerate(rows):
        if row["pin"] and row["name"].startswith(start + "/"):
            following = [later for later in range(index + 1, len(rows)) if rows[later]["pin"]]
            if not following:
                raise ExcerptError(f"{where}: no launch cell after {row['name']}")
            return following[0], "cell"
    for index, row in enumerate(rows):
        if row["pin"] and row["name"] == start:
            return index, "port"
    raise ExcerptError(f"{where}: cannot find the launch of {start}")


def clock_text(rows):
    for row in rows:
        match = CLOCK_EDGE.match(row["text"])
        if match:
            return f"{match.group(1)} ({match.group(2)} edge)"
    return None


def line(time_value, delay, text):
    return f"  {time_value:>8}  {delay or '':>8}  {text}"


def excerpt_path(label, path, count, where):
    launch_index, kind = find_launch(path, where)
    arrival = path["arrival"]
    launch = arrival[launch_index]
    before = arrival[launch_index - 1] if launch_index > 0 else None
    launch_clock = clock_text(arrival[:launch_index])
    lines = [f"{label}: slack {path['slack']} {path['verdict']}, worst of {count} paths, group {path['group']}",
             f"  start  {path['start']}",
             f"  end    {path['end']}",
             line("time", "delay", "point")]

    if kind == "cell":
        clock_pin = [row for row in arrival[:launch_index] if row["pin"]][-1]
        if launch_clock:
            lines.append(line(clock_pin["time"], None, f"launch clock {launch_clock} at {clock_pin['name']}"))
        else:
            lines.append(line(clock_pin["time"], None, f"launch at {clock_pin['name']}, no clock edge in the path"))
        lines.append(line(launch["time"], launch["delay"], f"launch cell {launch['text']}"))
    elif kind == "input":
        at = f" at {before['name']}" if before and before["pin"] else ""
        lines.append(line(before["time"] if before else "0.0000", None, f"launch clock {launch_clock}{at}"))
        lines.append(line(launch["time"], launch["delay"], "input external delay"))
    else:
        lines.append(line(before["time"] if before else "0.0000", None, f"launch clock {launch_clock}"))
        lines.append(line(launch["time"], launch["delay"], f"launch at the clock port {launch['text']}"))

    stages = [row for row in arrival[launch_index + 1:] if row["pin"]]
    largest = sorted(stages, key=lambda row: -float(row["delay"] or 0))[:LARGEST_STAGES]
    for row in stages:
        if any(row is chosen for chosen in largest):
            lines.append(line(row["time"], row["delay"], row["text"]))
    lines.append(line(arrival[-1]["time"], None, f"data arrival time, {len(stages)} stages after the launch"))

    required = path["required"]
    capture_clock = clock_text(required)
    capture_pins = [index for index, row in enumerate(required) if row["pin"]]
    if capture_clock and capture_pins:
        pin = required[capture_pins[-1]]
        lines.append(line(pin["time"], None, f"capture clock {capture_clock} at {pin['text']}"))
    elif capture_clock:
        lines.append(line(required[0]["time"], None, f"capture clock {capture_clock}"))
    after = capture_pins[-1] + 1 if capture_pins else 0
    terms = [f"{row['text']} {row['delay']}" for row in required[after:-1]
             if row["delay"] is not None and row["text"] != "clock source latency"]
    lines.append(line(required[-1]["time"], None, "data required time" + (": " + ", ".join(terms) if terms else "")))
    return lines


def worst_path(report, path_type):
    lines = read_report(report)
    blocks = split_paths(lines, report)
    paths = [parse_path(block, path_type, report) for block in blocks]
    slack_lines = sum(1 for text in lines if re.match(r"^\s*-?\d+(\.\d+)?\s+slack \(", text))
    if slack_lines != len(paths):
        raise ExcerptError(f"{report}: {slack_lines} slack lines but {len(paths)} paths read")
    worst = min(paths, key=lambda path: float(path["slack"]))
    return worst, len(paths)


def write_paths(arguments):
    run_dir = Path(arguments.run_dir)
    reports = [(mode, corner, check, path_type, run_dir / "timing" / mode / corner / f"{check}.rpt")
               for mode in MODES for corner in CORNERS for check, path_type in CHECKS]
    missing = [str(report) for *_, report in reports if not report.is_file()]
    if missing:
        raise ExcerptError("report missing: " + ", ".join(missing))

    stamps = sorted(utc(report) for *_, report in reports)
    out = [f"Worst paths of sign-off run {arguments.name}",
           "",
           f"Excerpts of setup.rpt and hold.rpt in {run_dir}/timing/MODE/CORNER,",
           f"written {stamps[0]} to {stamps[-1]} UTC. Times are in ns as the",
           "reports give them. A stage's delay runs from the previous pin of the path,",
           f"and of the stages after the launch only the {LARGEST_STAGES} largest are listed, in path",
           "order.",
           ""]
    for mode, corner, check, path_type, report in reports:
        path, count = worst_path(report, path_type)
        out += excerpt_path(f"{mode} {corner} {check}", path, count, report)
        out.append("")
    Path(arguments.out).write_text("\n".join(out))


# lane skew reports

def lane_excerpt(report, corner):
    lines = read_report(report)
    title = f"Lane skew of rfdac at {corner}"
    if lines[0].strip() != title:
        raise ExcerptError(f"{report}: first line is not '{title}'")
    verdict = lines[-1] if lines[-1].strip() else next((text for text in reversed(lines) if text.strip()), "")
    if not re.match(rf"^(PASS|FAIL) lane skew at {corner}: ", verdict):
        raise ExcerptError(f"{report}: no closing verdict, the report is incomplete")

    header = [text for text in lines[1:12]
              if re.match(r"^(layout|constraints|parasitics|annotation|libraries) ", text)]
    if len(header) != 5:
        raise ExcerptError(f"{report}: the layout, constraints, parasitics, annotation and libraries lines are not all there")

    lanes = {}
    current = None
    for text in lines:
        match = re.match(r"^Lane (\w+)$", text)
        if match:
            current = match.group(1)
            lanes[current] = []
        elif current and re.match(r"^(leaf net |lane clock chain |lane clock at the pin: )", text):
            lanes[current].append(text)
    if not lanes:
        raise ExcerptError(f"{report}: no lane section found")
    for lane, found in lanes.items():
        if len(found) != 3:
            raise ExcerptError(f"{report}: lane {lane} lacks its leaf net, chain or clock lines")

    try:
        summary = lines.index(f"Summary at {corner}")
        checks = lines.index(f"Checks at {corner}")
    except ValueError:
        raise ExcerptError(f"{report}: no summary or check section") from None
    tables = [text for text in lines[summary + 1:checks] if text.strip()]
    table_heads = [index for index, text in enumerate(tables) if text.startswith("lane ")]
    if len(table_heads) != 2:
        raise ExcerptError(f"{report}: expected two summary tables, found {len(table_heads)}")
    for head, end in zip(table_heads, table_heads[1:] + [len(tables)]):
        rows = {text.split()[0] for text in tables[head + 1:end]}
        if rows != set(lanes):
            raise ExcerptError(f"{report}: a summary table lists lanes {sorted(rows)}, not {sorted(lanes)}")

    kept = re.compile(r"^(PASS|FAIL) lane (\w+ derated window|clock spread|\w+ duty cycle)")
    verdicts = [text for text in lines[checks + 1:] if kept.match(text)]
    if len(verdicts) != 2 * len(lanes) + 1:
        raise ExcerptError(f"{report}: window, spread and duty cycle lines are not all there")

    out = [f"At {corner}, from {report} of {utc(report)} UTC", ""] + header + [""]
    for lane, found in lanes.items():
        out += [f"Lane {lane}"] + found + [""]
    section = "\n".join(lines[summary + 1:checks]).strip("\n").splitlines()
    out += section + [""] + verdicts + [verdict, ""]
    return out


def write_lanes(arguments):
    reports = [(corner, Path(report)) for corner, report in (("SS", arguments.ss), ("FF", arguments.ff))]
    missing = [str(report) for _, report in reports if not report.is_file()]
    if missing:
        raise ExcerptError("report missing: " + ", ".join(missing))
    out = [f"Per-lane skew summary for sign-off run {arguments.name}",
           "",
           "Lines copied from the per-lane skew reports, without the tables of single",
           "bits. Times are in ps.",
           ""]
    for corner, report in reports:
        out += lane_excerpt(report, corner)
    Path(arguments.out).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("--run-dir", required=True)
    paths.add_argument("--name", required=True)
    paths.add_argument("--out", required=True)
    lanes = commands.add_parser("lanes")
    lanes.add_argument("--ss", required=True)
    lanes.add_argument("--ff", required=True)
    lanes.add_argument("--name", required=True)
    lanes.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # no half-written record is left behind
    Path(arguments.out).unlink(missing_ok=True)
    try:
        if arguments.command == "paths":
            write_paths(arguments)
        else:
            write_lanes(arguments)
    except ExcerptError as error:
        print(f"FAIL excerpt: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
