#!/usr/bin/env python3
"""Macro power figures of both levels of one stepping, as CSV."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Specification, Power: taken per instance for the IR-drop analysis
MACRO_MW = {
    "fakeram_256x64": ("dictionary bank", 4.0),
    "fakeram7_256x32": ("descriptor copy", 2.0),
    "fakeregfile_128x64": ("ingress macro", 3.0),
}


def macro_counts(def_file):
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"macro power: {def_file} has no COMPONENTS section")
    counts = {}
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def run_figures(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"macro power: no sign-off report at {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        sys.exit(f"macro power: {report} has no {', '.join(missing)} (the power check did not run)")
    return figures["power_mw"], figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--cluster-run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partition = macro_counts(args.partition_def)
    cluster = macro_counts(args.cluster_def)
    partitions = cluster.get("mdd_decoder", 0)
    if not partitions:
        sys.exit("macro power: the cluster holds no mdd_decoder")

    rows = []
    for master, (kind, milliwatts) in MACRO_MW.items():
        count = partition.get(master, 0)
        if not count:
            sys.exit(f"macro power: the partition holds no {master}")
        rows.append(["mdd_decoder", kind, master, count, milliwatts, count * milliwatts])
        rows.append(["mdd_cluster", kind, master, count * partitions, milliwatts,
                     count * partitions * milliwatts])

    for level, run in (("mdd_decoder", args.partition_run), ("mdd_cluster", args.cluster_run)):
        total, macros = run_figures(run)
        rows.append([level, "macro power on the workload", "", "", "", round(macros, 2)])
        rows.append([level, "total power on the workload", "", "", "", round(total, 2)])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "figure", "macro", "count", "mw_each", "mw"])
        writer.writerows(rows)
    print(f"macro power ({args.stepping}): {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
