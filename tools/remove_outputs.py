#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into
internal wires, and optionally with every connection of some cell pins tied
low (the scan-in pins, in a check that holds scan enable low)."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--tie-low-pin", action="append", default=[])
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"^[ \t]*module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.M | re.S)
    if not header:
        print(f"remove_outputs: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    end = text.find("endmodule", header.end())
    if end < 0:
        print(f"remove_outputs: module {args.top} has no end", file=sys.stderr)
        return 1

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in args.port:
        if port not in names:
            print(f"remove_outputs: {args.top} has no port {port}", file=sys.stderr)
            return 1
        names.remove(port)

        # The declaration stays as a wire, so that the cells on it keep their net
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2", body)
        if count != 1:
            print(f"remove_outputs: {port} is not declared once as an output", file=sys.stderr)
            return 1

    # Each connection of the pin in the top module is tied low; a pin that is
    # nowhere connected is an error, since the copy would then be unchanged.
    for pin in args.tie_low_pin:
        pattern = re.compile(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin))
        body, count = pattern.subn(".%s(1'b0)" % pin, body)
        if count == 0:
            print(f"remove_outputs: no connection of pin {pin} in {args.top}", file=sys.stderr)
            return 1
        print(f"remove_outputs: {count} connections of pin {pin} tied low")

    port_list = ",\n    ".join(names)
    head = text[:header.start()] + f"module {args.top} ({port_list});"
    args.output.write_text(head + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
