#!/usr/bin/env python3
"""Scan shift run of a netlist: file list before the simulation, judgement after it."""

import argparse
import json
import re
import sys
from pathlib import Path

MARKER_BITS = 64
KIT_MODELS = "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
FLOP = re.compile(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
SLICE_INSTANCE = re.compile(r"^\s*hac_slice\s", re.MULTILINE)


def write_record(path, record):
    Path(path).write_text(json.dumps(record) + "\n")
    verdict = "PASS" if record["pass"] else "FAIL"
    print(f"{verdict} {record['key']}: {record['value']} (limit {record['limit']}) {record.get('reason', '')}".rstrip())
    return 0 if record["pass"] else 1


def prepare(arguments):
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlists = [Path(arguments.slice_netlist)]
    if arguments.top_netlist:
        netlists.append(Path(arguments.top_netlist))
    missing = [str(path) for path in netlists if not path.is_file()]
    if missing:
        return write_record(arguments.record, {
            "key": arguments.key, "value": None, "limit": 0, "pass": False,
            "reason": "cannot run: no netlist " + ", ".join(missing)})

    texts = [path.read_text() for path in netlists]
    slice_flops = len(FLOP.findall(texts[0]))
    if arguments.top_netlist:
        top_flops = len(FLOP.findall(texts[1]))
        slices = len(SLICE_INSTANCE.findall(texts[1]))
        chains = 8
        flops = top_flops + slices * slice_flops
        longest = top_flops + slice_flops
    else:
        top_flops = 0
        slices = 1
        chains = 1
        flops = slice_flops
        longest = slice_flops

    # The kit models the RVT cells only. The other flavours have the same
    # function, so they get renamed copies of those models.
    kit_models = sorted(Path(arguments.platform_dir).glob(KIT_MODELS))
    if not kit_models:
        return write_record(arguments.record, {
            "key": arguments.key, "value": None, "limit": 0, "pass": False,
            "reason": f"cannot run: no cell models {arguments.platform_dir}/{KIT_MODELS}"})
    flavours = set()
    for text in texts:
        flavours.update(FLAVOUR.findall(text))
    models = [str(path) for path in kit_models]
    for flavour in sorted(flavours - {"R"}):
        for path in kit_models:
            copy = folder / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()))
            models.append(str(copy))

    # Longest possible chain and the marker, with some cycles to spare
    cycles = longest + MARKER_BITS + 16
    lines = models + arguments.sources + [str(path) for path in netlists] + [f"+cycles={cycles}"]
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    expected = {"chains": chains, "flops": flops, "top_flops": top_flops,
                "slice_flops": slice_flops, "slices": slices, "cycles": cycles}
    (folder / "expected.json").write_text(json.dumps(expected) + "\n")
    print(f"{chains} chains, {flops} flops, {cycles} cycles")
    return 0


def chain_length(inputs, outputs):
    """Cycles from a bit in to the same bit out, and whether the marker came out whole."""
    known = next((cycle for cycle, value in enumerate(outputs) if value != "x"), None)
    if known is None:
        return None, "never known"
    if known + MARKER_BITS > len(outputs):
        return known, f"known only from cycle {known}"
    inverted = known % 2
    expected = "".join(str(int(bit) ^ inverted) for bit in inputs[:len(outputs) - known])
    got = outputs[known:]
    if got != expected:
        first = next(index for index, (a, b) in enumerate(zip(got, expected)) if a != b)
        return known, f"known from cycle {known}, but bit {first} of the marker came out as {got[first]}, not {expected[first]}"
    return known, None


def judge(arguments):
    expected = json.loads(Path(arguments.folder, "expected.json").read_text())
    log = Path(arguments.log)
    record = {"key": arguments.key, "value": None, "limit": 0, "pass": False, "unit": "broken chains"}
    text = log.read_text(errors="replace") if log.is_file() else ""
    streams = {}
    for line in text.splitlines():
        match = re.match(r"^SCAN (\d+) (IN|OUT) ([01x]+)$", line.strip())
        if match:
            streams[(int(match.group(1)), match.group(2))] = match.group(3)
    ended = re.search(r"^SCAN END (\d+) cycles", text, re.MULTILINE)
    if not ended or arguments.status != 0:
        record["reason"] = f"cannot run: simulation ended with status {arguments.status}" + \
            ("" if ended else ", no SCAN END line") + f" (see {log})"
        return write_record(arguments.record, record)

    lengths = []
    faults = []
    for chain in range(expected["chains"]):
        inputs = streams.get((chain, "IN"))
        outputs = streams.get((chain, "OUT"))
        if inputs is None or outputs is None:
            faults.append(f"chain {chain}: no stream in the log")
            lengths.append(None)
            continue
        length, fault = chain_length(inputs, outputs)
        lengths.append(length)
        if fault:
            faults.append(f"chain {chain}: {fault}")

    # Every flop must be on a chain, so the lengths add up to the flop count
    measured = sum(length for length in lengths if length is not None)
    if not faults and measured != expected["flops"]:
        faults.append(f"chains hold {measured} flops of {expected['flops']}")

    broken = len({fault.split(":")[0] for fault in faults})
    record.update({"value": broken, "pass": not faults, "lengths": lengths,
                   "flops": expected["flops"], "cycles": int(ended.group(1))})
    if faults:
        record["faults"] = faults
    return write_record(arguments.record, record)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    before = commands.add_parser("prepare")
    before.add_argument("--key", required=True)
    before.add_argument("--record", required=True)
    before.add_argument("--folder", required=True)
    before.add_argument("--platform-dir", required=True)
    before.add_argument("--slice-netlist", required=True)
    before.add_argument("--top-netlist")
    before.add_argument("sources", nargs="+")

    after = commands.add_parser("judge")
    after.add_argument("--key", required=True)
    after.add_argument("--record", required=True)
    after.add_argument("--folder", required=True)
    after.add_argument("--log", required=True)
    after.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
