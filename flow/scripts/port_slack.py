#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of the top's port groups, func mode, from sign-off's timing tables."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("op_data", r"op_data\["),
    ("op_cmd, op_valid", r"(op_cmd\[|op_valid$)"),
    ("res_ready", r"res_ready$"),
    ("AHB-Lite inputs, fab_rst_n", r"(ahb_h(sel|addr|trans|write|size|wdata|ready)\b|fab_rst_n$)"),
    ("scan_in[1] to scan_in[15]", r"scan_in\[([1-9]|1[0-5])\]$"),
    ("scan_in[0]", r"scan_in\[0\]$"),
    ("res_data", r"res_data\["),
    ("res_valid, op_ready", r"(res_valid|op_ready)$"),
    ("AHB-Lite outputs", r"ahb_h(readyout|rdata|resp)"),
    ("core_rst_n (max delay)", r"core_rst_n$"),
]

# Groups with no hold check: core_rst_n's release is a false path for hold
NO_HOLD = {"core_rst_n (max delay)"}


def worst(table, checks):
    if not table.is_file():
        sys.exit(f"port_slack: {table} is missing")
    figures = {}
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in checks:
            continue
        if len(fields) < 7:
            sys.exit(f"port_slack: unparsed line in {table}: {line}")
        rows += 1
        slack = 1000.0 * float(fields[4])
        for group, pattern in GROUPS:
            if re.match(pattern, fields[5]) or re.match(pattern, fields[6]):
                figures[group] = min(figures.get(group, slack), slack)
    if rows == 0:
        sys.exit(f"port_slack: no {' or '.join(sorted(checks))} slacks in {table}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder of vmu_top")
    args = parser.parse_args()

    setup = worst(args.timing / "func" / "SS" / "sta.tsv", {"setup", "output setup", "recovery"})
    hold = worst(args.timing / "func" / "FF" / "sta.tsv", {"hold", "output hold"})
    print("Ports | Setup at SS (ps) | Hold at FF (ps)")
    for group, _ in GROUPS:
        if group not in setup or (group not in hold and group not in NO_HOLD):
            sys.exit(f"port_slack: no slack for {group}")
        hold_text = "n/a" if group in NO_HOLD else f"{hold[group]:+.1f}"
        print(f"{group} | {setup[group]:+.1f} | {hold_text}")


if __name__ == "__main__":
    main()
