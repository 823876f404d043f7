#!/usr/bin/env python3
"""Compare two timing dumps of flow/views_sdc.tcl: the project's SDC against the stand-alone one."""

import argparse
import sys

TOLERANCE_PS = 0.01


class Unreadable(Exception):
    pass


def read_dump(path):
    summary = {}
    endpoints = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "summary" and len(fields) == 4:
            summary[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "endpoint" and len(fields) == 7:
            key = (fields[1], f"{fields[2]} ({fields[3]} to {fields[4]})")
            if key in endpoints:
                raise Unreadable(f"{path}:{number}: {key[1]} listed twice")
            endpoints[key] = (fields[5], float(fields[6]))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
    for side in ("max", "min"):
        for key in ("worst", "tns", "violations", "endpoints"):
            if (side, key) not in summary:
                raise Unreadable(f"{path}: no {side} {key} line")
        listed = sum(1 for end_side, _ in endpoints if end_side == side)
        if listed != summary[(side, "endpoints")] or listed == 0:
            raise Unreadable(f"{path}: {listed} {side} endpoints listed, {summary[(side, 'endpoints')]:.0f} counted")
    return summary, endpoints


def worst(endpoints, side, count):
    rows = [(slack, end, start) for (end_side, end), (start, slack) in endpoints.items() if end_side == side]
    return sorted(rows)[:count]


# Exit 1 on any difference in an endpoint's worst slack, in its startpoint where the slacks are equal, or in the
# summary figures, 2 when a dump can't be read. Startpoints of slacks a little apart are listed as near ties.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="dump with constraints/ska.sdc")
    parser.add_argument("candidate", help="dump with the stand-alone SDC")
    parser.add_argument("--label", default="", help="name of the comparison in the report")
    parser.add_argument("--report", help="also write the report here")
    options = parser.parse_args()

    try:
        reference_summary, reference = read_dump(options.reference)
        candidate_summary, candidate = read_dump(options.candidate)
    except (Unreadable, ValueError) as error:
        print(f"views_sdc_compare: cannot compare: {error}")
        return 2

    lines = [f"views_sdc_compare {options.label}".rstrip(),
             f"reference {options.reference}", f"candidate {options.candidate}", ""]
    differences = []
    near_ties = []
    lines.append(f"{'check':8} {'figure':11} {'reference':>12} {'stand-alone':>12}")
    for side, check in (("max", "setup"), ("min", "hold")):
        for key in ("worst", "tns", "violations", "endpoints"):
            left = reference_summary[(side, key)]
            right = candidate_summary[(side, key)]
            lines.append(f"{check:8} {key:11} {left:12.3f} {right:12.3f}")
            if abs(left - right) > TOLERANCE_PS:
                differences.append(f"{check} {key}: {left:.3f} against {right:.3f}")

    for key in sorted(set(reference) | set(candidate)):
        side, end = key
        check = "setup" if side == "max" else "hold"
        if key not in candidate:
            differences.append(f"{check} {end}: timed by the project's SDC only")
        elif key not in reference:
            differences.append(f"{check} {end}: timed by the stand-alone SDC only")
        else:
            (start_left, slack_left), (start_right, slack_right) = reference[key], candidate[key]
            if abs(slack_left - slack_right) > TOLERANCE_PS:
                differences.append(f"{check} {end}: slack {slack_left:.3f} against {slack_right:.3f} ps")
            elif start_left != start_right and slack_left == slack_right:
                differences.append(f"{check} {end}: worst path from {start_left} against {start_right}")
            elif start_left != start_right:
                # The stand-alone SDC's rounded values move a slack by a few thousandths of a ps, which can swap
                # two paths that close. route-13 had one such endpoint in shift (0.006 ps apart).
                near_ties.append(f"{check} {end}: worst path from {start_left} ({slack_left:.3f} ps) against"
                                 f" {start_right} ({slack_right:.3f} ps)")

    for side, check in (("max", "setup"), ("min", "hold")):
        lines += ["", f"worst {check} endpoints, both SDCs"]
        for (slack, end, start), other in zip(worst(reference, side, 5), worst(candidate, side, 5)):
            same = "same" if (slack, end, start) == other else f"stand-alone: {other[0]:.3f} {other[1]}"
            lines.append(f"  {slack:9.3f}  {start} -> {end}  ({same})")

    lines.append("")
    for difference in differences[:40]:
        lines.append(f"DIFFERENT {difference}")
    if len(differences) > 40:
        lines.append(f"... and {len(differences) - 40} more")
    for tie in near_ties:
        lines.append(f"NEAR TIE {tie}")
    endpoints = len(reference)
    if differences:
        lines.append(f"views_sdc_compare: {len(differences)} differences over {endpoints} endpoint checks, FAIL")
    else:
        lines.append(f"views_sdc_compare: {endpoints} endpoint checks agree within {TOLERANCE_PS} ps"
                     f" ({len(near_ties)} near ties), PASS")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(f"# Generated by make views (scripts/views_sdc_compare.py). Do not edit.\n{text}\n")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
