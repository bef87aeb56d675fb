import argparse
import re
import sys
from pathlib import Path

PHASES = ["both_resets", "table_writes", "live_stream", "dac_reset_alone", "cfg_reset_alone"]
STREAMING_PHASES = ["live_stream", "dac_reset_alone", "cfg_reset_alone"]
X_LINE = re.compile(r"^xcheck: X in (\w+) bit (\d+) \(value ([xXzZ])\) at (\d+\.\d+) ns during (\w+)$")
PHASE_LINE = re.compile(r"^xcheck: phase (\w+) lanes (\d+) port (\d+) rx (\d+) live (\d+) unknown (\d+)$")
SIGNAL_LINE = re.compile(r"^xcheck: signal (\w+) unknown in (\d+) samples$")
SUMMARY_LINE = re.compile(r"^xcheck: (\d+) beats streamed, (\d+) samples with X or Z, (\d+) port errors$")
PORT_ERROR_LINE = re.compile(r"^xcheck: port error: .+ at \d+\.\d+ ns$")
TIMEOUT_STATUS = 124


def main():
    parser = argparse.ArgumentParser(description="judge the log of a four-state run of the X bench")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--name", required=True, help="what ran, for the messages")
    parser.add_argument("--expect-x", action="store_true", help="selftest: the run must find X on a lane")
    arguments = parser.parse_args()

    log = Path(arguments.log)
    if not log.is_file():
        print(f"FAIL {arguments.name}: missing log {log}")
        return 1

    problems = []
    if arguments.status == TIMEOUT_STATUS:
        problems.append("the simulation timed out")
    elif arguments.status not in (0, 1):
        problems.append(f"the simulation ended with status {arguments.status}")

    first_x = []
    port_errors = []
    phases = {}
    signals = {}
    summary = None
    passed_line = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line == "XCHECK PASS":
            passed_line = True
        elif line.startswith("xcheck:"):
            if match := X_LINE.match(line):
                first_x.append(line)
            elif match := PHASE_LINE.match(line):
                phases[match.group(1)] = [int(value) for value in match.groups()[1:]]
            elif match := SIGNAL_LINE.match(line):
                signals[match.group(1)] = int(match.group(2))
            elif match := SUMMARY_LINE.match(line):
                summary = tuple(int(value) for value in match.groups())
            elif PORT_ERROR_LINE.match(line):
                port_errors.append(line)
            else:
                problems.append(f"unparsed line: {line}")

    for phase in PHASES:
        if phase not in phases:
            problems.append(f"no result for phase {phase}")
        elif min(phases[phase][:3]) == 0:
            problems.append(f"phase {phase} watched some outputs in no cycle")
        elif phase in STREAMING_PHASES and phases[phase][3] == 0:
            problems.append(f"phase {phase} shows no live code on the lanes")
    if summary is None:
        problems.append("no summary line")
    else:
        beats, unknown, errors = summary
        if beats == 0:
            problems.append("no beat was streamed")
        if unknown != sum(values[4] for values in phases.values()) or unknown != sum(signals.values()):
            problems.append("the summary disagrees with the phase and signal lines")
        if errors != len(port_errors):
            problems.append("the summary disagrees with the port error lines")
        if unknown + errors == 0 and not (passed_line and arguments.status == 0):
            problems.append("the bench found nothing but the simulation did not end with XCHECK PASS")
        if unknown + errors != 0 and (passed_line or arguments.status == 0):
            problems.append("the bench found faults but the simulation ended without an error")
        problems.extend(line[len("xcheck: "):] for line in port_errors)

    for line in first_x:
        print(line)
    for name, count in sorted(signals.items()):
        print(f"{arguments.name}: {name} unknown in {count} samples")

    if arguments.expect_x:
        lanes = [line for line in first_x if re.match(r"^xcheck: X in lane_\w+_data ", line)]
        if problems or not lanes:
            for problem in problems:
                print(f"FAIL {arguments.name}: {problem}")
            if not lanes:
                print(f"FAIL {arguments.name}: the run found no X on a lane")
            return 1
        print(f"PASS {arguments.name} fails as it should: {lanes[0][len('xcheck: '):]}")
        return 0

    if summary and summary[1] != 0:
        problems.append(f"{summary[1]} samples with X or Z")
    for problem in problems:
        print(f"FAIL {arguments.name}: {problem}")
    if problems:
        return 1
    print(f"PASS {arguments.name}: no X or Z on the outputs in any phase, {summary[0]} beats streamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
