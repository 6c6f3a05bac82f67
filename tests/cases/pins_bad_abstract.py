import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def pin_block(text, name):
    match = re.search(rf"^(\s*)PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.S | re.M)
    if match is None:
        sys.exit(f"the LEF has no pin {name}")
    return match


def shift_rect(match, offset):
    x0, y0, x1, y1 = (Decimal(value) for value in match.group(2).split())
    return f"{match.group(1)}{x0 + offset} {y0} {x1 + offset} {y1} ;"


def main():
    parser = argparse.ArgumentParser(description="Copy of the LEF abstract with one pin moved, one renamed and the size changed.")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--move", default="core_clk", help="pin moved east")
    parser.add_argument("--offset", default="0.096", type=Decimal, help="distance moved in um")
    parser.add_argument("--rename", default="tclk", help="pin given a new name")
    parser.add_argument("--new-name", default="tclk_spare")
    parser.add_argument("--grow", default="0.27", type=Decimal, help="height added to SIZE in um")
    args = parser.parse_args()
    text = args.lef.read_text()

    # MOVE
    match = pin_block(text, args.move)
    moved = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;",
                   lambda rect: shift_rect(rect, args.offset), match.group(0))
    text = text[:match.start()] + moved + text[match.end():]

    # RENAME
    match = pin_block(text, args.rename)
    renamed = re.sub(rf"\b(PIN|END) {re.escape(args.rename)}\n", rf"\1 {args.new_name}\n", match.group(0))
    text = text[:match.start()] + renamed + text[match.end():]

    # SIZE
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if size is None:
        sys.exit(f"{args.lef} gives no SIZE")
    text = text[:size.start()] + f"SIZE {size.group(1)} BY {Decimal(size.group(2)) + args.grow} ;" + text[size.end():]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"wrote {args.output}: {args.move} moved by {args.offset} um, {args.rename} renamed {args.new_name}, "
          f"height grown by {args.grow} um")


if __name__ == "__main__":
    main()
