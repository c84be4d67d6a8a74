# Abstract pins against an earlier release

import argparse
import re
import sys


def read_abstract(path):
    """Read the macro's size and each pin's direction, use and port shapes."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return (size.groups() if size else None), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a block's abstract with an earlier release's.")
    parser.add_argument("lef", help="the new abstract")
    parser.add_argument("reference", help="the earlier release's abstract")
    arguments = parser.parse_args()

    # Read both abstracts
    size, pins = read_abstract(arguments.lef)
    reference_size, reference_pins = read_abstract(arguments.reference)
    print(f"compare_pins: {len(pins)} pins in {arguments.lef}, {len(reference_pins)} in {arguments.reference}")
    misses = []
    if not pins or not reference_pins:
        misses.append("no pins read")
    if size is None or size != reference_size:
        misses.append(f"size {size} against {reference_size}")

    # Compare every pin, supply pins included
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            misses.append(f"{name} is missing")
        elif name not in reference_pins:
            misses.append(f"{name} is new")
        elif pins[name] != reference_pins[name]:
            misses.append(f"{name} differs in direction, use or shapes")
    for miss in misses[:20]:
        print(f"  {miss}")
    if len(misses) > 20:
        print(f"  and {len(misses) - 20} more")
    print("PASS pins equal" if not misses else f"FAIL {len(misses)} differences")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
