#!/usr/bin/env python3

import argparse
import re
import sys


def pin_shapes(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use is None:
            raise ValueError(f"{path}: pin {name} has no USE")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ValueError(f"{path}: pin {name} has an unreadable line: {line.strip()}")
                shapes.append(" ".join([layer] + [f"{float(value):.3f}" for value in words[1:]]))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = f"{direction.group(1) if direction else '-'} " + " ".join(sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no signal pin found")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--write", help="write the pin shapes to this file")
    parser.add_argument("--reference", help="compare the pin shapes with this file")
    args = parser.parse_args()

    try:
        pins = pin_shapes(args.lef)
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 1

    if args.write:
        with open(args.write, "w") as out:
            for name in sorted(pins):
                out.write(f"{name} {pins[name]}\n")
        print(f"lef_pins: {len(pins)} signal pins written to {args.write}")
        return 0

    if not args.reference:
        parser.error("give --write or --reference")
    reference = {}
    try:
        for line in open(args.reference):
            name, shapes = line.rstrip("\n").split(" ", 1)
            reference[name] = shapes
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {args.reference}: {error}")
        return 1

    failures = 0
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            print(f"FAIL: pin {name} is missing from {args.lef}")
        elif name not in reference:
            print(f"FAIL: pin {name} is not in the reference")
        elif pins[name] != reference[name]:
            print(f"FAIL: pin {name} is {pins[name]}, the reference has {reference[name]}")
        else:
            continue
        failures += 1
    if failures or not reference:
        print(f"LEF PINS FAIL: {failures} of {len(reference)} pins differ from {args.reference}")
        return 1
    print(f"LEF PINS PASS: {len(pins)} signal pins of {args.lef} equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
