#!/usr/bin/env python3
"""Static IR drop of the slice and the top added together, from their sign-off reports."""

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 2.5


def level_drop(report_path):
    """The level's worst drop in percent, or the reason it cannot be read."""
    path = Path(report_path)
    if not path.is_file():
        return None, f"no sign-off report {path}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"unreadable sign-off report {path}: {error}"
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        return None, f"no ir_drop_pct in {path}"
    return float(value), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()

    drops = {}
    reasons = []
    for level, report in (("hac_slice", arguments.slice_report), ("hac_top", arguments.top_report)):
        drop, reason = level_drop(report)
        drops[level] = drop
        if reason:
            reasons.append(reason)

    record = {"key": "ir_drop_sum", "value": None, "limit": LIMIT_PCT, "pass": False, "unit": "%"}
    record.update({f"ir_drop_pct_{level}": drop for level, drop in drops.items()})
    if reasons:
        record["reason"] = "cannot run: " + "; ".join(reasons)
    else:
        total = drops["hac_slice"] + drops["hac_top"]
        record["value"] = round(total, 4)
        record["pass"] = total <= LIMIT_PCT

    Path(arguments.record).write_text(json.dumps(record) + "\n")
    verdict = "PASS" if record["pass"] else "FAIL"
    print(f"{verdict} ir_drop_sum: {record['value']} (limit {LIMIT_PCT}) {record.get('reason', '')}".rstrip())
    return 0 if record["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
