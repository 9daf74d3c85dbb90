#!/usr/bin/env python3
# Scan chain faults for the scan shift test

import argparse
import re
import sys


def chain_flops(path, index):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append([])
            elif len(fields) == 1 and chains:
                chains[-1].append(re.sub(r"\\(.)", r"\1", fields[0]))
    if index >= len(chains):
        sys.exit(f"scan_shift_fault: {path} has no chain {index}")
    return chains[index]


def instance(text, name):
    # Return the span of one flop's connection list
    verilog = re.escape(name if re.fullmatch(r"\w+", name) else "\\" + name + " ")
    match = re.search(r"^ SDFH\w+ " + verilog + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_shift_fault: no scan flop {name} in the netlist")
    return match.span(1)


def pin(text, span, name):
    match = re.compile(r"\." + name + r"\(([^()]*)\)").search(text, *span)
    if not match:
        sys.exit(f"scan_shift_fault: no pin {name} at {text[span[0]:span[0] + 60]}")
    return match.span(1)


def replace(text, edits):
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


parser = argparse.ArgumentParser(description="Plant scan chain faults in a gate netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--fault", action="append", required=True,
                    help="KIND:CHAIN, with KIND cut (SI tied low), skip (one flop bypassed) or swap (two flops exchanged)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

for item in args.fault:
    kind, index = item.split(":")
    flops = chain_flops(args.chains, int(index))
    middle = len(flops) // 2
    edits = []

    # Tie the middle flop's scan input low
    if kind == "cut":
        span = instance(text, flops[middle])
        edits.append((pin(text, span, "SI"), "1'b0"))
        print(f"scan_shift_fault: chain {index} cut at position {middle}, SI of {flops[middle]} tied low")

    # Feed the next flop from the middle flop's scan input, leaving it off the path
    elif kind == "skip":
        source = pin(text, instance(text, flops[middle]), "SI")
        target = pin(text, instance(text, flops[middle + 1]), "SI")
        edits.append((target, text[source[0]:source[1]]))
        print(f"scan_shift_fault: chain {index} skips position {middle}, {flops[middle]}")

    # Exchange the scan input and output nets of two flops a third of the chain apart
    elif kind == "swap":
        first = middle - len(flops) // 6
        second = middle + len(flops) // 6
        spans = [instance(text, flops[first]), instance(text, flops[second])]
        for name in ("SI", "QN"):
            pins = [pin(text, span, name) for span in spans]
            values = [text[start:end] for start, end in pins]
            edits += [(pins[0], values[1]), (pins[1], values[0])]
        print(f"scan_shift_fault: chain {index} positions {first} and {second} exchanged, {flops[first]} and {flops[second]}")

    else:
        sys.exit(f"scan_shift_fault: unknown fault {kind}")
    text = replace(text, edits)

with open(args.out, "w") as handle:
    handle.write(text)
print(f"scan_shift_fault: wrote {args.out}")
