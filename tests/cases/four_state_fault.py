#!/usr/bin/env python3
# Control flop without reset

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
FLOP_MASTERS = ("SDFH", "SDFL", "DFFH", "DFFL")
PASS_MASTERS = ("BUF", "INV", "HB")


def statements(body):
    # Split a module body into statements, keeping the offsets of each
    start = 0
    for match in re.finditer(r";", body):
        yield start, match.end(), body[start:match.end()]
        start = match.end()


def main():
    parser = argparse.ArgumentParser(description="Cut the reset from the flop that drives one output")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True, help="output port whose flop loses its reset")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"^module\s+{args.module}\b", text, re.M)
    if not header:
        sys.exit(f"fault: {args.netlist} holds no module {args.module}")
    body_start = header.end()
    body = text[body_start:text.index("endmodule", body_start)]

    # Index every instance and assignment by the net that it drives
    drivers = {}
    for start, end, statement in statements(body):
        assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", statement)
        if assign:
            drivers[assign.group(1)] = ("assign", None, {"A": assign.group(2)}, start, end)
            continue
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", statement, re.S)
        if not instance:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3))}
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (instance.group(1), instance.group(2), pins, start, end)

    # Walk back from the port through buffers and inverters to its flop
    net = args.output
    for _ in range(64):
        if net not in drivers:
            sys.exit(f"fault: no driver of net {net}")
        master, name, pins, start, end = drivers[net]
        if master == "assign" or master.startswith(PASS_MASTERS):
            net = pins["A"]
            continue
        if not master.startswith(FLOP_MASTERS):
            sys.exit(f"fault: {args.output} is driven through {master} {name}, not straight from a flop")
        break
    else:
        sys.exit(f"fault: no flop within 64 cells of {args.output}")

    # Feed the flop's own output back to D, so it never leaves its power-up state
    own = pins.get("QN", pins.get("Q"))
    if own.startswith("\\"):
        own += " "
    statement = body[start:end]
    changed, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".D({own})", statement)
    if count != 1:
        sys.exit(f"fault: {name} has {count} D pins")
    offset = body_start + start
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:offset] + changed + text[offset + len(statement):])
    print(f"fault: {master} {name} drives {args.output}; its D pin now takes its own output {own.strip()}")


if __name__ == "__main__":
    main()
