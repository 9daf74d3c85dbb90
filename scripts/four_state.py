#!/usr/bin/env python3
# Four-state reset run

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/cases/four_state_tb.sv"
SRAM_MODELS = ROOT / "tests/cases/four_state_sram.v"

# Control outputs: name, sampling clock, first cycle that must be known.
# Both top resets are low from the start, and the specification lets the ports
# change for 6 clk cycles after rst_n falls and 4 reg_clk cycles after
# reg_rst_n falls. The tile must be known by the end of its 16-cycle reset.
CHECKED = {
    "aic_tile": [
        ("sum_out_valid", "clk", 16),
    ],
    "aic_top": [
        ("pix_ready", "clk", 6),
        ("img_valid", "clk", 6),
        ("reg_ack", "reg_clk", 4),
    ],
}

# Outputs left out, and why. The top has no interrupt or error output, since
# STATUS and ERROR are read over the register port.
LEFT_OUT = {
    "aic_tile": {
        "sum_out": "data, meaningful only while sum_out_valid is high",
        "scan_out": "scan data, not defined in mode func",
    },
    "aic_top": {
        "img_data": "data, meaningful only while img_valid is high",
        "reg_rdata": "data, meaningful only while reg_ack is high",
        "scan_out": "scan data, not defined in mode func",
    },
}

RESETS = {"aic_tile": ["rst_n"], "aic_top": ["rst_n", "reg_rst_n"]}

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]


def say(message):
    print(f"four-state: {message}", flush=True)


def output_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        return None
    end = text.index("endmodule", start.end())
    ports = {}
    for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[start.end():end], re.M):
        ports[name] = width.strip()
    return ports


def icarus_module(match):
    # Drive the delayed inputs of the timing checks from the pins and drop the
    # checks. Icarus 12 leaves those nets undriven, so every flop would stay X.
    module = match.group(0)
    timing = "".join(re.findall(r"^\s*specify\b.*?^\s*endspecify\b", module, re.M | re.S))
    if not timing:
        return module
    ports = set(re.split(r"[\s,]+", re.search(r"module\s+\w+\s*\(([^)]*)\)", module).group(1)))
    delayed = sorted({name for name in re.findall(r"\bdelayed_(\w+)", timing) if name in ports})
    module = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", module, flags=re.M | re.S)
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return module[:-len("endmodule")] + assigns + "endmodule"


def write_cell_models(kit, path):
    # Copy the kit's RVT models once for each Vt, since the models differ only
    # in the suffix. Every flop and latch output gets 10 ps, because the kit
    # models have none and a zero-delay flop behind a deeper branch of the
    # clock tree would race the flops that feed it.
    sources = []
    for name in KIT_MODELS:
        source = kit / name
        if not source.is_file():
            raise FileNotFoundError(f"no cell model {source}")
        text = re.sub(r"^module\b.*?^endmodule", icarus_module, source.read_text(), flags=re.M | re.S)
        text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
        sources.append(text)
    with path.open("w") as out:
        out.write("// Run-time copy of the ASAP7 cell models for Icarus, written by scripts/four_state.py\n")
        for suffix in VT_SUFFIXES:
            for text in sources:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
                out.write("\n")


def run(command, log, timeout):
    with log.open("w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    return None


def parse_trace(lines):
    records = {}
    releases = {}
    done = False
    unparsed = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("sample", "change") and len(fields) >= 5 and fields[2].isdigit() and fields[3] in ("reset", "idle"):
            values = dict(field.split("=", 1) for field in fields[4:] if "=" in field)
            if len(values) != len(fields) - 4:
                unparsed.append(line)
                continue
            records.setdefault(fields[1], []).append((fields[0], int(fields[2]), fields[3], values))
        elif fields[0] == "release" and len(fields) >= 3:
            releases[fields[1]] = dict(field.split("=", 1) for field in fields[2:])
        elif fields[0] == "done":
            done = True
        elif re.match(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$", line):
            continue
        else:
            unparsed.append(line)
    return records, releases, done, unparsed


def judge(name, deadline, records):
    # The first known cycle comes from the samples, while an unknown value
    # from the deadline on counts at every sample and every change
    first_known = None
    late = []
    for kind, cycle, phase, values in records:
        value = values.get(name)
        if value is None:
            return None, [(kind, cycle, phase, "missing")]
        known = re.fullmatch(r"[01]+", value) is not None
        if kind == "sample":
            if not known:
                first_known = None
            elif first_known is None:
                first_known = cycle
        if not known and cycle >= deadline:
            late.append((kind, cycle, phase, value))
    return first_known, late


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of a final netlist through reset")
    parser.add_argument("--level", required=True, choices=sorted(CHECKED))
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--tile-netlist", type=Path, help="aic_tile netlist for the top's twelve tiles")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--idle-cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    level = args.level
    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    failures = []
    notes = []
    rows = []
    left_rows = []
    timings = []

    # Inputs
    netlists = [args.netlist]
    if level == "aic_top":
        if args.tile_netlist is None:
            failures.append("the top needs --tile-netlist")
        else:
            netlists.append(args.tile_netlist)
    for path in netlists + [TESTBENCH, SRAM_MODELS]:
        if not path.is_file():
            failures.append(f"missing input {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        failures.append("FLOW_HOME is not set, so the kit's cell models cannot be found")

    # Every output is either checked or left out with a reason
    if not failures:
        ports = output_ports(args.netlist, level)
        if ports is None:
            failures.append(f"{args.netlist} holds no module {level}")
        else:
            listed = {name for name, _, _ in CHECKED[level]} | set(LEFT_OUT[level])
            for name in sorted(set(ports) - listed):
                failures.append(f"output {name} is neither checked nor left out with a reason")
            for name in sorted(listed - set(ports)):
                failures.append(f"listed output {name} is not a port of {level}")

    # Cell models
    if not failures:
        say(f"{level}: writing the cell models under {args.work}")
        cells = args.work / "cells.v"
        try:
            write_cell_models(Path(flow_home) / "platforms/asap7/verilog/stdcell", cells)
        except FileNotFoundError as error:
            failures.append(str(error))

    # Compile
    trace = args.work / "trace.txt"
    if not failures:
        program = args.work / "four_state.vvp"
        command = ["iverilog", "-g2012", "-s", "four_state_tb", "-P", f"four_state_tb.IDLE_CYCLES={args.idle_cycles}",
                   "-o", program, TESTBENCH]
        if level == "aic_top":
            command[1:1] = ["-DLEVEL_TOP"]
            command.append(SRAM_MODELS)
        command += netlists + [cells]
        say(f"{level}: compiling {' '.join(str(path) for path in netlists)}")
        start = time.time()
        error = run(command, args.work / "compile.log", args.timeout)
        timings.append(("compile", time.time() - start))
        if error:
            failures.append(f"iverilog failed ({error}), see {args.work / 'compile.log'}")

    # Simulate
    if not failures:
        say(f"{level}: simulating reset and {args.idle_cycles} idle cycles")
        start = time.time()
        error = run(["vvp", "-n", program], trace, args.timeout)
        timings.append(("simulation", time.time() - start))
        if error:
            failures.append(f"vvp failed ({error}), see {trace}")

    # Judge the trace
    if not failures:
        lines = trace.read_text().splitlines()[1:]
        records, releases, done, unparsed = parse_trace(lines)
        for line in unparsed[:5]:
            failures.append(f"unparsed trace line: {line}")
        if not done:
            failures.append("the simulation did not reach the end of the idle run")
        for reset in RESETS[level]:
            if reset in releases:
                counts = ", ".join(f"{count} {clock}" for clock, count in releases[reset].items())
                notes.append(f"{reset} released after {counts} cycles")
            else:
                failures.append(f"{reset} was never released")
        samples = {clock: [record for record in domain if record[0] == "sample"] for clock, domain in records.items()}
        idle = [record for record in samples.get("clk", []) if record[2] == "idle"]
        if len(idle) < args.idle_cycles:
            failures.append(f"only {len(idle)} idle clk samples against {args.idle_cycles}")
        for name, clock, deadline in CHECKED[level]:
            if not samples.get(clock):
                failures.append(f"{name} has no samples in {clock}")
                continue
            first_known, late = judge(name, deadline, records[clock])
            if late:
                kind, cycle, phase, value = late[0]
                failures.append(f"{name} unknown at {clock} cycle {cycle} ({kind} in {phase}, value {value}), "
                                f"required known from cycle {deadline}; {len(late)} unknown samples and changes in all")
            first = f"cycle {first_known}" if first_known is not None else "never"
            rows.append((name, clock, f"cycle {deadline}", first, str(len(late)), "FAIL" if late else "pass"))
        for name, reason in LEFT_OUT[level].items():
            final = None
            for domain in samples.values():
                if domain and name in domain[-1][3]:
                    final = domain[-1][3][name]
            if final is None:
                failures.append(f"left-out output {name} is missing from the trace")
                continue
            unknown = sum(1 for bit in final if bit not in "01")
            left_rows.append((name, reason, f"{unknown} of {len(final)} bits unknown at the end"))

    # Report
    version = []
    if shutil.which("iverilog"):
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    lines = [
        f"Four-state reset run of {level}",
        "",
        f"netlist     {' '.join(str(path) for path in netlists)}",
        f"simulator   {version[0] if version else 'iverilog not found'}",
        f"cell models ASAP7 RVT models for every Vt, 10 ps clock to output, flops start at X",
        f"inputs      scan_en = 0, test_mode = 0, data inputs X, {args.idle_cycles} idle clk cycles after the last release",
    ]
    lines += [f"reset       {note}" for note in notes]
    lines += [f"time        {stage} {seconds:.0f} s" for stage, seconds in timings]
    lines.append("")
    if rows:
        header = ("output", "clock", "known from", "first known", "unknown after", "result")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        lines.append("Checked outputs")
        for row in [header] + rows:
            lines.append("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        lines.append("")
    if left_rows:
        lines.append("Outputs not checked")
        width = max(len(row[0]) for row in left_rows)
        for name, reason, state in left_rows:
            lines.append(f"  {name.ljust(width)}  {reason} ({state})")
        lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"four-state: {'FAIL' if failures else 'PASS'}")
    args.report.write_text("\n".join(lines) + "\n")

    for failure in failures:
        say(f"{level}: FAIL {failure}")
    say(f"{level}: {'FAIL' if failures else 'PASS'}, report {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
