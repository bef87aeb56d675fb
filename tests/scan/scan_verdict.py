import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(
    r"^scan: chain (\d+) clock (\w+) length (\d+) inverted ([01]) measured (-?\d+) first_known (-?\d+) "
    r"compared (\d+) mismatches (\d+) (PASS|FAIL)(?:: (.+))?$")
SUMMARY_LINE = re.compile(r"^scan: (\d+) chains, (\d+) shifts, (\d+) passed, (\d+) failed$")
TIMEOUT_STATUS = 124


def main():
    parser = argparse.ArgumentParser(description="judge the log of the scan shift simulation")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--prepared", required=True, help="folder of the chain table and the broken-link list")
    parser.add_argument("--expect-broken", type=int, help="the chain that must fail, for the selftest")
    arguments = parser.parse_args()

    problems = []
    prepared = Path(arguments.prepared)
    listing = prepared / "chains.txt"
    links = prepared / "broken_links.txt"
    log = Path(arguments.log)
    for path in (listing, links, log):
        if not path.is_file():
            sys.exit(f"FAIL missing file {path}")
    expected = {int(line.split()[0]) for line in listing.read_text().splitlines()[1:] if line.strip()}
    if not expected:
        sys.exit(f"FAIL no chain listed in {listing}")

    if arguments.status == TIMEOUT_STATUS:
        problems.append("the simulation timed out")
    elif arguments.status not in (0, 1):
        problems.append(f"the simulation ended with status {arguments.status}")

    results = {}
    summary = None
    passed_line = failed_line = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line == "SCAN PASS":
            passed_line = True
        elif re.search(r"\bSCAN FAIL\b", line):
            failed_line = True
        elif line.startswith("scan:"):
            chain = CHAIN_LINE.match(line)
            total = SUMMARY_LINE.match(line)
            if chain:
                number = int(chain.group(1))
                if number in results:
                    problems.append(f"chain {number} is reported twice")
                results[number] = (chain.group(9), chain.group(10) or "", line)
            elif total:
                summary = total
            else:
                problems.append(f"unparsed line: {line}")

    missing = sorted(expected - set(results))
    if missing:
        problems.append(f"no result for chains {missing}")
    if summary is None:
        problems.append("no summary line")
    failing = {number: reason for number, (verdict, reason, _) in results.items() if verdict != "PASS"}
    if summary and (int(summary.group(3)), int(summary.group(4))) != (len(results) - len(failing), len(failing)):
        problems.append("the summary line disagrees with the chain lines")
    if failing and (arguments.status == 0 or not failed_line):
        problems.append("a chain failed but the simulation did not report an error")
    if not failing and summary and not (passed_line and arguments.status == 0):
        problems.append("every chain passed but the simulation did not end with SCAN PASS")

    for _, (_, _, line) in sorted(results.items()):
        print(line)
    for finding in links.read_text().splitlines():
        print(f"netlist: {finding}")

    if arguments.expect_broken is not None:
        wanted = arguments.expect_broken
        if problems:
            for problem in problems:
                print(f"FAIL {problem}")
            print("FAIL the selftest run did not end in a clean verdict")
            return 1
        if set(failing) != {wanted}:
            print(f"FAIL expected chain {wanted} alone to fail, failing chains are {sorted(failing) or 'none'}")
            return 1
        print(f"PASS the shift simulation fails chain {wanted}: {failing[wanted]}")
        return 0

    for number, reason in sorted(failing.items()):
        problems.append(f"chain {number}: {reason}")
    problems.extend(links.read_text().splitlines())
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS {len(results)} chains shift their own length with the polarity of their cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
