#!/usr/bin/env python3
"""Verdict of one own check from its record in build/checks."""

import argparse
import json
import sys
from pathlib import Path

FIELDS = ("key", "value", "limit", "pass")


def read(path):
    """A record, or None where it is missing or not one."""
    try:
        record = json.loads(Path(path).read_text())
    except (OSError, ValueError):
        return None
    if not isinstance(record, dict) or any(field not in record for field in FIELDS):
        return None
    if not isinstance(record["pass"], bool):
        return None
    return record


def cannot_run(key, limit, reason):
    return {"key": key, "value": None, "limit": limit, "pass": False, "reason": "cannot run: " + reason}


def merge(key, limit, parts):
    """Several runs of one check: the worst value, and a pass only if every run passed."""
    records = {}
    for part in parts:
        record = read(part)
        if record is None:
            return cannot_run(key, limit, f"no record {part}")
        records[record["key"]] = record
    values = [record["value"] for record in records.values()]
    merged = {"key": key, "value": None, "limit": limit,
              "pass": all(record["pass"] for record in records.values()), "parts": records}
    if all(isinstance(value, (int, float)) for value in values):
        merged["value"] = min(values)
    reasons = list(dict.fromkeys(record["reason"] for record in records.values() if "reason" in record))
    if reasons:
        merged["reason"] = "; ".join(reasons)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--key", required=True)
    parser.add_argument("--limit", required=True, type=json.loads)
    parser.add_argument("--status", type=int, default=0, help="exit status of the run that wrote the record")
    parser.add_argument("--log", help="where to look when the run failed")
    parser.add_argument("--parts", nargs="+", help="records of several runs, merged into RECORD")
    arguments = parser.parse_args()
    where = f" (see {arguments.log})" if arguments.log else ""

    if arguments.parts:
        record = merge(arguments.key, arguments.limit, arguments.parts)
    else:
        record = read(arguments.record)
        if record is None:
            record = cannot_run(arguments.key, arguments.limit,
                                f"no record, run ended with status {arguments.status}{where}")
        elif arguments.status != 0 and record["pass"]:
            record["pass"] = False
            record["reason"] = f"run ended with status {arguments.status}{where}"

    Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
    verdict = "PASS" if record["pass"] else "FAIL"
    print(f"{verdict} {record['key']}: {record['value']} (limit {record['limit']})")
    if "reason" in record:
        print(f"  {record['reason']}")
    return 0 if record["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
