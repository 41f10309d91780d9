#!/usr/bin/env python3
"""Proves two properties of core_open_reg's D input on a gate netlist.

core_open drives the asynchronous sets of the fabric and sample sides' core
reset synchronizers. Its flop is on no scan chain.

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
make a proof fail. Yosys's SAT solver proves each property, in one session
that reads the netlist once. A missing flop or
net, a proof that finds a counterexample, a crash or a time-out fails.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

FLOP = r"\u_clock_control.core_open_reg"
SYNC = r"\u_clock_control.core_reset_sync.reset_reg"
IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"


def fail(message):
    print(f"CORE OPEN FAIL: {message}")
    sys.exit(1)


def pin_net(text, netlist, instance, pin):
    start = text.find(instance + " ")
    if start < 0:
        fail(f"{netlist} has no instance {instance}")
    body = text[start:text.index(");", start)]
    match = re.search(r"\." + pin + r"\(\s*" + IDENTIFIER + r"\s*\)", body)
    if not match:
        fail(f"{instance} has no net on its {pin} pin in {netlist}")
    net = match.group(1).strip()
    return net[1:] if net.startswith("\\") else net


def prove(properties, args, out):
    """Proves every property in one Yosys session and returns a verdict each.

    The netlist and Liberty are read once. Each property is one sat command,
    without -verify so that a counterexample does not stop the next; the log
    is split at each SAT pass, in the order of the properties."""
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir -nooverwrite {lib}" for lib in args.liberty]
    lines += [f"read_liberty -lib -nooverwrite {lib}" for lib in args.liberty]
    lines += [f"read_verilog -defer {args.netlist}", "hierarchy -top marimba_rlm", "flatten", "async2sync"]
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
        return [(False, f"{name}: the proof did not end within {args.timeout} s") for name, *_ in properties]
    text = log.read_text() if log.exists() else ""
    passes = text.split("Executing SAT pass")[1:]
    results = []
    for index, (name, sets, net, value) in enumerate(properties):
        part = passes[index] if index < len(passes) else ""
        condition = " and ".join(f"{signal} = {level}" for signal, level in sets)
        if status == 0 and "SAT proof finished - no model found: SUCCESS!" in part and "ERROR" not in part:
            results.append((True, f"{name}: D (net {net}) is {value} whenever {condition}"))
        elif "SAT proof finished - model found: FAIL!" in part:
            results.append((False, f"{name}: D (net {net}) can differ from {value} with {condition}, see {log}"))
        else:
            results.append((False, f"{name}: yosys ended with status {status} and no verdict, see {log}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    text = Path(args.netlist).read_text()
    d_net = pin_net(text, args.netlist, FLOP, "D")
    sync_bar = pin_net(text, args.netlist, SYNC, "QN")
    out = Path(args.out)

    results = prove([
        ("shift", [("scan_en", 1)], d_net, 1),
        ("release", [("scan_en", 0), (sync_bar, 0)], d_net, 0),
    ], args, out)
    for passed, line in results:
        print(("PASS  " if passed else "FAIL  ") + line)
    if all(passed for passed, _ in results):
        print(f"CORE OPEN PASS: {args.netlist}")
    else:
        print(f"CORE OPEN FAIL: {args.netlist}")
        sys.exit(1)


if __name__ == "__main__":
    main()
