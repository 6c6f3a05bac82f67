import argparse
import collections
import json
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Pair the registers of two releases by name, with the changed ones cut.")
sub = parser.add_subparsers(dest="step", required=True)

prepare = sub.add_parser("prepare", help="write DIR/in and DIR/job.yaml")
prepare.add_argument("--dir", required=True)
prepare.add_argument("--golden", required=True, help="synthesized netlist of the older release")
prepare.add_argument("--netlist", required=True, help="synthesized netlist of the newer release")
prepare.add_argument("--boxes", help="black-box ports from gatesyn ref, where the netlists hold boxes")
prepare.add_argument("--cuts", required=True)
prepare.add_argument("--compare-all", action="store_true",
                     help="apply only the new lines, so that every changed point is compared and listed")
prepare.add_argument("--top", required=True)
prepare.add_argument("--drop-port", action="append", default=[])
prepare.add_argument("--clock", action="append", default=[])
prepare.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the job")
prepare.add_argument("--lib", action="append", default=[])
prepare.add_argument("--threads", type=int, required=True)
prepare.add_argument("--budget", type=int, required=True, help="wall-clock seconds")

judge = sub.add_parser("judge", help="hold the result in DIR/out/report.json against the cuts file")
judge.add_argument("--dir", required=True)
judge.add_argument("--cuts", required=True)

args = parser.parse_args()
job_dir = pathlib.Path(args.dir).resolve()
inputs = job_dir / "in"


# CUTS FILE
# One line a pattern, and the written reason after '#'. Only '*' is a wildcard, since names hold brackets.
#   new INSTANCE      a candidate register or clock gate without a partner: it goes, and its output
#                     becomes an input of both designs
#   gone INSTANCE     a register of the older release that the newer one dropped: it goes from the older
#                     netlist, and its output becomes an input of both designs
#   cut INSTANCE      a changed register of both designs, cut the same way, so its pins are not compared
#   open INSTANCE.PIN a box pin of both designs driven by the same new input instead of its net
#   port NAME         an output of both designs that is not compared
#   differ POINT      a point that is argued, and may differ when nothing is cut
KINDS = ("new", "gone", "cut", "open", "port", "differ")


def read_cuts(path):
    lines = collections.defaultdict(list)
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        body, _, reason = line.partition("#")
        words = body.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in KINDS:
            sys.exit(f"{path}:{number}: expected one of {', '.join(KINDS)} and a pattern")
        lines[words[0]].append((words[1], reason.strip()))
    return lines


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def matches(name, patterns):
    return [pattern for pattern, _ in patterns if glob(pattern).match(name)]


def port_name(name):
    return "cut_" + re.sub(r"\W+", "_", re.sub(r"\$_\w+$", "", name)).strip("_")


cuts = read_cuts(args.cuts)
INSTANCE = re.compile(r"^  (\w+)\s+\\?(\S+)\s*\((.*?)\);\n", re.M | re.S)


class Design:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.text = pathlib.Path(path).read_text()
        self.added = {}
        self.dropped = set()
        self.touched = collections.defaultdict(set)

    def header(self):
        head = re.search(rf"module\s+{re.escape(self.top)}\s*\((.*?)\);\n", self.text, re.S)
        if not head:
            sys.exit(f"no module {self.top} in {self.path}")
        return head

    # An output that is not compared becomes a plain wire.
    def drop_port(self, name):
        pattern = rf"\boutput(\s*\[[^\]]+\])?\s+{re.escape(name)}\s*;"
        self.text, count = re.subn(pattern, lambda match: f"wire{match.group(1) or ''} {name};", self.text, count=1)
        if count != 1:
            sys.exit(f"no output {name} in {self.path}")
        self.dropped.add(name)

    # A register or clock gate goes, and its one output is driven from a new input.
    def cut(self, patterns, kind):
        pieces, last = [], 0
        for match in INSTANCE.finditer(self.text):
            name = match.group(2)
            if not matches(name, patterns):
                continue
            outputs = re.findall(r"\.(Q|QN|GCLK)\(([^()]*)\)", match.group(3))
            if not outputs:
                continue
            if len(outputs) != 1:
                sys.exit(f"{kind} {name}: expected one output pin in {self.path}, found {outputs}")
            port = port_name(name)
            self.added[port] = 1
            self.touched[kind].add(name)
            pieces += [self.text[last:match.start()], f"  assign {outputs[0][1].strip()} = {port};\n"]
            last = match.end()
        self.text = "".join(pieces) + self.text[last:]

    # A box pin is driven from a new input of its width.
    def open_pins(self, patterns):
        pieces, last = [], 0
        for match in INSTANCE.finditer(self.text):
            name, body = match.group(2), match.group(3)
            for pattern, _ in patterns:
                instance, _, pin = pattern.rpartition(".")
                if not glob(instance).match(name):
                    continue
                connection = re.search(rf"\.{re.escape(pin)}\((.*?)\)\s*(,|$)", body, re.S)
                if not connection:
                    sys.exit(f"open {pattern}: {name} has no pin {pin} in {self.path}")
                net = connection.group(1).strip()
                width = len(net.strip("{}").split(",")) if net.startswith("{") else 1
                port = port_name(f"{name}.{pin}")
                self.added[port] = width
                self.touched["open"].add(f"{name}.{pin}")
                body = body[:connection.start(1)] + port + body[connection.end(1):]
            pieces += [self.text[last:match.start(3)], body]
            last = match.end(3)
        self.text = "".join(pieces) + self.text[last:]

    def write(self, path, names):
        head = self.header()
        ports = [port.strip() for port in head.group(1).split(",")]
        ports = [port for port in ports if port not in self.dropped]
        declarations = ""
        for port in names:
            width = self.added.get(port, 1)
            declarations += f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n"
        self.text = (self.text[:head.start(1)] + ", ".join(ports + names) + ");\n" + declarations
                     + self.text[head.end():])
        pathlib.Path(path).write_text(self.text)


if args.step == "prepare":
    if job_dir.exists():
        shutil.rmtree(job_dir)
    (job_dir / "out").mkdir(parents=True)
    inputs.mkdir()

    golden = Design(args.golden, args.top)
    candidate = Design(args.netlist, args.top)
    if re.search(r"^\s*\\\$\w+\s+#\(", golden.text, re.M):
        sys.exit(f"{args.golden} holds word cells: give the synthesized netlist, whose names pair")

    # CUTS
    for design in (golden, candidate):
        for name in args.drop_port + ([] if args.compare_all else [name for name, _ in cuts["port"]]):
            design.drop_port(name)
    candidate.cut(cuts["new"], "new")
    golden.cut(cuts["gone"], "gone")
    if not args.compare_all:
        for design in (golden, candidate):
            design.cut(cuts["cut"], "cut")
            design.open_pins(cuts["open"])

    # Both designs must lose exactly the same registers and pins, and every pattern must find one.
    for kind in ("cut", "open"):
        if golden.touched[kind] != candidate.touched[kind]:
            only = sorted(golden.touched[kind] ^ candidate.touched[kind])
            sys.exit(f"{kind} differs between the designs, such as {only[:5]}")
    if golden.touched["new"]:
        sys.exit(f"new instances in the golden: {sorted(golden.touched['new'])[:5]}")
    if candidate.touched["gone"]:
        sys.exit(f"dropped instances in the newer netlist: {sorted(candidate.touched['gone'])[:5]}")
    for pattern, _ in cuts["gone"]:
        if not any(glob(pattern).match(name) for name in golden.touched["gone"]):
            sys.exit(f"gone {pattern} matches nothing in {args.golden}")
    for kind in ("new",) + (() if args.compare_all else ("cut", "open")):
        for pattern, _ in cuts[kind]:
            if not any(glob(pattern).match(name) for name in candidate.touched[kind]):
                sys.exit(f"{kind} {pattern} matches nothing in {args.netlist}")

    added = {**golden.added, **candidate.added}
    names = list(added)
    golden.added = dict(added)
    candidate.added = dict(added)
    golden.write(inputs / "ref.v", names)
    candidate.write(inputs / "net.v", names)
    if args.boxes:
        shutil.copy(args.boxes, inputs / "boxes.v")
    physical = sorted(set(re.findall(r"^\s*((?:FILLER|DECAP|TAPCELL)\w*)\s", candidate.text, re.M)))

    candidate.touched["gone"] = golden.touched["gone"]
    with open(job_dir / "cuts.tsv", "w") as table:
        for kind in ("new", "gone", "cut", "open"):
            for name in sorted(candidate.touched[kind]):
                table.write(f"{kind}\t{name}\n")
    print(" ".join(f"{kind} {len(candidate.touched[kind])}" for kind in ("new", "gone", "cut", "open")),
          f"listed in {job_dir / 'cuts.tsv'}")

    # JOB
    # Registers pair by name. With nothing cut, one sweep lists every point left, and the judge
    # holds them against the differ lines.
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    held = dict(item.split("=", 1) for item in args.hold)
    lines = [
        "input_paths:",
        *(f"  - ['in/{name}', 'in/boxes.v']" if args.boxes else f"  - 'in/{name}'" for name in ("ref.v", "net.v")),
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(pathlib.Path(lib).resolve()) for lib in args.lib)}",
        "registers: paired",
        "golden_x: free",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    if args.compare_all:
        lines += ["search: points", "max_reported_differences: 100000"]
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    (job_dir / "job.yaml").write_text("\n".join(lines) + "\n")

else:
    report = json.loads((job_dir / "out" / "report.json").read_text())
    print(f"verdict {report['verdict']}, exit {report['exit_code']}: {report['why']}")
    if report["exit_code"] == 0:
        print(f"pass line: {report['claim']}")
        sys.exit(0)

    # ARGUED POINTS
    # A sweep that ends with points left names each as 'differs POINT' or 'open POINT'.
    left = [reason for reason in report["reasons"] if reason["code"] == "points-left"]
    if not left or left[0]["objects_count"] != len(left[0]["objects"]):
        sys.exit("no complete list of the points left")
    points = [item.split(" ", 1) for item in left[0]["objects"]]
    undecided = [point for word, point in points if word != "differs"]
    differing = sorted(point for word, point in points if word == "differs")
    counts = collections.Counter()
    unexpected = []
    for point in differing:
        found = matches(point, cuts["differ"])
        counts.update(found)
        if not found:
            unexpected.append(point)
    for pattern, reason in cuts["differ"]:
        print(f"{counts[pattern]:6d}  {pattern}")
    missing = [pattern for pattern, _ in cuts["differ"] if counts[pattern] == 0]
    for label, items in (("not decided", undecided), ("differ and are not argued", unexpected),
                         ("argued lines with no point", missing)):
        if items:
            print(f"{len(items)} {label}:")
            for item in items:
                print(f"  {item}")
    if undecided or unexpected or missing:
        sys.exit(1)
    print(f"differing points: {len(differing)}, all argued")
