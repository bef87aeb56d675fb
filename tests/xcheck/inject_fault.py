import argparse
import sys
from pathlib import Path

# Each fault is one exact edit of one RTL file. An edit that no longer
# matches stops the selftest, so that it never runs on the unchanged RTL.
FAULTS = {
    "lane_reset": (
        "lane_output.v",
        "    if (reset)\n      lane_code_n <= {70{1'b1}};\n    else\n      lane_code_n <= ~code;\n",
        "    lane_code_n <= ~code;\n",
        "the lane output register loses its reset",
    ),
    "droop_mute": (
        "predistorter.v",
        "    if (mute_stage[4]) begin\n      u <= 6'd0;",
        "    if (1'b0) begin\n      u <= 6'd0;",
        "muted beats pass the droop table's read data on instead of zeros",
    ),
    "assertion_gate": (
        "encoder_node.v",
        "  wire checking = reset_edges > LEVEL;\n",
        "  wire checking = 1'b1;\n",
        "the encoder nodes' assertions check from time zero, before the reset has acted",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="write a file list of the RTL with one fault in a copy of one file")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    name, original, replacement, description = FAULTS[arguments.fault]
    targets = [path for path in arguments.files if Path(path).name == name]
    if len(targets) != 1:
        sys.exit(f"{name} appears {len(targets)} times in the RTL list")
    text = Path(targets[0]).read_text()
    if text.count(original) != 1:
        sys.exit(f"{targets[0]} no longer holds the text that fault {arguments.fault} changes")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    faulty = out / name
    faulty.write_text(text.replace(original, replacement))
    listing = [str(faulty) if path == targets[0] else path for path in arguments.files]
    (out / "rtl_files.txt").write_text("\n".join(listing) + "\n")
    print(f"fault {arguments.fault} in {faulty}: {description}")


if __name__ == "__main__":
    main()
