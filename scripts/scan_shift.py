#!/usr/bin/env python3
# Scan shift simulation of the ska netlist

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_VTS = ["RVT", "LVT", "SLVT"]


class Failure(Exception):
    pass


def run(command, log, env=None, timeout=3600):
    started = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-20:]
        print("\n".join(tail))
        raise Failure(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}")
    return time.time() - started


# Liberty

def liberty_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
            if not found:
                raise Failure(f"no {group} {vt} Liberty at SS in {lib_dir}")
            files.append(found[0])
    return lib_dir, files


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group_re = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            group = group_re.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if len(stack) == 2 and kind == "cell":
                    cell = None
                    if name in wanted:
                        cell = {"pins": {}, "ff": None, "icg": None}
                        cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind in ("pin", "bus"):
                    cell["pins"][name] = {"direction": None, "function": None}
                elif cell is not None and len(stack) == 3 and kind == "ff":
                    cell["ff"] = {"vars": [v.strip() for v in name.split(",")], "next_state": None}
                line = line[group.end():]
            attribute = attribute_re.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and key in ("direction", "function"):
                    cell["pins"][stack[2][1]][key] = value
                elif len(stack) == 3 and stack[2][0] == "ff" and key == "next_state":
                    cell["ff"]["next_state"] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"can't read Liberty function '{expression}'")
        elif token == "!":
            value = not primary()
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise Failure(f"Liberty function '{expression}' uses {token}, which has no value here")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = either()
    if position != len(tokens):
        raise Failure(f"can't read Liberty function '{expression}'")
    return result


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]


def is_scan_flop(cell):
    return cell["ff"] is not None and "SI" in cell["pins"] and "SE" in cell["pins"]


def scan_stage_inverts(master, cell, output):
    # With SE high the next state must follow SI alone, whatever D is.
    state, state_inverse = cell["ff"]["vars"][:2]
    outputs = []
    for scan_in in (False, True):
        states = set()
        for data in (False, True):
            values = {pin: False for pin in inputs_of(cell)}
            values.update({"SE": True, "SI": scan_in, "D": data})
            states.add(evaluate(cell["ff"]["next_state"], values))
        if len(states) != 1:
            raise Failure(f"{master}: with SE high the next state still depends on D")
        value = states.pop()
        outputs.append(evaluate(cell["pins"][output]["function"], {state: value, state_inverse: not value}))
    if outputs[0] == outputs[1]:
        raise Failure(f"{master}: {output} does not follow SI in shift mode")
    return outputs[0]


def buffer_inverts(master, cell, output):
    pin = inputs_of(cell)[0]
    low = evaluate(cell["pins"][output]["function"], {pin: False})
    high = evaluate(cell["pins"][output]["function"], {pin: True})
    if low == high:
        raise Failure(f"{master}: {output} does not follow {pin}")
    return low


# netlist

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){}.,;:=]")


def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
    tokens = [match.group(0) for match in TOKEN_RE.finditer(source)]
    position = 0
    ports = {}
    instances = []
    aliases = {}

    def reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            parts = []
            while tokens[position] != "}":
                parts.append(reference())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return parts
        name = token[1:] if token.startswith("\\") else token
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout"):
            position += 1
            width = 1
            if tokens[position] == "[":
                width = abs(int(tokens[position + 1]) - int(tokens[position + 3])) + 1
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    ports[name] = (token, width)
                position += 1
            position += 1
        elif token in ("wire", "supply0", "supply1"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            target = reference()
            position += 1
            aliases[target] = reference()
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    connections[pin] = None
                else:
                    connections[pin] = reference()
                position += 1
            position += 2
            instances.append((master, name, connections))
    return ports, instances, aliases


# chains

def trace_chains(ports, instances, aliases, cells):
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure("the netlist has no scan_in or scan_out port")
    chains = ports["scan_out"][1]
    if ports["scan_in"][1] != chains:
        raise Failure(f"scan_in has {ports['scan_in'][1]} bits and scan_out {chains}")

    drivers = {}
    for index, (master, name, connections) in enumerate(instances):
        for pin, net in connections.items():
            data = cells.get(master, {"pins": {}})["pins"].get(pin)
            if data and data["direction"] == "output" and isinstance(net, str):
                drivers[net] = (index, pin)

    input_bits = set()
    for port, (direction, width) in ports.items():
        if direction == "input":
            input_bits.update([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)])

    results = []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        stages = []
        inversions = 0
        visited = set()
        problem = None
        while True:
            if net in aliases:
                net = aliases[net]
                continue
            if not isinstance(net, str):
                problem = "a bus where a single net was expected"
                break
            if re.fullmatch(r"\d+'[bB][01]", net):
                problem = f"tied to {net}"
                break
            if net in input_bits:
                if net != f"scan_in[{chain}]":
                    problem = f"starts at {net}"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            index, pin = drivers[net]
            master, name, connections = instances[index]
            if index in visited:
                problem = f"loops at {name}"
                break
            visited.add(index)
            cell = cells.get(master)
            if cell is None:
                problem = f"driven by {master} {name}"
                break
            if is_scan_flop(cell):
                stages.append(name)
                inversions += scan_stage_inverts(master, cell, pin)
                net = connections.get("SI")
            elif cell["ff"] is None and cell["icg"] is None and len(inputs_of(cell)) == 1:
                inversions += buffer_inverts(master, cell, pin)
                net = connections.get(inputs_of(cell)[0])
            elif not inputs_of(cell):
                problem = f"tied off by {master} {name}"
                break
            else:
                problem = f"driven by {master} {name}"
                break
            if net is None:
                problem = f"{name} has an open input"
                break
        stages.reverse()
        results.append({"stages": stages, "invert": inversions % 2, "problem": problem})
    return results


# models

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;

  always @(CLK or ENA or SE)
    if (!CLK)
      IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule
"""


def write_models(out_dir, masters, cells, lib_dir, lib_files):
    models = os.path.join(out_dir, "cells.v")
    macro_models = os.path.join(out_dir, "macros.v")
    script = os.path.join(out_dir, "cells.ys")
    library_masters = []
    macro_libs = []
    icg_text = []
    for master in sorted(masters):
        cell = cells.get(master)
        if cell is None:
            macro_lib = os.path.join(lib_dir, master + ".lib")
            if not os.path.exists(macro_lib):
                raise Failure(f"{master} has no Liberty")
            macro_libs.append(macro_lib)
            library_masters.append(master)
        elif cell["icg"]:
            if cell["icg"] != "latch_posedge_precontrol" or set(cell["pins"]) - {"IQ"} != {"CLK", "ENA", "SE", "GCLK"}:
                raise Failure(f"{master} is a {cell['icg']} clock gate with pins {sorted(cell['pins'])}, which has no model here")
            icg_text.append(ICG_MODEL.format(name=master))
        else:
            library_masters.append(master)
    with open(script, "w") as text:
        for path in lib_files:
            text.write(f"read_liberty -ignore_miss_func {path}\n")
        text.write(f"write_verilog -noattr {models}\n")
        text.write("design -reset\n")
        for path in macro_libs:
            text.write(f"read_liberty -lib {path}\n")
        text.write(f"write_verilog -noattr -blackboxes {macro_models}\n")
    seconds = run(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"))
    defined = set()
    for path in (models, macro_models):
        with open(path) as text:
            defined.update(re.findall(r"^module\s+(\S+?)\s*\(", text.read(), flags=re.M))
    missing = sorted(set(library_masters) - defined)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    icg_models = os.path.join(out_dir, "clock_gates.v")
    with open(icg_models, "w") as text:
        text.write("\n".join(icg_text))
    return [models, macro_models, icg_models], seconds


# simulation

def simulate(simulator, out_dir, netlist, model_files, chains, spec, threads):
    tb = os.path.join(PROJECT, "tb", "ska_scan_tb.sv")
    sources = model_files + [netlist, tb]
    if simulator == "verilator":
        obj_dir = os.path.join(out_dir, "verilator")
        build = ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", obj_dir,
                 "--top-module", "ska_scan_tb", f"-GCHAINS={chains}", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "-o", "ska_scan_tb"] + sources
        simulate_command = [os.path.join(obj_dir, "ska_scan_tb"), f"+chains={spec}", "+verilator+rand+reset+2"]
    else:
        image = os.path.join(out_dir, "ska_scan_tb.vvp")
        build = ["iverilog", "-g2012", "-s", "ska_scan_tb", f"-Pska_scan_tb.CHAINS={chains}", "-o", image] + sources
        simulate_command = ["vvp", "-n", image, f"+chains={spec}"]
    build_seconds = run(build, os.path.join(out_dir, "build.log"))
    log = os.path.join(out_dir, "simulation.log")
    run_seconds = run(simulate_command, log)
    with open(log) as text:
        lines = [line.rstrip() for line in text if line.startswith("scan_tb:")]
    return lines, build_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database")
    source.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("SKA_THREADS", "4")))
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    for old in ("chains.hex", "simulation.log", "build.log", "ska_scan_tb.vvp"):
        if os.path.exists(os.path.join(out_dir, old)):
            os.remove(os.path.join(out_dir, old))

    netlist = options.netlist
    if options.database:
        netlist = os.path.join(out_dir, "ska.v")
        env = dict(os.environ, SCAN_DATABASE=os.path.abspath(options.database), SCAN_NETLIST=netlist,
                   SKA_THREADS=str(options.threads))
        seconds = run(["openroad", "-exit", "-no_init", "-threads", str(options.threads),
                       os.path.join(PROJECT, "scripts", "scan_shift.tcl")], os.path.join(out_dir, "netlist.log"), env)
        print(f"netlist: {netlist} from {options.database} ({seconds:.0f} s)")
    netlist = os.path.abspath(netlist)

    ports, instances, aliases = read_netlist(netlist)
    masters = {master for master, _, _ in instances}
    lib_dir, lib_files = liberty_files()
    cells = {}
    for path in lib_files:
        read_liberty(path, masters, cells)
    print(f"netlist: {len(instances)} instances of {len(masters)} cells")

    failures = []
    chains = trace_chains(ports, instances, aliases, cells)
    flops = [name for master, name, _ in instances if master in cells and cells[master]["ff"] is not None]
    chained = [stage for chain in chains for stage in chain["stages"]]
    if len(set(chained)) != len(chained):
        failures.append(f"{len(chained) - len(set(chained))} flops sit on more than one chain")
    outside = set(flops) - set(chained)
    if outside:
        failures.append(f"{len(outside)} of {len(flops)} flops are on no chain, for example {sorted(outside)[0]}")
    for index, chain in enumerate(chains):
        if chain["problem"]:
            failures.append(f"chain {index} is broken: {chain['problem']}")

    spec = os.path.join(out_dir, "chains.hex")
    with open(spec, "w") as text:
        for chain in chains:
            text.write(f"{(chain['invert'] << 31) | len(chain['stages']):08x}\n")

    model_files, model_seconds = write_models(out_dir, masters, cells, lib_dir, lib_files)
    print(f"models: {len(masters)} cells from Liberty and clock gate models ({model_seconds:.0f} s)")

    lines, build_seconds, run_seconds = simulate(options.simulator, out_dir, netlist, model_files,
                                                 len(chains), spec, options.threads)
    print(f"simulation: {options.simulator}, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    for line in lines:
        if "mismatch at" in line:
            print(line)

    simulated = {}
    for line in lines:
        match = re.match(r"scan_tb: chain (\d+) length (\d+), (.*), (\d+) mismatches$", line)
        if match:
            simulated[int(match.group(1))] = (match.group(3), int(match.group(4)))
    for index, chain in enumerate(chains):
        stages = chain["stages"]
        ends = f"{stages[0]} to {stages[-1]}" if stages else "no flops"
        outcome, mismatches = simulated.get(index, ("not simulated", -1))
        print(f"chain {index:2d}: {len(stages):5d} flops, {'inverting' if chain['invert'] else 'non-inverting'}, "
              f"{outcome}, {mismatches} mismatches, {ends}")
        if mismatches != 0:
            failures.append(f"chain {index}: {outcome}, {mismatches} mismatches")
    if not lines or lines[-1] != "scan_tb: PASS":
        failures.append("the simulation did not end with scan_tb: PASS")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift: {len(chains)} chains, {len(chained)} flops, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.TimeoutExpired, OSError, KeyError) as error:
        print(f"FAIL {error}")
        print("scan_shift: 0 chains, 0 flops, FAIL")
        sys.exit(1)
