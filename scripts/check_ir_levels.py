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
    """{rail: percent} from a sign-off report, and how it was read. A level
    whose report gives only the worst rail applies that figure to every rail."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"{level}: there is no sign-off report {path}; run signoff on this level first")
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{level}: {path} cannot be read ({error})")

    check = report.get("checks", {}).get("ir", {})
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and value and item.get("status") in ("pass", "fail"):
            found[match.group(1)] = float(value.group(1))
    if found:
        return found, f"per rail, check ir {check.get('status')}"

    worst = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, (int, float)):
        return {"*": float(worst)}, "worst rail only"
    status = check.get("status", "not run")
    if "ir" in report.get("not_run", []):
        status = "not run"
    fail(f"{level}: {path} holds no IR drop (check ir {status})")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top added per rail.")
    parser.add_argument("--partition", default="build/signoff/ppm_channel/report.json")
    parser.add_argument("--top", default="build/signoff/cygnus_ppm/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    partition, partition_source = drops(args.partition, "ppm_channel")
    top, top_source = drops(args.top, "cygnus_ppm")
    for level, found, source in (("ppm_channel", partition, partition_source), ("cygnus_ppm", top, top_source)):
        figures = ", ".join(f"{'worst rail' if rail == '*' else rail} {value:.3f}%" for rail, value in sorted(found.items()))
        print(f"IR {level}: {source}: {figures}")

    rails = sorted((set(partition) | set(top)) - {"*"}) or ["*"]
    failed = False
    for rail in rails:
        inner = partition.get(rail, partition.get("*"))
        outer = top.get(rail, top.get("*"))
        name = "worst rail" if rail == "*" else rail
        if inner is None or outer is None:
            missing = "ppm_channel" if inner is None else "cygnus_ppm"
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
