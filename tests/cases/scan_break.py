#!/usr/bin/env python3
# Copy of the ska netlist with one scan chain broken

import argparse
import importlib.util
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(PROJECT, "scripts", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)


def statement_of(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        sys.exit(f"scan_break: {name} is not in the netlist")
    return start, text.index(";", start)


def scan_input(text, name):
    start, end = statement_of(text, name)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    return match.start(1), match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["tie", "swap"], required=True)
    options = parser.parse_args()

    ports, instances, aliases = scan_shift.read_netlist(options.netlist)
    masters = {master for master, _, _ in instances}
    cells = {}
    for path in scan_shift.liberty_files()[1]:
        scan_shift.read_liberty(path, masters, cells)
    chains = scan_shift.trace_chains(ports, instances, aliases, cells)
    with open(options.netlist) as source:
        text = source.read()

    first = chains[0]["stages"]
    first_stage = first[len(first) // 2]
    if options.mode == "tie":
        # SI of a stage in the middle of chain 0 tied low
        start, end, net = scan_input(text, first_stage)
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan_break: chain 0 stage {len(first) // 2} ({first_stage}) SI {net} tied to 1'b0")
    else:
        # stages in the middle of chains 0 and 1 exchange their SI nets
        second = chains[1]["stages"]
        second_stage = second[len(second) // 2]
        edits = [scan_input(text, first_stage), scan_input(text, second_stage)]
        replacements = [edits[1][2], edits[0][2]]
        for (start, end, _), net in sorted(zip(edits, replacements), reverse=True):
            text = text[:start] + net + text[end:]
        print(f"scan_break: {first_stage} on chain 0 and {second_stage} on chain 1 swapped SI nets "
              f"{edits[0][2]} and {edits[1][2]}")

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
