#!/usr/bin/env python3
"""Table of hold buffers by path class and clock relation, from hold_class.tcl's CSV."""
import argparse
import collections
import csv
import re
import statistics
import sys


def path_class(row):
    end, start = row["class"], row["start_class"]
    if end == "scan shift (SI)":
        return "scan shift, Q to SI" if start == "register" else f"scan shift, {start} to SI"
    if end == "into SRAM":
        return "into SRAM pins"
    if end == "into tile port":
        return "into tile ports"
    if start == "tile output port":
        return "out of tile ports"
    if start == "SRAM output":
        return "out of SRAMs"
    if start == "AHB input port":
        return "AHB inputs"
    if start in ("input port", "scan input port"):
        return "other input ports"
    if end == "output port":
        return "to output ports"
    if start == "register" and end == "register D":
        return "register to register"
    return f"other ({start} to {end})"


def clock_relation(row):
    if not row["shared_depth"]:
        return "-"
    shared, launch, capture = (int(row[key]) for key in ("shared_depth", "launch_depth", "capture_depth"))
    if shared == launch == capture:
        return "same leaf net"
    gates = int(row["launch_gates"] or 0) + int(row["capture_gates"] or 0)
    if gates == 0:
        return "same gate, parted at a tree buffer"
    return "different gates or branches"


def group(name):
    name = re.sub(r"\\?\[[0-9]+\\?\]", "[]", name)
    return re.sub(r"\$.*", "", name.rsplit("/", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="LABEL=FILE")
    parser.add_argument("--groups", type=int, default=8)
    args = parser.parse_args()

    for item in args.csv:
        label, _, name = item.partition("=")
        with open(name, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"{name}: no hold buffer")
        groups = collections.defaultdict(list)
        for row in rows:
            groups[(path_class(row), clock_relation(row))].append(row)
        print(f"{label}: {len(rows)} hold buffers")
        print(f"  {'path class':<28} {'clock paths':<36} {'buffers':>7} {'endpoints':>9} {'unshared ps':>11}")
        for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            endpoints = len({row["endpoint"] for row in members})
            unshared = [float(row["unshared_capture_ps"]) for row in members if row["unshared_capture_ps"]]
            mean = f"{statistics.mean(unshared):.0f}" if unshared else "-"
            print(f"  {key[0]:<28} {key[1]:<36} {len(members):>7} {endpoints:>9} {mean:>11}")
        pairs = collections.Counter((group(row["start"]), group(row["endpoint"])) for row in rows)
        print("  largest groups of start and endpoint")
        for (start, end), count in pairs.most_common(args.groups):
            print(f"  {count:>7}  {start} -> {end}")


if __name__ == "__main__":
    main()
