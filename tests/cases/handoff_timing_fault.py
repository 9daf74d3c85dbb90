#!/usr/bin/env python3
# Faults for the hand-off timing check

import argparse
import json
import re
import sys


def port_delay(args):
    with open(args.result) as handle:
        paths = [line.split() for line in handle if line.startswith("path setup ")]
    if len(paths) != 1:
        sys.exit(f"handoff_timing_fault: {args.result} gives {len(paths)} worst setup paths, not one")
    ports = [name for name in paths[0][2:] if "/" not in name]
    if not ports:
        sys.exit(f"handoff_timing_fault: the worst setup path {' to '.join(paths[0][2:])} has no port")
    port = ports[0]

    # Move the port's late delay, on its own line in the plain SDC
    pattern = re.compile(r"^(set_(?:input|output)_delay )(-?[0-9.]+)( .*-max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
    with open(args.sdc) as handle:
        lines = handle.read().split("\n")
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit(f"handoff_timing_fault: {args.sdc} has {len(found)} late delays on {port}, not one")
    match = pattern.match(lines[found[0]])
    moved = float(match.group(2)) + args.ps
    lines[found[0]] = f"{match.group(1)}{moved:.4f}{match.group(3)}"
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_timing_fault: {port} late delay {match.group(2)} moved to {moved:.4f} ps in {args.out}")


def figure(args):
    with open(args.report) as handle:
        report = json.load(handle)
    if args.name not in report.get("figures", {}):
        sys.exit(f"handoff_timing_fault: {args.report} has no figure {args.name}")
    before = report["figures"][args.name]
    report["figures"][args.name] = before + args.ps / 1000.0
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"handoff_timing_fault: {args.name} moved from {before} to {report['figures'][args.name]:.6f} ns in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a copy of a plain SDC or of the sign-off report.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    delay = kinds.add_parser("port-delay")
    delay.add_argument("--result", required=True)
    delay.add_argument("--sdc", required=True)
    delay.add_argument("--out", required=True)
    delay.add_argument("--ps", type=float, required=True)
    moved = kinds.add_parser("figure")
    moved.add_argument("--report", required=True)
    moved.add_argument("--name", required=True)
    moved.add_argument("--out", required=True)
    moved.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()
    if args.kind == "port-delay":
        port_delay(args)
    else:
        figure(args)


if __name__ == "__main__":
    main()
