#!/usr/bin/env python3
"""Runs the bench's key mix at many seeds, writes every figure to a CSV and prints the lowest of each workload with
the floor that the rule below gives it. Without --program it reads the CSV of an earlier draw instead.

    scripts/keymix_draw.py CSV [--program PROGRAM] [--draw keymix:1-1000 --draw keysets:1-50] [--jobs 4]
"""

import argparse
import csv
import json
import math
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fractions import Fraction
from pathlib import Path

KEYMIX_LINE = re.compile(r"^KEYMIX (quad|lane) (\d+) keys at BINS (\d+): (\d+) records in cycles (\d+) to (\d+), "
                         r"(\d+) chunks spilled in the window, floor ([\d.]+)$", re.M)
FLOOR_MISS = re.compile(r"^BENCH FAIL .*: \d+ of 10 keymix figures below their floors", re.M)
WORKLOADS = 10
SECONDS = 120


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds.extend(range(int(low), int(high or low) + 1))
    return seeds


def rule_floor(figures):
    """The lowest figure less twice the spread's standard deviation, at least 0.01, rounded down to 0.01."""
    lowest = min(Fraction(row["records"], row["cycles"]) for row in figures)
    deviation = statistics.pstdev(row["records_per_cycle"] for row in figures)
    margin = max(2 * Fraction(deviation).limit_denominator(10 ** 6), Fraction(1, 100))
    return math.floor((lowest - margin) * 100) / 100, deviation


def run(program, test, seed, period):
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", program, "+verilator+seed+1",
               f"+test={test}", f"+seed={seed}", f"+period_ns={period:g}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, errors="replace", timeout=SECONDS)
    except subprocess.TimeoutExpired:
        return test, seed, [], f"no end within {SECONDS} s"
    log = done.stdout + done.stderr
    rows = []
    for match in KEYMIX_LINE.finditer(log):
        mode, keys, bins, records, first, last, chunks, floor = match.groups()
        cycles = int(last) - int(first) + 1
        rows.append({"bins": int(bins), "test": test, "seed": seed, "workload": f"{mode}{keys}",
                     "records": int(records), "cycles": cycles, "records_per_cycle": int(records) / cycles,
                     "chunks": int(chunks), "floor": float(floor)})

    # A floor miss is a result; anything else that stops the run is not.
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE ", "SIGNOFF "))]
    last_line = lines[-1] if lines else ""
    if len(rows) != WORKLOADS:
        return test, seed, rows, f"{len(rows)} key mix figures, exit {done.returncode}: {last_line}"
    if last_line == "BENCH PASS" and "BENCH FAIL" not in log:
        return test, seed, rows, ""
    if FLOOR_MISS.search(log) and log.count("BENCH FAIL") == 1:
        return test, seed, rows, ""
    return test, seed, rows, f"exit {done.returncode}: {last_line}"


def read_rows(path):
    rows = []
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            row.update({name: int(row[name]) for name in ("bins", "seed", "records", "cycles", "chunks")})
            row.update(records_per_cycle=row["records"] / row["cycles"], floor=float(row["floor"]))
            rows.append(row)
    return rows


def summary(rows):
    print(f"{'workload':10} {'draws':>5} {'lowest':>7} {'run':>12} {'highest':>7} {'mean':>7} {'sd':>7} "
          f"{'floor':>6} {'below':>5} {'rule':>5}")
    for workload in dict.fromkeys(row["workload"] for row in rows):
        figures = [row for row in rows if row["workload"] == workload]
        lowest = min(figures, key=lambda row: row["records_per_cycle"])
        highest = max(row["records_per_cycle"] for row in figures)
        mean = sum(row["records_per_cycle"] for row in figures) / len(figures)
        below = sum(row["records"] * 1000 < round(row["floor"] * 1000) * row["cycles"] for row in figures)
        floor, deviation = rule_floor(figures)
        where = f"{lowest['test']} {lowest['seed']}"
        print(f"{workload:10} {len(figures):5} {lowest['records_per_cycle']:7.4f} {where:>12} {highest:7.4f} "
              f"{mean:7.4f} {deviation:7.4f} {figures[0]['floor']:6.3f} {below:5} {floor:5.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--program", help="the built bench; without it the CSV is read, not written")
    parser.add_argument("--draw", action="append", metavar="TEST:SEEDS",
                        help="keymix or keysets and a seed list such as 1-1000; keymix:1-1000 and keysets:1-50 unless given")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not args.program:
        rows = read_rows(args.csv)
        summary(rows)
        return 0 if rows else 1

    design = json.loads((Path(__file__).resolve().parent.parent / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = []
    for draw in args.draw or ["keymix:1-1000", "keysets:1-50"]:
        test, _, seeds = draw.partition(":")
        if test not in ("keymix", "keysets") or not seeds:
            parser.error(f"{draw}: not TEST:SEEDS with keymix or keysets")
        runs.extend((test, seed) for seed in seed_list(seeds))
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.program, job[0], job[1], period), runs))

    rows = [row for _, _, found, _ in results for row in found]
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]) if rows else ["seed"])
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "records_per_cycle": f"{row['records_per_cycle']:.4f}"})
    summary(rows)

    errors = [(test, seed, error) for test, seed, _, error in results if error]
    for test, seed, error in errors:
        print(f"keymix_draw: {test} seed {seed}: {error}")
    print(f"keymix_draw: {len(runs) - len(errors)} of {len(runs)} runs gave their figures")
    return 1 if errors or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
