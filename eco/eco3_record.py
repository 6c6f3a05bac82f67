import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Hold the bench runs of both releases to their recorded outcomes.")
parser.add_argument("--table", required=True, help="run, outcome on release 2.2, outcome on release 2.3")
parser.add_argument("--old", required=True, help="report.json of the runs on release 2.2's RTL")
parser.add_argument("--new", required=True, help="report.json of the runs on release 2.3's RTL")
parser.add_argument("--runs", action="store_true", help="print the runs, one a line, and stop")
args = parser.parse_args()

expected = []
for number, line in enumerate(open(args.table), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3 or not set(fields[1:]) <= {"pass", "fail"}:
        sys.exit(f"{args.table}:{number}: expected a run and two outcomes, pass or fail")
    expected.append(fields)
if args.runs:
    print("\n".join(run for run, _, _ in expected))
    sys.exit(0)


def outcomes(path):
    bench = json.load(open(path))["checks"].get("bench")
    if not bench or not bench.get("items"):
        sys.exit(f"{path}: no bench items")
    return {item["name"].removeprefix("run/"): (item["status"], item["text"]) for item in bench["items"]}


old, new = outcomes(args.old), outcomes(args.new)
differ = 0
print(f"{'run':22} {'2.2':5} {'2.3':5}")
for run, old_expected, new_expected in expected:
    name = run.removeprefix("+")
    seen = []
    for release, results, want in (("2.2", old, old_expected), ("2.3", new, new_expected)):
        status, text = results.get(name, ("missing", "no such run in the report"))
        seen.append(status)
        if status != want:
            differ += 1
            print(f"  {run} on release {release}: {status}, recorded {want}: {text}")
    print(f"{run:22} {seen[0]:5} {seen[1]:5}")
if differ:
    sys.exit(f"{differ} outcomes differ from {args.table}")
print(f"every outcome as recorded in {args.table}")
