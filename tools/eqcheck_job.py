#!/usr/bin/env python3
# Equivalence job writer

import argparse
import os
import re
import shutil
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the inputs and job file of one eqcheck run.")
    parser.add_argument("--run", required=True, help="run folder, a real path without symbolic links")
    parser.add_argument("--netlist", required=True, help="netlist to prove against the reference")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output port taken off the netlist copy")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0|1")
    parser.add_argument("--hints", help="folder of the synthesis stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    return parser.parse_args()


def remove_port(text, top, port):
    # Drop the port from the module header and keep its net as a wire
    start = text.index(f"module {top}")
    end = text.index(";", start)
    header = text[start:end]
    trimmed = re.sub(rf"\b{re.escape(port)}\s*,\s*|,\s*{re.escape(port)}\b", "", header, count=1)
    if trimmed == header:
        sys.exit(f"eqcheck_job: {port} is not a port of {top}")
    text = text[:start] + trimmed + text[end:]
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?(\s*){re.escape(port)}\s*;",
                          rf"\1wire\2\3{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def link_folder(source, target):
    # Link the files where the file system allows it, else copy them
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            continue
        try:
            os.link(path, os.path.join(target, name))
        except OSError:
            shutil.copy2(path, os.path.join(target, name))


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()
    run = arguments.run
    if os.path.realpath(run) != os.path.abspath(run):
        sys.exit(f"eqcheck_job: {run} runs through a symbolic link")
    inputs = os.path.join(run, "in")
    if not os.path.isfile(os.path.join(inputs, "ref.v")):
        sys.exit(f"eqcheck_job: no reference in {inputs}")

    # Copy the netlist below the run folder
    if not os.path.isfile(arguments.netlist) or os.path.getsize(arguments.netlist) == 0:
        sys.exit(f"eqcheck_job: netlist {arguments.netlist} is missing or empty")
    with open(arguments.netlist) as handle:
        text = handle.read()
    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    print(f"eqcheck_job: {arguments.netlist} copied, ports removed: {' '.join(arguments.remove_port) or 'none'}")

    # Take the synthesis stages as hints
    hints = []
    if arguments.hints and os.path.isdir(arguments.hints):
        link_folder(arguments.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]
        print(f"eqcheck_job: hints from {arguments.hints}")
    else:
        print("eqcheck_job: no synthesis stages, the search runs without hints")

    # Write the job
    constants = {}
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(run, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {os.path.join(run, 'job.yaml')}")


if __name__ == "__main__":
    main()
