"""A level's hand-off views against the files that its sign-off run read, by checksum."""

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--toml", required=True, help="the level's signoff configuration")
parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
parser.add_argument("--gds", required=True)
parser.add_argument("--odb", required=True, help="the database that the netlists, SDC and pin orders were written from")
parser.add_argument("--views", nargs="*", default=[], help="views written from that database, never older than it")
parser.add_argument("--parent-toml", help="configuration of the level that places this one")
parser.add_argument("--parent-report", help="report.json of that level")
parser.add_argument("--macro-views", nargs="*", default=[], metavar="KIND=FILE",
                    help="this level's views as the parent read them: lef=, slow=, typical=, fast=")
args = parser.parse_args()
label = f"sources {args.level}"
failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def give_up(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Paths may name entries of [vars] as $name, as signoff reads them
def expand(configuration):
    names = configuration.get("vars", {})

    def walk(value):
        if isinstance(value, str):
            for name in sorted(names, key=len, reverse=True):
                value = value.replace(f"${name}", str(names[name]))
            return value
        if isinstance(value, list):
            return [walk(item) for item in value]
        if isinstance(value, dict):
            return {key: walk(item) for key, item in value.items()}
        return value

    return walk(configuration)


def load(toml, report):
    for path in (toml, report):
        if not Path(path).is_file():
            give_up(f"no file {path}")
    configuration = expand(tomllib.loads(Path(toml).read_text()))
    record = json.loads(Path(report).read_text())
    if not record.get("inputs"):
        give_up(f"{report} lists no inputs")
    return configuration, record


def same(name, path, key, inputs, report):
    if not Path(path).is_file():
        item(False, name, f"no file {path}")
        return
    recorded = inputs.get(key)
    if recorded is None:
        item(False, name, f"{report} lists no input {key}")
        return
    found = digest(path)
    item(found == recorded, name, f"sha256 {found[:16]} of {Path(path).name} "
         + ("is that of " if found == recorded else f"differs from {recorded[:16]}, ") + f"the {key} that signoff read")


configuration, record = load(args.toml, args.report)
files = configuration.get("files", {})
for kind, path in (("gds", args.gds), ("odb", args.odb)):
    if kind not in files:
        item(False, f"{label} {kind}", f"{args.toml} names no {kind} in [files]")
        continue
    same(f"{label} {kind}", path, files[kind], record["inputs"], args.report)

# The SDC that the hand-off constraints are resolved from
root = Path(__file__).resolve().parents[2]
modes = {path for mode in configuration.get("mode", []) for path in mode.get("sdc", [])}
if not modes:
    item(False, f"{label} sdc", f"{args.toml} gives no SDC for any mode")
for path in sorted(modes):
    same(f"{label} sdc", root / path, path, record["inputs"], args.report)
print(f"{label}: the sign-off run gave {record.get('verdict', 'no verdict')}")

# Views as the placing level's sign-off read them
if args.parent_toml:
    parent, parent_record = load(args.parent_toml, args.parent_report)
    macro = next((entry for entry in parent.get("macro", []) if entry.get("name") == args.level), None)
    if macro is None:
        item(False, f"{label} parent", f"{args.parent_toml} places no macro {args.level}")
    else:
        for entry in args.macro_views:
            kind, path = entry.split("=", 1)
            key = macro.get("lef") if kind == "lef" else macro.get("lib", {}).get(kind)
            if key is None:
                item(False, f"{label} {kind}", f"{args.parent_toml} gives no {kind} view of {args.level}")
                continue
            same(f"{label} {kind} {Path(path).name}", path, key, parent_record["inputs"], args.parent_report)

# Views written from the database after it
if Path(args.odb).is_file():
    built = Path(args.odb).stat().st_mtime
    for path in args.views:
        if not Path(path).is_file():
            item(False, f"{label} {Path(path).name}", f"no file {path}")
            continue
        lag = Path(path).stat().st_mtime - built
        item(lag >= 0, f"{label} {Path(path).name}",
             f"written {abs(lag):.0f} s {'after' if lag >= 0 else 'before'} {Path(args.odb).name}")

print(f"{'FAIL' if failures else 'PASS'} {label}: {failures} failing")
sys.exit(1 if failures else 0)
