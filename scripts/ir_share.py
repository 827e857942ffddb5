#!/usr/bin/env python3
"""Static IR drop of the slice and the top added together.

The slice's share comes from its sign-off report. The top's comes from the
record of the check of the top's own cells (ir_top_cells), because the top's
sign-off figure at a slice is the slice's own M6 metal (see that check).
"""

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


def cells_drop(record_path):
    """The top cells' worst drop from the ir_top_cells record, or the reason it cannot be read."""
    path = Path(record_path)
    if not path.is_file():
        return None, f"no record {path}"
    try:
        record = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"unreadable record {path}: {error}"
    value = record.get("value")
    if not isinstance(value, (int, float)):
        return None, f"no figure in {path}: {record.get('reason', '')}"
    return float(value), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-cells-record", required=True)
    arguments = parser.parse_args()

    drops = {}
    reasons = []
    for level, (drop, reason) in (("hac_slice", level_drop(arguments.slice_report)),
                                  ("hac_top", cells_drop(arguments.top_cells_record))):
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
