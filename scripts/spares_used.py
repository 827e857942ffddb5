#!/usr/bin/env python3
"""Spare cells that a metal-only change used, from the level's DEF before and after."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(LO|HI)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_AND_SCAN_PINS = {"CLK", "SE", "SI"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Masters by instance, and each instance's pins by net name."""
    text = Path(path).read_text()
    masters = {}
    for line in section(text, "COMPONENTS").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            if fields[0] == "+" or fields[0].startswith("("):
                continue
            raise ValueError(f"unread component line in {path}: {line.strip()[:80]}")
        masters[fields[1]] = fields[2]
    if not masters:
        raise ValueError(f"no components in {path}")

    pins = {}
    for statement in section(text, "NETS").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ValueError(f"unread net in {path}: {' '.join(tokens[:6])}")
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ValueError(f"unread connection of net {net} in {path}")
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
            index += 4
    return masters, pins


def kind(master):
    return master.split("_ASAP7")[0]


def tie_nets(masters, pins):
    return {net for instance, master in masters.items() if TIE.match(master)
            for net in pins.get(instance, {}).values()}


def free(instance, master, pins, ties):
    """Every data input on a tie, and a gate's output open."""
    connected = pins.get(instance, {})
    inputs = [pin for pin in connected if pin not in OUTPUT_PINS and pin not in CLOCK_AND_SCAN_PINS]
    if not inputs or any(connected[pin] not in ties for pin in inputs):
        return False
    return bool(FLOP.match(master)) or not any(pin in OUTPUT_PINS for pin in connected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--start", required=True, help="DEF of the level before the change")
    parser.add_argument("--final", required=True, help="DEF of the level after the change")
    parser.add_argument("--change", required=True, help="name of the change that this level's script makes")
    parser.add_argument("--limit", type=int, required=True, help="spare cells a change may use, flops counted")
    parser.add_argument("--record", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    record = {"key": arguments.key, "value": None, "limit": arguments.limit, "pass": False,
              "change": arguments.change, "start": arguments.start, "final": arguments.final}
    try:
        start_masters, start_pins = read_def(arguments.start)
        final_masters, final_pins = read_def(arguments.final)
    except (OSError, ValueError) as error:
        record["reason"] = f"cannot run: {error}"
        Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
        print(f"FAIL {arguments.key}: {record['reason']}")
        return 1

    # A spare count means something only if both layouts hold the same cells
    added = sorted(set(final_masters) - set(start_masters))
    removed = sorted(set(start_masters) - set(final_masters))
    resized = sorted(name for name in set(start_masters) & set(final_masters)
                     if start_masters[name] != final_masters[name])
    spares = sorted(name for name, master in start_masters.items()
                    if SPARE.match(name) and not TIE.match(master))
    start_ties = tie_nets(start_masters, start_pins)
    final_ties = tie_nets(final_masters, final_pins)

    used = [name for name in spares if name in final_masters
            and start_pins.get(name, {}) != final_pins.get(name, {})]
    flops = [name for name in used if FLOP.match(start_masters[name])]
    gates = [name for name in used if not FLOP.match(start_masters[name])]
    idle_at_start = [name for name in spares if not free(name, start_masters[name], start_pins, start_ties)]
    left = Counter(kind(final_masters[name]) for name in spares if name in final_masters
                   and free(name, final_masters[name], final_pins, final_ties))
    total = len(flops) + len(gates)

    reasons = []
    if not spares:
        reasons.append(f"cannot run: no spare cell in {arguments.start}")
    if added or removed or resized:
        reasons.append(f"cells differ: {len(added)} added, {len(removed)} removed, {len(resized)} resized "
                       f"(first: {(added + removed + resized)[0]})")
    if idle_at_start:
        reasons.append(f"{len(idle_at_start)} spares already in use before the change (first: {idle_at_start[0]})")
    if total > arguments.limit:
        reasons.append(f"{total} spares used, over the limit of {arguments.limit}")

    record.update({
        "value": total,
        "pass": not reasons,
        "flops_used": len(flops),
        "gates_used": len(gates),
        "used_by_kind": dict(sorted(Counter(kind(start_masters[name]) for name in used).items())),
        "left_by_kind": dict(sorted(left.items())),
        "used": used,
    })
    if reasons:
        record["reason"] = "; ".join(reasons)
    Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")

    lines = [
        f"{arguments.key}: change {arguments.change}",
        f"before {arguments.start}",
        f"after  {arguments.final}",
        f"spares used: {total} ({len(flops)} flops, {len(gates)} gates), limit {arguments.limit}",
        "used by kind: " + ", ".join(f"{name} {count}" for name, count in record["used_by_kind"].items()),
        "left by kind: " + ", ".join(f"{name} {count}" for name, count in record["left_by_kind"].items()),
        "cells used: " + " ".join(used),
    ]
    if reasons:
        lines.append("failed: " + "; ".join(reasons))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{'PASS' if record['pass'] else 'FAIL'} {arguments.key}: {total} (limit {arguments.limit})")
    return 0 if record["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
