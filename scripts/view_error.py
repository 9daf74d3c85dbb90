#!/usr/bin/env python3
"""Error of the top's own timing views against flat timing.

Reads the port slacks that scripts/view_error.tcl wrote on the flat side and
on the view side at the slow and the fast corner, and the views' clock tree
paths, and writes one report: for each group of ports, the worst setup slack
at the slow corner and the worst hold slack at the fast corner on each side,
and how far the view is from flat (view minus flat: a positive figure is an
optimistic view). The report fails when an input is missing, a line doesn't
parse, a side lacks its last line, or the two sides don't list the same
ports with the same directions.
"""

import argparse
import re
import sys

PORT = re.compile(r"^port (\S+) (input|output) setup (\S+) hold (\S+)$")
SINKS = re.compile(r"^sinks clk (rise|fall) (\d+) min (-?[0-9.]+) max (-?[0-9.]+)$")
HEADER = re.compile(r"^side (flat|view) corner (slow|fast)$")
TREE = re.compile(
    r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*"
    r"cell_rise\(scalar\)\s*\{\s*values\(\"(-?[0-9.]+)\"\);\s*\}\s*"
    r"cell_fall\(scalar\)\s*\{\s*values\(\"(-?[0-9.]+)\"\);")


class Bad(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Bad(f"{where}: '{text}' is not a slack") from None


def read_side(path, side, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}") from None
    if not lines or lines[-1] != "end":
        raise Bad(f"{path}: no last line 'end', so the session stopped early")
    match = HEADER.match(lines[0])
    if not match or match.groups() != (side, corner):
        raise Bad(f"{path}: first line is not 'side {side} corner {corner}'")
    ports = {}
    sinks = {}
    for number_, line in enumerate(lines[1:-1], start=2):
        where = f"{path} line {number_}"
        if m := PORT.match(line):
            name, direction, setup, hold = m.groups()
            if name in ports:
                raise Bad(f"{where}: port {name} listed twice")
            ports[name] = (direction, number(setup, where), number(hold, where))
        elif m := SINKS.match(line):
            sinks[m.group(1)] = (int(m.group(2)), float(m.group(3)), float(m.group(4)))
        else:
            raise Bad(f"{where}: unparsed line '{line}'")
    if not ports:
        raise Bad(f"{path}: no port lines")
    if side == "flat" and set(sinks) != {"rise"}:
        raise Bad(f"{path}: no clock sink line for the rising edge")
    return ports, sinks


def read_tree(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}") from None
    match = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n\s{4}\}', text, re.S)
    if not match:
        raise Bad(f"{path}: no pin clk")
    found = {}
    for kind, rise, fall in TREE.findall(match.group(1)):
        found.setdefault(kind, (float(rise), float(fall)))
    if set(found) != {"min", "max"}:
        raise Bad(f"{path}: pin clk lacks a min or max clock tree path")
    return found


def read_bounded(path):
    """Ports whose budget is a bound from the port without clock latency."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}") from None
    return set(re.findall(
        r"^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\S+)\]",
        text, re.M))


def group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for side in ("flat", "view"):
        for corner in ("slow", "fast"):
            parser.add_argument(f"--{side}-{corner}", required=True)
    parser.add_argument("--lib-slow", required=True)
    parser.add_argument("--lib-fast", required=True)
    parser.add_argument("--sdc", required=True, help="the views' constraints")
    parser.add_argument("--run", required=True, help="the run whose databases were read")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        data = {}
        for side in ("flat", "view"):
            for corner in ("slow", "fast"):
                data[side, corner] = read_side(getattr(args, f"{side}_{corner}"), side, corner)
        names = set(data["flat", "slow"][0])
        for key, (ports, _) in data.items():
            if set(ports) != names:
                missing = sorted(names ^ set(ports))[:5]
                raise Bad(f"the {key[0]} side at {key[1]} lists other ports: {' '.join(missing)}")
            for name, (direction, _, _) in ports.items():
                if direction != data["flat", "slow"][0][name][0]:
                    raise Bad(f"port {name} is an {direction} on the {key[0]} side at {key[1]}")
        trees = {"slow": read_tree(args.lib_slow), "fast": read_tree(args.lib_fast)}
        bounded = read_bounded(args.sdc)
        if not bounded <= names:
            raise Bad(f"{args.sdc} bounds ports that the sessions don't list: {' '.join(sorted(bounded - names))}")
    except Bad as error:
        print(f"view-error: FAIL {error}")
        return 1

    groups = {}
    for name in sorted(names):
        groups.setdefault(group(name), []).append(name)

    out = []
    out.append("Timing views of the top against flat timing")
    out.append("")
    out.append(f"Run: {args.run}. Written by scripts/view_error.py from sessions of")
    out.append("scripts/view_error.tcl: flat (top and tile netlists with every parasitics file)")
    out.append("and view (the top's Liberty view of the corner in a wrapper), both on the")
    out.append("views' constraints with the scan controls free, no derates, and the port")
    out.append("budgets counted from the clock ports. Slack in ps; error = view - flat, so a")
    out.append("positive error is a view more optimistic than flat timing. With the budgets")
    out.append("counted from the clock ports, these slacks serve the comparison only and are")
    out.append("not the block's sign-off slacks.")
    out.append("")
    out.append(f"{'ports':<18} {'dir':<6} {'n':>3} {'setup SS flat':>14} {'view':>8} {'error':>7}"
               f" {'hold FF flat':>13} {'view':>8} {'error':>7}")
    worst_error = {"setup": None, "hold": None}
    for key in sorted(groups, key=lambda k: (data['flat', 'slow'][0][groups[k][0]][0], k)):
        members = groups[key]
        direction = data["flat", "slow"][0][members[0]][0]
        row = [f"{key:<18} {direction:<6} {len(members):>3}"]
        for check, corner, index, width in (("setup", "slow", 1, 14), ("hold", "fast", 2, 13)):
            flat = worst(data["flat", corner][0][m][index] for m in members)
            view = worst(data["view", corner][0][m][index] for m in members)
            errors = [data["view", corner][0][m][index] - data["flat", corner][0][m][index]
                      for m in members
                      if data["view", corner][0][m][index] is not None
                      and data["flat", corner][0][m][index] is not None]
            if (flat is None) != (view is None):
                print(f"view-error: FAIL {key} has a {check} path on one side only")
                return 1
            error = max(errors) if errors else None
            if key in bounded:
                pass
            elif error is not None and (worst_error[check] is None or error > worst_error[check][0]):
                worst_error[check] = (error, key)
            row.append(f"{fmt(flat):>{width}} {fmt(view):>8} {('none' if error is None else f'{error:+.1f}'):>7}")
        out.append(" ".join(row))
    out.append("")
    out.append("Largest error of a single port (view - flat), the ports bounded without")
    out.append(f"clock latency aside ({', '.join(sorted(bounded)) or 'none'}): a Liberty setup arc holds")
    out.append("the block's clock latency, which such a bound leaves out on the flat side only")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        if worst_error[check] is None:
            print(f"view-error: FAIL no {check} path on either side")
            return 1
        error, key = worst_error[check]
        out.append(f"  {check} at {corner}: {error:+.1f} ps ({key})")
    out.append("")
    out.append("Clock tree path of clk, rising edge: the view's Liberty against the flat")
    out.append("sinks' arrivals (every register clock pin of clk, the tiles' flip-flops and")
    out.append("the SRAMs included)")
    out.append(f"  {'corner':<7} {'view min':>9} {'flat min':>9} {'view max':>9} {'flat max':>9}")
    for corner in ("slow", "fast"):
        count, early, late = data["flat", corner][1]["rise"]
        out.append(f"  {corner:<7} {trees[corner]['min'][0]:>9.1f} {early:>9.1f}"
                   f" {trees[corner]['max'][0]:>9.1f} {late:>9.1f}")
    out.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))
    print(f"view-error: {args.report} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
