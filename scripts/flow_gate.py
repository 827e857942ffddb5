#!/usr/bin/env python3
"""Holds each level's routed stage to zero router violations and non-negative
slack, unless signoff/pending lists the miss under the key the figure prints."""

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def figures(report, drc):
    # The slice's stage report, or the top's worst-slack report
    if not report.exists():
        report = report.with_name("route_slack.rpt")
    text = report.read_text()
    found = {}
    for key, pattern in (("setup_wns_ps", r"setup wns (-?[\d.]+) ps|worst slack max (-?[\d.]+)"),
                         ("hold_wns_ps", r"hold wns (-?[\d.]+) ps|worst slack min (-?[\d.]+)")):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"{report}: no line gives {key}")
        found[key] = float(match[1] if match[1] is not None else match[2])
    # The router writes one "violation type" entry a marker, and an empty file
    # when it has none; a missing file means the check never ran.
    if not drc.exists():
        raise ValueError(f"{drc}: missing")
    found["router_violations"] = len(re.findall(r"violation type", drc.read_text(), re.I))
    return found


def main():
    build = Path(sys.argv[1])
    blocks = sys.argv[2:]
    pending = pending_keys(Path("signoff/pending"))
    failed = False
    for block in blocks:
        folder = build / block / "reports"
        try:
            values = figures(folder / "route.rpt", folder / "route_drc.rpt")
        except (OSError, ValueError) as error:
            print(f"FAIL {block}: cannot read the routed figures ({error})")
            failed = True
            continue
        for key, value in values.items():
            miss = value > 0 if key == "router_violations" else value < 0
            name = f"flow_{block}_{key}"
            if not miss:
                verdict = "pass"
            elif name in pending:
                verdict = "pending"
            else:
                verdict = "FAIL"
                failed = True
            print(f"{verdict:8} {name} {value:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
