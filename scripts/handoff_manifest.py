#!/usr/bin/env python3
"""Bromo-RTE hand-off manifest"""

import argparse
import pathlib
import subprocess
import sys

VIEWS = [
    ("GDS", "-", "bromo_rte.gds"),
    ("LEF abstract", "-", "bromo_rte.lef"),
    ("Liberty", "ss, func", "bromo_rte_ss.lib"),
    ("Liberty", "tt, func", "bromo_rte_tt.lib"),
    ("Liberty", "ff, func", "bromo_rte_ff.lib"),
    ("netlist", "-", "bromo_rte.v"),
    ("netlist with supplies (LVS)", "-", "bromo_rte_lvs.v"),
    ("DEF", "-", "bromo_rte.def"),
    ("SPEF", "ss", "bromo_rte_ss.spef"),
    ("SPEF", "tt", "bromo_rte_tt.spef"),
    ("SPEF", "ff", "bromo_rte_ff.spef"),
    ("SDC", "func", "bromo_rte_func.sdc"),
    ("SDC", "shift", "bromo_rte_shift.sdc"),
    ("pin order", "-", "bromo_rte_pins.tsv"),
    ("clock report", "ss", "clock_report_SS.txt"),
    ("clock report", "ff", "clock_report_FF.txt"),
]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    # Name the commit, and say so when the work tree differs from it
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " (with uncommitted changes)"

    # Check every view before listing it
    rows = []
    for view, corner, name in VIEWS:
        path = arguments.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {path} is missing or empty")
            return 1
        rows.append((view, corner, name, str(path.stat().st_size)))

    # Write the manifest
    header = ("view", "corner/mode", "file", "bytes")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = [
        "Bromo-RTE hand-off views",
        "",
        f"release {arguments.release}",
        f"run     {arguments.run}",
        f"commit  {commit}",
        "",
    ]
    for row in [header] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row[:3], widths)) + "  " + row[3].rjust(10))
    lines += [
        "",
        "The Liberty views are of the func mode, written without the ports' driving cells.",
        "The SPEF of every corner comes from the kit's one set of RC rules.",
        *(["The SPEF is extracted as sign-off extracts, with the kit's via resistances."]
          if arguments.release != "1.0" else []),
    ]
    (arguments.dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {arguments.dir / 'manifest.txt'}, {len(rows)} views of release {arguments.release}, run {arguments.run}, at {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
