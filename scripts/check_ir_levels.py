#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0   # static drop per rail, partition and top together


def fail(text):
    print(f"IR FAIL {text}")
    sys.exit(1)


def drops(path, level):
    """{rail: percent} from a level's sign-off report. The check must have run
    there, and every drop item must be read."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"{level}: there is no sign-off report {path}; run signoff on this level first")
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{level}: {path} cannot be read ({error})")
    if not isinstance(report, dict):
        fail(f"{level}: {path} is no sign-off report")
    if report.get("name") != level:
        fail(f"{level}: {path} is the report of {report.get('name')!r}")
    if "ir" in report.get("not_run", []):
        fail(f"{level}: {path} holds no IR drop (check ir not run)")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{level}: {path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{level}: {path} holds no IR drop (check ir {check.get('status', 'without a status')})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.fullmatch(r"drop/(.+)", name)
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value or item.get("status") not in ("pass", "fail"):
            fail(f"{level}: {path} item {name} cannot be read: {item.get('status')} {item.get('text')!r}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        fail(f"{level}: {path} gives no drop for any rail (check ir {check.get('status')})")
    return found, f"per rail, check ir {check.get('status')}"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top added per rail.")
    parser.add_argument("--partition", default="build/signoff/ppm_channel/report.json")
    parser.add_argument("--top", default="build/signoff/cygnus_ppm/report.json")
    parser.add_argument("--partition-name", default="ppm_channel", help="sign-off name of the partition's run, such as a grade's")
    parser.add_argument("--top-name", default="cygnus_ppm", help="sign-off name of the top's run, such as an ECO's")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    partition, partition_source = drops(args.partition, args.partition_name)
    top, top_source = drops(args.top, args.top_name)
    for level, found, source in ((args.partition_name, partition, partition_source), (args.top_name, top, top_source)):
        figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(found.items()))
        print(f"IR {level}: {source}: {figures}")

    failed = False
    for rail in sorted(set(partition) | set(top)):
        inner = partition.get(rail)
        outer = top.get(rail)
        name = rail
        if inner is None or outer is None:
            missing = args.partition_name if inner is None else args.top_name
            print(f"IR FAIL {name}: not measured at {missing}")
            failed = True
            continue
        total = inner + outer
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"IR {verdict} {name}: partition {inner:.3f}% + top {outer:.3f}% = {total:.3f}% (at most {args.limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
