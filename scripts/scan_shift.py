#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

# Inputs held during shift, and the clocks, which run together at the shift period
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "reg_rst_n")
CLOCKS = ("clk", "reg_clk")
VTS = ("LVT", "RVT", "SLVT")

# Loads whose flip-flop contents are compared with the chain lists. A flop in
# the wrong place still holds the right bit with a chance of one half at each
# load, so several loads are compared.
LOADS = 16

# Shortest overlap accepted when the output is matched against the input
WINDOW = 256

started = time.monotonic()


def progress(message):
    print(f"scan-shift: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"scan-shift: error: {message}", flush=True)
    sys.exit(1)


def run(command, log, limit, what, **options):
    # Run a tool into its log, failing on a missing tool, an error or a time-out
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {limit} s, see {log}")
    if result.returncode:
        fail(f"{what} failed, see {log}")


def escaped(name):
    # Verilog form of an instance name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def port_index(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        fail(f"scan port '{port}' is not a bit of scan_in or scan_out")
    return int(match.group(1))


def read_chain_list(path):
    # Database names escape the brackets, and the netlist does not
    chains = []
    if not Path(path).is_file():
        fail(f"no chain list {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) != 5 or not fields[4].isdigit():
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                chains.append({"in": fields[1], "out": fields[2], "clock": fields[3],
                               "listed": int(fields[4]), "flops": []})
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", fields[0]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["listed"]:
            fail(f"{path}: chain {chain['in']} gives {chain['listed']} flip-flops and lists {len(chain['flops'])}")
    return chains


def read_settings(level):
    # The design's name and the chains that run through a hardened block, as
    # the flow's settings give them
    script = (f"source flow/asap7.tcl\nsource flow/{level}.cfg.tcl\nputs $design(top)\n"
              "if {[info exists scan(block_chains)]} {foreach chain $scan(block_chains) {puts [join $chain { }]}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot read design(top) and scan(block_chains) of flow/{level}.cfg.tcl: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if not lines or len(lines[0].split()) != 1:
        fail(f"cannot read design(top) of flow/{level}.cfg.tcl")
    chains = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            fail(f"cannot read block chain '{line}' of flow/{level}.cfg.tcl")
        chains.append(fields)
    return lines[0].strip(), chains


def read_netlist(path):
    # Return the module's name, its ports and its instances by name
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+?)\s*;", text, re.M):
        ports.append((direction, int(width) + 1 if width else 1, name))
    instances = {}
    for master, name, connections in re.findall(r"^ (\w+) (\\\S+ |\w+)\s*\(([^;]*?)\);", text, re.M | re.S):
        instances[name.strip().lstrip("\\")] = (master, connections)
    return modules[0], ports, instances


def expected_chains(args, block_chains):
    chains = read_chain_list(args.chains)
    for chain in chains:
        chain["paths"] = [escaped(flop) for flop in chain["flops"]]
    if block_chains:
        if not args.tile_chains:
            fail(f"{args.level} has chains through blocks, give --tile-chains")
        tile = {chain["in"]: chain for chain in read_chain_list(args.tile_chains)}
        for top_in, top_out, instance, block_in, block_out in block_chains:
            inner = tile.get(block_in)
            if inner is None or inner["out"] != block_out:
                fail(f"{args.tile_chains} has no chain from {block_in} to {block_out}")
            chains.append({"in": top_in, "out": top_out, "clock": inner["clock"], "listed": inner["listed"],
                           "flops": [f"{instance}/{flop}" for flop in inner["flops"]],
                           "paths": [escaped(instance) + "." + escaped(flop) for flop in inner["flops"]],
                           "instance": instance, "inner": inner["flops"]})
    for chain in chains:
        chain["index"] = port_index(chain["in"])
        if port_index(chain["out"]) != chain["index"]:
            fail(f"chain {chain['in']} ends on {chain['out']}, another chain's output")
    chains.sort(key=lambda chain: chain["index"])
    return chains


def check_netlists(chains, top_instances, tile_instances):
    # Every listed flop must be a scan flop of the netlist, and every flop must be on a chain
    problems = {}
    listed = set()
    for chain in chains:
        for position, flop in enumerate(chain.get("inner", chain["flops"])):
            instances = tile_instances if "instance" in chain else top_instances
            master = instances.get(flop, (None,))[0]
            if master is None or not master.startswith("SDFH"):
                found = "absent" if master is None else f"a {master}"
                problems.setdefault(chain["index"], f"missing flop: position {position}, {chain['flops'][position]}, is {found}")
            listed.add(chain["flops"][position])
    sequential = re.compile(r"^(SDF|DFF|DHL|DLL)")
    flops = [name for name, (master, _) in top_instances.items() if sequential.match(master)]
    if tile_instances is not None:
        instances = sorted({chain["instance"] for chain in chains if "instance" in chain})
        tile_flops = [name for name, (master, _) in tile_instances.items() if sequential.match(master)]
        flops += [f"{instance}/{name}" for instance in instances for name in tile_flops]
    unchained = [name for name in flops if name not in listed]
    return problems, len(flops), unchained


def liberty_cell(libraries, master):
    # Return the text of one cell's group in its Vt's sequential library
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
    sequential = next(path for path in libraries if f"_SEQ_{vt}_" in path)
    text = Path(sequential).read_text()
    if f"cell ({master})" not in text:
        fail(f"{sequential} has no cell {master}")
    body = text[text.index(f"cell ({master})") + 1:]
    return body[:body.index("cell (")] if "cell (" in body else body


def write_models(work, masters, log):
    # Combinational cells from the kit's Liberty through yosys
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = []
    for vt in VTS:
        found = sorted(kit.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
        if len(found) != 5:
            fail(f"expected five {vt} Liberty files at TT in {kit}, found {len(found)}")
        libraries += [str(path) for path in found]
    macros = sorted(master for master in masters if master.startswith("fakeram"))
    macro_libraries = [str(kit / f"{master}.lib") for master in macros]
    for library in macro_libraries:
        if not Path(library).exists():
            fail(f"no Liberty view {library} for the macro stub")

    # Stub the SRAMs with their outputs at 0, since they are off every chain
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script.append("delete =SDFH*")
    if macros:
        script += [f"read_liberty -lib {' '.join(macro_libraries)}",
                   f"setattr -mod -unset blackbox {' '.join('=' + macro for macro in macros)}",
                   "setundef -undriven -zero"]
    script.append(f"write_verilog -noattr {work}/cells.v")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], log, 300, "yosys")
    defined = set(re.findall(r"^module\s+(\S+)\(", (work / "cells.v").read_text(), re.M))
    models = []

    # Write the scan flops as a multiplexer on SE, after checking the form
    # against the Liberty's next_state. Yosys writes the same function as a sum
    # of products, in which Verilator cannot drop the D logic with SE tied high.
    for master in sorted(master for master in masters if master.startswith("SDFH")):
        body = liberty_cell(libraries, master)
        state = re.search(r"ff \((\w+),\s*\w+\)\s*\{[^}]*?clocked_on : \"CLK\";[^}]*?next_state : \"([^\"]*)\"", body)
        output = re.search(r"pin \(QN\)\s*\{[^}]*?function : \"(\w+)\"", body)
        if not state or not output or output.group(1) != state.group(1):
            fail(f"{master} in the Liberty is not a rising-edge flop with QN from its state")
        expression = state.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ")
        for bits in range(8):
            values = {"D": bits & 1, "SE": bits >> 1 & 1, "SI": bits >> 2 & 1}
            if bool(eval(expression, {}, values)) != (not (values["SI"] if values["SE"] else values["D"])):
                fail(f"{master} next_state '{state.group(2)}' is not the inverse of SE ? SI : D")
        models.append(f"module {master} (input CLK, input D, input SE, input SI, output QN);\n"
                      "  reg IQN;\n"
                      "  always @(posedge CLK) IQN <= SE ? !SI : !D;\n"
                      "  assign QN = IQN;\n"
                      "endmodule\n")
        defined.add(master)

    # Model the clock gates after their Liberty statetable: the enable latch
    # is open while CLK is low, and SE forces it
    for master in sorted(master for master in masters if master.startswith("ICG")):
        body = liberty_cell(libraries, master)
        if "latch_posedge_precontrol" not in body or 'state_function : "CLK & IQ"' not in body:
            fail(f"{master} is not the clock gate that the model assumes")
        models.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                      "  reg IQ;\n"
                      "  always_latch if (!CLK) IQ = ENA | SE;\n"
                      "  assign GCLK = CLK & IQ;\n"
                      "endmodule\n")
        defined.add(master)
    (work / "sequential.v").write_text("\n".join(models))
    return defined


def write_bench(work, module, ports, chains, cycles, problems):
    width = next((width for direction, width, name in ports if name == "scan_in" and direction == "input"), 0)
    if not width:
        fail(f"{module} has no scan_in port")
    clocks = [name for _, _, name in ports if name in CLOCKS]
    if "clk" not in clocks:
        fail(f"{module} has no clk port")

    # Tie the controls and resets, and every other input at 0. Constants let
    # Verilator drop the functional logic, which shift never selects.
    lines = ["module scan_shift_tb;", ""]
    for direction, size, name in ports:
        declaration = f"[{size - 1}:0] {escaped(name)}" if size > 1 else escaped(name)
        if direction != "input" or name == "scan_in" or name in clocks:
            lines.append(f"  logic {declaration};")
        else:
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"  wire {declaration} = {value};")
    lines += ["", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];", "  int fd;", ""]
    lines.append(f"  {module} dut (" + ",".join(f"\n    .{escaped(name)}({escaped(name)})" for _, _, name in ports) + ");")
    lines += ["", "  // Write each chain's flip-flops, first after scan_in on the left", "  task automatic write_states();"]
    for chain in chains:
        if chain["index"] in problems:
            continue
        references = ", ".join(f"dut.{path}.QN" for path in chain["paths"])
        lines.append(f'    $fwrite(fd, "state {chain["index"]} %b\\n", {{{references}}});')
    lines += ["  endtask", ""]

    # Shift, sampling scan_out before each rising edge
    lines += ["  initial begin",
              '    fd = $fopen("shift.txt", "w");',
              '    $readmemb("pattern.txt", pattern);',
              "    " + " ".join(f"{name} = 1'b0;" for name in clocks),
              f"    for (int t = 0; t <= {cycles}; t++) begin",
              f"      if (t < {cycles}) scan_in = pattern[t];",
              "      #5;",
              '      $fwrite(fd, "out %b\\n", scan_out);',
              f"      if (t > {cycles - LOADS}) write_states();",
              "      " + " ".join(f"{name} = 1'b1;" for name in clocks),
              "      #5;",
              "      " + " ".join(f"{name} = 1'b0;" for name in clocks),
              "    end",
              '    $fwrite(fd, "done\\n");',
              "    $fclose(fd);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines))
    return width


def matches(output, inputs, cycles, lag):
    # Polarities for which output[t] equals inputs[t - lag] over the overlap
    window = cycles - lag
    mask = (1 << window) - 1
    difference = ((output >> lag) & mask) ^ (inputs & mask)
    return [polarity for polarity, value in ((0, 0), (1, mask)) if difference == value]


def analyse(chain, inputs, outputs, states, cycles, width):
    index = chain["index"]
    found = []
    for lag in range(0, cycles - WINDOW + 1):
        found += [(lag, polarity) for polarity in matches(outputs[index], inputs[index], cycles, lag)]
        if found:
            break
    listed = chain["listed"]
    expected_polarity = listed % 2
    result = {"found": None, "polarity": None, "wrong": None}
    if not found:
        tail = (outputs[index] >> (cycles // 2)) & ((1 << (cycles - cycles // 2)) - 1)
        if tail in (0, (1 << (cycles - cycles // 2)) - 1):
            return result | {"reason": f"broken: scan_out stuck at {1 if tail else 0}"}
        for other in range(width):
            if other != index and any(matches(outputs[index], inputs[other], cycles, lag)
                                      for lag in range(0, cycles - WINDOW + 1)):
                return result | {"reason": f"broken: scan_out shifts the data of scan_in[{other}]"}
        return result | {"reason": f"broken: no delay of 0 to {cycles - WINDOW} cycles reproduces scan_in"}
    lag, polarity = found[0]
    result |= {"found": lag, "polarity": polarity}

    # Each SDFH stores the inverse of SI and drives QN from it, so after t shifts
    # flop i holds bit t - 1 - i of the input, inverted i + 1 times, and a chain
    # of odd length inverts
    wrong = []
    for cycle, bits in states:
        if len(bits) != listed:
            return result | {"reason": f"bench error: {len(bits)} states read for {listed} flip-flops"}
        for position, bit in enumerate(bits):
            expected = ((inputs[index] >> (cycle - 1 - position)) & 1) ^ ((position + 1) & 1)
            if int(bit) != expected and position not in wrong:
                wrong.append(position)
    result["wrong"] = len(wrong)
    if lag < listed:
        return result | {"reason": f"too short: {lag} stages shift, {listed} listed"}
    if lag > listed:
        return result | {"reason": f"too long: {lag} stages shift, {listed} listed"}
    if polarity != expected_polarity:
        return result | {"reason": "wrong data: scan_out is " + ("inverted" if polarity else "not inverted")
                         + f" after {listed} inverting stages"}
    if wrong:
        first = min(wrong)
        return result | {"reason": f"order: {len(wrong)} flip-flops hold another position's bit, first at {first} ({chain['flops'][first]})"}
    return result | {"reason": None}


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a gate netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--tile-netlist", help="netlist of the hardened block, for a level that holds it")
    parser.add_argument("--tile-chains", help="the block's scan_chains.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.txt", "pattern.txt"):
        (work / stale).unlink(missing_ok=True)

    # Read the chain lists and the netlists
    design, block_chains = read_settings(args.level)
    chains = expected_chains(args, block_chains)
    progress(f"{len(chains)} chains expected for {args.level}, {sum(chain['listed'] for chain in chains)} flip-flops")
    module, ports, top_instances = read_netlist(args.netlist)
    if module != design:
        fail(f"{args.netlist} holds module {module}, not {design}")
    masters = {master for master, _ in top_instances.values()}
    sources = [args.netlist]
    tile_instances = None
    if any("instance" in chain for chain in chains):
        if not args.tile_netlist:
            fail(f"{args.level} holds hardened blocks, give --tile-netlist")
        block, _, tile_instances = read_netlist(args.tile_netlist)
        if block not in masters:
            fail(f"{args.tile_netlist} holds {block}, which {args.netlist} does not use")
        masters |= {master for master, _ in tile_instances.values()}
        masters.discard(block)
        sources.insert(0, args.tile_netlist)
    progress(f"read {args.netlist}: {len(top_instances)} instances"
             + (f", block {args.tile_netlist}: {len(tile_instances)} instances" if tile_instances else ""))
    problems, flop_count, unchained = check_netlists(chains, top_instances, tile_instances)
    width = next((size for direction, size, name in ports if name == "scan_in"), 0)
    if width != len(chains):
        fail(f"{module} has {width} scan inputs and the lists give {len(chains)} chains")

    # Build the models and the bench
    progress("writing cell models from the Liberty")
    defined = write_models(work, masters, work / "cells.log")

    # Give the tap cells, which have no signal pins, empty modules
    physical = []
    everything = list(top_instances.values()) + list((tile_instances or {}).values())
    for master in sorted(masters - defined):
        if any(cell == master and connections.strip() for cell, connections in everything):
            fail(f"no model for {master}")
        physical.append(f"module {master};\nendmodule\n")
    (work / "physical.v").write_text("\n".join(physical))

    # Inline the hardened block, which Verilator would keep apart, so that the
    # tied controls reach its cells and its functional logic is dropped too
    control = ["`verilator_config"]
    if tile_instances is not None:
        control.append(f'inline -module "{block}"')
    (work / "control.vlt").write_text("\n".join(control) + "\n")

    longest = max(chain["listed"] for chain in chains)
    cycles = 2 * longest + 2 * WINDOW
    write_bench(work, module, ports, chains, cycles, problems)
    generator = random.Random(args.seed)
    inputs = [generator.getrandbits(cycles) for _ in chains]
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str((inputs[index] >> cycle) & 1) for index in reversed(range(width))) + "\n")

    # Compile the C++ unoptimized, which builds three times faster, because the
    # few thousand shift cycles then take only seconds
    progress(f"verilating {' and '.join(sources)}")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
               str(work / "control.vlt"), str(work / "cells.v"), str(work / "sequential.v"), str(work / "physical.v"),
               *sources, str(work / "scan_shift_tb.sv")]
    run(command, work / "verilate.log", 1800, "Verilator")

    # Shift, with the flip-flops' power-up state random
    progress(f"shifting {cycles} cycles through {len(chains)} chains")
    run([str((work / "obj/scan_shift_tb").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        work / "simulate.log", 600, "the simulation", cwd=work)
    outputs = [0] * width
    states = {index: [] for index in range(width)}
    cycle = 0
    done = False
    with open(work / "shift.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "out" and len(fields) == 2 and len(fields[1]) == width:
                for index, bit in enumerate(reversed(fields[1])):
                    if bit not in "01":
                        fail(f"scan_out[{index}] is {bit} in cycle {cycle}")
                    outputs[index] |= int(bit) << cycle
                cycle += 1
            elif fields[0] == "state" and len(fields) == 3:
                states[int(fields[1])].append((cycle - 1, fields[2]))
            elif fields == ["done"]:
                done = True
            else:
                fail(f"cannot read '{line.strip()[:80]}' in {work / 'shift.txt'}")
    if not done or cycle != cycles + 1:
        fail(f"the simulation stopped after {cycle} of {cycles + 1} cycles")

    # Judge each chain
    rows = []
    passed = 0
    for chain in chains:
        result = analyse(chain, inputs, outputs, states[chain["index"]], cycles, width)
        if chain["index"] in problems:
            result |= {"reason": problems[chain["index"]], "wrong": None}
        passed += result["reason"] is None
        rows.append((chain, result))
        verdict = "PASS" if result["reason"] is None else "FAIL  " + result["reason"]
        progress(f"{chain['in']} to {chain['out']}: {verdict}")

    # Report
    lines = [f"Scan shift of {args.level}", "",
             f"netlist    {args.netlist}"]
    if tile_instances is not None:
        lines.append(f"block      {args.tile_netlist}")
    lines += [f"lists      {args.chains}" + (f", {args.tile_chains}" if args.tile_chains else ""),
              f"pattern    {cycles} random bits a chain, seed {args.seed}; contents compared after the last {LOADS} shifts",
              "mode       scan_en = 1, test_mode = 1, resets held inactive, other inputs 0", "",
              f"{'chain':<28} {'clock':<8} {'listed':>6} {'shifted':>7} {'scan_out':<12} {'misplaced':>9}  result"]
    for chain, result in rows:
        name = f"{chain['in']} to {chain['out']}"
        shifted = "-" if result["found"] is None else str(result["found"])
        polarity = "-" if result["polarity"] is None else ("inverted" if result["polarity"] else "true")
        wrong = "-" if result["wrong"] is None else str(result["wrong"])
        verdict = "PASS" if result["reason"] is None else "FAIL  " + result["reason"]
        lines.append(f"{name:<28} {chain['clock']:<8} {chain['listed']:>6} {shifted:>7} {polarity:<12} {wrong:>9}  {verdict}")
    lines += ["", f"flip-flops in the netlist: {flop_count}, off every chain: {len(unchained)}"
              + (f" (first {', '.join(unchained[:5])})  FAIL" if unchained else "")]
    lines.append(f"scan-shift: {passed} of {len(chains)} chains passed")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    progress(f"report in {args.report}")
    print(lines[-1], flush=True)
    if unchained:
        print(f"scan-shift: flip-flops on no chain: {len(unchained)}", flush=True)
    sys.exit(0 if passed == len(chains) and not unchained else 1)


if __name__ == "__main__":
    main()
