import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="plain constraints of the views")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--port", default="dm_data[0]")
    parser.add_argument("--ps", type=float, default=5.0)
    args = parser.parse_args()

    # LATE INPUT
    # The setup delay of one input port moves later, and nothing else changes.
    delay = re.compile(r"^(set_input_delay )(-?[\d.]+)( .*-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$", re.M)
    text = args.sdc.read_text()
    found = delay.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.sdc} sets {len(found)} setup input delays on {args.port}, not one")
    moved = float(found[0][1]) + args.ps
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(delay.sub(lambda match: f"{match.group(1)}{moved:.4f}{match.group(3)}", text))
    print(f"setup input delay of {args.port} moved from {found[0][1]} to {moved:.4f} in {args.output}")


if __name__ == "__main__":
    main()
