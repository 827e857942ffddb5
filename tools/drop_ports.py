"""Copy a flat netlist with some output ports turned into plain wires.

eqcheck compares every output of the reference, so an output that the RTL
only ties off (scan_out) is taken off both designs.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"{args.netlist}: no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {name}")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
