#!/usr/bin/env python3
"""Proves two properties of core_open_reg's D input on a gate netlist.

core_open drives the asynchronous sets of the fabric and sample sides' core
reset synchronizers. Its flop has an asynchronous clear, so scan insertion
leaves it off the chains.

  shift:   D is 1 whenever scan_en is 1. In shift the core's rst flop carries
           chain data, and core_open must not follow it to the port sets.
  release: D is 0 whenever scan_en is 0 and the core's reset synchronizer
           (core_reset_sync.reset_reg) holds the reset. core_rst_n clears the
           flop asynchronously and sets that synchronizer too, which holds for
           two core_clk edges after the release, so the release never meets a
           changing D.

The cells get their functions from the kit's Liberty. Every flop output and
every input port that a property does not set is left free, and so is every
output of a cell without a function (clock gates, macros), which can only
make a proof fail. Yosys's SAT solver proves each property. A missing flop,
net or driver, a proof that finds a counterexample, a crash or a time-out
fails.
"""
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

FLOP = r"\u_clock_control.core_open_reg"
SYNC = r"\u_clock_control.core_reset_sync.reset_reg"
NAME = r"\\\S+|[A-Za-z_][\w$]*"
NET = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r")\s*\)")


def fail(message):
    print(f"CORE OPEN FAIL: {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[bare(name)] = (cell, {pin: bare(net) for pin, net in PIN.findall(body)})
    return instances


def pin_directions(cell, liberty):
    for path in liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
        if not start:
            continue
        end = re.compile(r"\bcell\s*\(").search(text, start.end())
        body = text[start.end():end.start() if end else len(text)]
        directions = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[match.end():])
            if direction:
                directions[match.group(1)] = direction.group(1)
        return directions
    fail(f"no Liberty file describes {cell}")


def find_driver(instances, net, liberty):
    drivers = []
    for name, (cell, pins) in instances.items():
        used = [pin for pin, connected in pins.items() if connected == net]
        if not used:
            continue
        directions = pin_directions(cell, liberty)
        if any(directions.get(pin) == "output" for pin in used):
            inputs = [pin for pin in pins if directions.get(pin) == "input"]
            drivers.append((name, cell, inputs))
    if len(drivers) != 1:
        fail(f"net {net} has {len(drivers)} drivers among the cells, not one")
    return drivers[0]


def prove(properties, cases, args, out):
    """Proves every property on every case in one Yosys session.

    A case is a list of (cell, pin, value) ties, empty for the netlist as it
    is. The design is saved before flattening and loaded again for each case.
    Each property is one sat command without -verify, so a counterexample
    does not stop the next, and the log is split at each SAT pass."""
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir -nooverwrite {lib}" for lib in args.liberty]
    lines += [f"read_liberty -lib -nooverwrite {lib}" for lib in args.liberty]
    lines += [f"read_verilog -defer {args.netlist}", "hierarchy -top marimba_rlm", "design -save netlist"]
    for ties in cases:
        lines += ["design -load netlist", "cd marimba_rlm"]
        lines += [f"connect -port {cell} {pin} 1'b{value}" for cell, pin, value in ties]
        lines += ["cd ..", "flatten", "async2sync"]
        for _, sets, net, value in properties:
            lines.append("sat -seq 1 -ignore_unknown_cells -show-inputs -prove {} {} {}".format(
                net, value, " ".join(f"-set {signal} {level}" for signal, level in sets)))
    script = out / "proof.ys"
    script.write_text("\n".join(lines) + "\n")
    log = out / "proof.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the proofs did not end within {args.timeout} s, see {log}")
    passes = (log.read_text() if log.exists() else "").split("Executing SAT pass")[1:]
    verdicts = []
    for case_index in range(len(cases)):
        results = []
        for property_index, (name, sets, net, value) in enumerate(properties):
            index = case_index * len(properties) + property_index
            part = passes[index] if index < len(passes) else ""
            condition = " and ".join(f"{signal} = {level}" for signal, level in sets)
            if "SAT proof finished - no model found: SUCCESS!" in part and "ERROR" not in part:
                results.append((True, f"{name}: D (net {net}) is {value} whenever {condition}"))
            elif "SAT proof finished - model found: FAIL!" in part:
                results.append((False, f"{name}: D (net {net}) can differ from {value} with {condition}, see {log}"))
            else:
                results.append((None, f"{name}: yosys ended with status {status} and no verdict, see {log}"))
        verdicts.append(results)
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    instances = read_instances(Path(args.netlist).read_text())
    for name, pin in ((FLOP, "D"), (SYNC, "QN")):
        if bare(name) not in instances:
            fail(f"{args.netlist} has no instance {bare(name)}")
        if pin not in instances[bare(name)][1]:
            fail(f"{bare(name)} has no net on its {pin} pin in {args.netlist}")
    d_net = instances[bare(FLOP)][1]["D"]
    sync_bar = instances[bare(SYNC)][1]["QN"]
    driver, cell, inputs = find_driver(instances, d_net, args.liberty)
    print(f"D of {bare(FLOP)} is net {d_net}, driven by {cell} {driver} with inputs {', '.join(inputs)}")

    properties = [
        ("shift", [("scan_en", 1)], d_net, 1),
        ("release", [("scan_en", 0), (sync_bar, 0)], d_net, 0),
    ]
    if not args.selftest:
        results = prove(properties, [[]], args, Path(args.out))[0]
        for passed, line in results:
            print(("PASS  " if passed else "FAIL  ") + line)
        if all(passed for passed, _ in results):
            print(f"CORE OPEN PASS: {args.netlist}")
            return
        print(f"CORE OPEN FAIL: {args.netlist}")
        sys.exit(1)

    # SELF TEST
    # D's driver is found from the netlist's connections and the Liberty pin
    # directions, since its name and cell change with every synthesis. Each
    # of its inputs is tied low and then high, and each property must fail
    # alone on at least one of those copies.
    cases = [[(driver, pin, value)] for pin in inputs for value in (0, 1)]
    if not cases:
        fail(f"{driver} has no inputs to tie")
    verdicts = prove(properties, cases, args, Path(args.out))
    caught = set()
    for ties, results in zip(cases, verdicts):
        _, pin, value = ties[0]
        failed = [name for (name, *_), (passed, _) in zip(properties, results) if passed is False]
        undecided = [name for (name, *_), (passed, _) in zip(properties, results) if passed is None]
        if undecided:
            fail(f"{driver}.{pin} tied to {value}: no verdict on {', '.join(undecided)}")
        print(f"{driver}.{pin} tied to {value}: fails {', '.join(failed) or 'nothing'}")
        if len(failed) == 1:
            caught.add(failed[0])
    missed = [name for name, *_ in properties if name not in caught]
    if missed:
        print(f"CORE OPEN SELFTEST FAIL: no tied input of {driver} fails {', '.join(missed)} alone")
        sys.exit(1)
    print(f"CORE OPEN SELFTEST PASS: each property fails alone with one input of {driver} tied")


if __name__ == "__main__":
    main()
