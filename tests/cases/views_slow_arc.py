import argparse
import pathlib
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the library")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, type=pathlib.Path, help="timing model of the block")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--pin", default="fab_data[0]")
    parser.add_argument("--ps", type=float, default=5.0)
    args = parser.parse_args()

    # LATE ARC OF ONE OUTPUT
    # The model keeps the early delays in the groups with an sdf_cond, so the first group without one is the late arc.
    text = args.lib.read_text()
    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        sys.exit(f"{args.lib} has no pin {args.pin}")
    pin_end = block_end(text, pin)
    group = text.find("timing()", pin, pin_end)
    while group >= 0:
        group_end = block_end(text, group)
        if "sdf_cond" not in text[group:group_end]:
            break
        group = text.find("timing()", group_end, pin_end)
    if group < 0:
        sys.exit(f"{args.pin} has no late arc in {args.lib}")

    # SLOWER BY THE GIVEN TIME
    def slower(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + args.ps:g}", match.group(2))
        return match.group(1) + numbers
    table = re.compile(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", re.S)
    arc, count = table.subn(slower, text[group:group_end])
    if count == 0:
        sys.exit(f"the late arc of {args.pin} has no delay tables")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:group] + arc + text[group_end:])
    print(f"{count} delay tables of the late arc of {args.pin} made {args.ps:g} ps slower in {args.output}")


if __name__ == "__main__":
    main()
