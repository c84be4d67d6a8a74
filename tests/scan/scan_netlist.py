#!/usr/bin/env python3
# Scan chain tracer and cell models

import argparse
import glob
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# Hold a cell's pins and what it does on a chain
class Cell:
    def __init__(self, name, text, inputs, outputs, function):
        self.name = name
        self.text = text
        self.inputs = inputs
        self.outputs = outputs
        self.repeater = None
        self.scan_flop = False
        self.inverting = False
        if len(inputs) == 1 and len(outputs) == 1:
            match = re.fullmatch(r"\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;\s*", function)
            if match and match.group(2) == outputs[0] and match.group(3) == inputs[0]:
                self.repeater = match.group(1)
        if {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            self.scan_flop = True
            self.inverting = outputs[0].endswith("N")


# Read the pin directions of a kit model
def kit_ports(body):
    inputs = []
    outputs = []
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        names = [name.strip() for name in names.split(",")]
        (inputs if direction == "input" else outputs).extend(names)
    return inputs, outputs


# Read the pin directions of a project model
def project_ports(header):
    inputs = []
    outputs = []
    for direction, name in re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header):
        (inputs if direction == "input" else outputs).append(name)
    return inputs, outputs


# Read the kit's models, their primitives and the project's models
def read_models(kit_dir, project_files):
    kit = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            body = match.group(3)
            inputs, outputs = kit_ports(body)
            function = ""
            section = re.search(r"// Function(.*?)(// Timing|$)", body, re.S)
            if section:
                function = section.group(1)
            kit[match.group(1)] = Cell(match.group(1), match.group(0), inputs, outputs, function)
    project = {}
    for path in project_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            header = match.group(2).split(");", 1)[0]
            inputs, outputs = project_ports(header)
            project[match.group(1)] = Cell(match.group(1), None, inputs, outputs, "")
    return kit, primitives, project


# Find the model of a cell, the project's first
def find_model(name, kit, project):
    if name in project:
        return project[name], False
    if name in kit:
        return kit[name], True
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", name)
    if base in kit:
        return kit[base], True
    return None, False


# Read the instances, ports and assignments of a flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    ports = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if match:
                aliases.append((match.group(1), match.group(2)))
            continue
        if word in KEYWORDS or not head:
            continue
        cell, name, body = head.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                pins[pin] = [part.strip() for part in expression.strip("{}").split(",")]
            elif expression:
                pins[pin] = [expression]
        instances.append((cell, name, pins))
    return instances, ports, aliases


# Follow assignments to one name for each net
def canonical(net, alias_of):
    seen = set()
    while net in alias_of and net not in seen:
        seen.add(net)
        net = alias_of[net]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--table-out", required=True)
    parser.add_argument("--spares", default=r"spare_\d+_flop",
                        help="names of spare flops, which stand off the chains with D, SI and SE tied low")
    parser.add_argument("--chained-spares", action="store_true",
                        help="spare flops must be on the chains like any other flop")
    arguments = parser.parse_args()

    # Read the cell models and the netlist
    kit, primitives, project = read_models(arguments.kit_models, arguments.models)
    instances, ports, aliases = read_netlist(arguments.netlist)
    print(f"scan: {len(instances)} instances in {arguments.netlist}")

    # Write the models of the cells that the netlist uses
    # The kit gives one threshold's models only, so the others take the same function.
    used = sorted({cell for cell, _, _ in instances})
    missing = []
    emitted = 0
    with open(arguments.cells_out, "w") as out:
        out.write("// Cell models for the scan shift simulation, generated by tests/scan/scan_netlist.py\n")
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for name in used:
            model, from_kit = find_model(name, kit, project)
            if model is None:
                missing.append(name)
            elif from_kit:
                out.write(re.sub(r"^module\s+\w+", f"module {name}", model.text, count=1) + "\n")
                emitted += 1
    if missing:
        sys.exit(f"scan: no model for cells {' '.join(missing)}")
    print(f"scan: {len(used)} cell types, {emitted} from the kit's models")

    # Index the drivers of every net
    alias_of = {}
    for left, right in aliases:
        alias_of[left] = right
    driver = {}
    scan_flops = set()
    other_flops = 0
    for cell, name, pins in instances:
        model, _ = find_model(cell, kit, project)
        if model.scan_flop:
            scan_flops.add(name)
        elif re.search(r"\baltos_dff", model.text or ""):
            other_flops += 1
        for pin in model.outputs:
            for net in pins.get(pin, []):
                driver[canonical(net, alias_of)] = (cell, name, pin, pins, model)
    for port, direction in ports.items():
        if direction == "input":
            driver[canonical(port, alias_of)] = ("port", port, None, None, None)

    # Trace each chain back from scan_out through repeaters and scan flops
    # A net has one driver, so the trace back is unique even where the chain forks.
    chains = len([port for port in ports if re.fullmatch(r"scan_out\[\d+\]", port)])
    print(f"scan: {chains} scan outputs")
    on_chain = {}
    rows = []
    for chain in range(chains):
        net = canonical(f"scan_out[{chain}]", alias_of)
        flops = 0
        inversions = 0
        source = -1
        end = "nothing"
        visited = set()
        while net not in visited:
            visited.add(net)
            if net not in driver:
                end = f"undriven net {net}"
                break
            cell, name, pin, pins, model = driver[net]
            if cell == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", name)
                source = int(match.group(1)) if match else -1
                end = name
                break
            if model.repeater and model.inputs[0] not in pins:
                end = f"open input of {name}"
                break
            if model.repeater:
                inversions += model.repeater == "not"
                net = canonical(pins[model.inputs[0]][0], alias_of)
                continue
            if model.scan_flop and name in on_chain:
                end = f"{name}, a flop of chain {on_chain[name]}"
                break
            if model.scan_flop and pin == model.outputs[0]:
                flops += 1
                inversions += model.inverting
                on_chain[name] = chain
                if "SI" not in pins:
                    end = f"open SI of {name}"
                    break
                net = canonical(pins["SI"][0], alias_of)
                continue
            end = f"{name} ({cell})"
            break
        else:
            end = "a loop"
        rows.append((chain, flops, inversions % 2, source, end))

    # Take out the spare flops, each of whose data, scan input and scan enable a low tie
    # drives. A flop of that name with any other input stays among the unchained ones.
    spares = set()
    chained_spares = sum(1 for name in on_chain if re.fullmatch(arguments.spares, name))
    print(f"scan: {chained_spares} spare flops on the chains")
    for cell, name, pins in instances:
        if name not in scan_flops or name in on_chain or not re.fullmatch(arguments.spares, name):
            continue
        if arguments.chained_spares:
            print(f"scan: spare flop {name} is on no chain")
            continue
        sources = [driver.get(canonical(pins[pin][0], alias_of)) if pins.get(pin) else None for pin in ("D", "SI", "SE")]
        if all(source and source[0].startswith("TIELO") for source in sources):
            spares.add(name)
        else:
            print(f"scan: {name} is named as a spare but its D, SI and SE are not all tied low")
    print(f"scan: {len(spares)} spare flops off the chains, with D, SI and SE tied low")

    # Report the chains and the flops on none of them
    unchained = len(scan_flops - on_chain.keys() - spares)
    with open(arguments.table_out, "w") as table:
        table.write(f"unchained {unchained + other_flops}\n")
        for chain, flops, inverted, source, end in rows:
            table.write(f"{chain} {flops} {inverted} {source}\n")
            print(f"scan: chain {chain} traced: {flops} flops, {'inverting' if inverted else 'not inverting'}, from {end}")
    print(f"scan: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(spares)} spares, {unchained} on none, "
          f"{other_flops} other flops")


if __name__ == "__main__":
    main()
