#!/usr/bin/env python3
"""Worst static drop at the top's own cells, from the voltages of the top's sign-off run.

The sign-off solver draws each hardened slice's whole current from one node on
each of the slice's M6 supply pins, at the slice's centre, so the drop that it
reports at a slice is that of the slice's own M6 strap between the nearest M7
landing and that node. The slice's own run, fed at those landings, judges that
metal with the real spread of current. This check reads the top's cells alone.
"""

import argparse
import csv
import fnmatch
import json
import sys
from pathlib import Path


def worst_drop(path, volts, ground, excluded):
    """Worst drop in percent over the instances not excluded, and that instance."""
    worst = None
    where = None
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows += 1
            name = row["Instance"].replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
                continue
            voltage = float(row["Voltage"])
            drop = (voltage if ground else volts - voltage) / volts * 100.0
            if worst is None or drop > worst:
                worst = drop
                where = name
    if rows == 0:
        raise ValueError(f"no rows in {path}")
    return worst, where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.0)
    parser.add_argument("--exclude", action="append", default=[])
    arguments = parser.parse_args()

    record = {"key": "ir_top_cells", "value": None, "limit": arguments.limit, "pass": False, "unit": "%"}
    try:
        figures = {}
        for net, ground in (("VDD", False), ("VSS", True)):
            drop, where = worst_drop(Path(arguments.ir_dir) / f"{net}.voltage.csv",
                                     arguments.volts, ground, arguments.exclude)
            if drop is None:
                raise ValueError(f"every instance of {net} was excluded")
            figures[net] = (round(drop, 4), where)
        record.update({f"ir_drop_pct_{net}": drop for net, (drop, _) in figures.items()})
        record.update({f"worst_{net}": where for net, (_, where) in figures.items()})
        record["value"] = max(drop for drop, _ in figures.values())
        record["pass"] = record["value"] <= arguments.limit
    except (OSError, ValueError, KeyError) as error:
        record["reason"] = f"cannot run: {error}"

    Path(arguments.record).write_text(json.dumps(record) + "\n")
    verdict = "PASS" if record["pass"] else "FAIL"
    print(f"{verdict} ir_top_cells: {record['value']} (limit {arguments.limit}) {record.get('reason', '')}".rstrip())
    return 0 if record["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
