#!/usr/bin/env python3
"""Bromo-RTE timing view against flat timing"""

import argparse
import csv
import math
import pathlib
import sys


def read_figures(path, label):
    if not path.is_file():
        raise ValueError(f"no {label} figures {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    figures = {}
    for row in rows:
        key = (row["interface"], row["direction"])
        values = {}
        for check in ("setup", "hold"):
            text = row[f"{check}_ps"]
            if text == "none":
                raise ValueError(f"{key[0]} {key[1]} has no {check} path in the {label} timing")
            try:
                value = float(text)
            except ValueError:
                raise ValueError(f"cannot read the {label} {check} slack '{text}' of {key[0]} {key[1]}") from None
            if not math.isfinite(value):
                raise ValueError(f"the {label} {check} slack of {key[0]} {key[1]} is {text}")
            values[check] = (value, row[f"{check}_port"])
        values["ports"] = int(row["ports"])
        values["untimed"] = set(filter(None, row["untimed"].split(",")))
        figures[key] = values
    if not figures:
        raise ValueError(f"no interface in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--view", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # Read both sides and match their interfaces
    try:
        flat = read_figures(arguments.flat, "flat")
        view = read_figures(arguments.view, "view")
    except (KeyError, ValueError) as error:
        print(f"check_timing: FAIL, {arguments.corner}: {error}")
        return 1
    for key in flat.keys() - view.keys():
        print(f"check_timing: FAIL, {arguments.corner}: {key[0]} {key[1]} has no path through the view")
    for key in view.keys() - flat.keys():
        print(f"check_timing: FAIL, {arguments.corner}: {key[0]} {key[1]} has no path in the flat timing")
    if flat.keys() != view.keys():
        return 1

    # Hold the view to the flat timing's ports, port by port
    failed = False
    for key in flat:
        if flat[key]["ports"] != view[key]["ports"]:
            print(f"check_timing: FAIL, {arguments.corner}: {key[0]} {key[1]} has {flat[key]['ports']} ports "
                  f"flat and {view[key]['ports']} in the view")
            failed = True
        for port in sorted(view[key]["untimed"] - flat[key]["untimed"]):
            print(f"check_timing: FAIL, {arguments.corner}: {port} has no path through the view")
            failed = True
        for port in sorted(flat[key]["untimed"] - view[key]["untimed"]):
            print(f"check_timing: FAIL, {arguments.corner}: {port} has a path through the view and none flat")
            failed = True
    if failed:
        return 1
    untimed = sum(len(figures["untimed"]) for figures in flat.values())
    print(f"check_timing: {arguments.corner} {sum(figures['ports'] for figures in flat.values())} interface ports, "
          f"{untimed} of them untimed both flat and through the view")

    # Print the table, the difference being the view's slack less the flat one
    header = ("interface", "direction", "flat setup", "view setup", "difference",
              "flat hold", "view hold", "difference")
    rows = []
    for key in flat:
        row = list(key)
        for check in ("setup", "hold"):
            flat_slack = flat[key][check][0]
            view_slack = view[key][check][0]
            difference = round(view_slack - flat_slack, 1) + 0.0
            row += [f"{flat_slack:.1f}", f"{view_slack:.1f}", f"{difference:+.1f}"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print(f"check_timing: {arguments.corner}, slack in ps, difference = view - flat")
    for row in [header] + rows:
        cells = [cell.ljust(width) if column < 2 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())

    # Name the worst ports where the two sides disagree on them
    for key in flat:
        for check in ("setup", "hold"):
            if flat[key][check][1] != view[key][check][1]:
                print(f"check_timing: {arguments.corner} {key[0]} {key[1]} {check}: worst at "
                      f"{flat[key][check][1]} flat, at {view[key][check][1]} through the view")

    # Give the largest differences
    for check, column in (("setup", 4), ("hold", 7)):
        largest = max(rows, key=lambda row: abs(float(row[column])))
        print(f"check_timing: {arguments.corner} largest {check} difference {largest[column]} ps, "
              f"{largest[0]} {largest[1]}")
    print(f"check_timing: {arguments.corner} compared {len(rows)} interface directions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
