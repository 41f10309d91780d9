#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from make_scan_tb import HEADER, INSTANCE, fail, read_chains

SWAPPED_CHAIN = 2
SHORTENED_CHAIN = 5
BROKEN_CHAIN = 8


def member_lines(lines, chain):
    start = next(index for index, line in enumerate(lines)
                 if HEADER.fullmatch(line.strip()) and int(line.split()[1]) == chain)
    end = start + 1
    while end < len(lines) and not lines[end].strip().startswith("chain"):
        end += 1
    return start, [index for index in range(start + 1, end) if lines[index].strip()]


def scan_input(text, flop):
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") == flop:
            connection = re.search(r"\.SI\(([^()]*)\)", match.group(3))
            if connection:
                return match.start(3) + connection.start(1), match.start(3) + connection.end(1)
    fail(f"no SI pin found on {flop}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    lines = Path(args.chains).read_text().splitlines()

    # TWO FLOPS SWAPPED
    _, members = member_lines(lines, SWAPPED_CHAIN)
    middle = len(members) // 2
    first, second = members[middle], members[middle + 1]
    lines[first], lines[second] = lines[second], lines[first]

    # ONE FLOP LEFT OUT
    header, members = member_lines(lines, SHORTENED_CHAIN)
    del lines[members[len(members) // 2]]
    length = len(members) - 1
    word = "inverted" if length % 2 else "true"
    lines[header] = f"chain {SHORTENED_CHAIN} {chains[SHORTENED_CHAIN]['clock']} {length} {word}"
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")

    # SI MOVED TO THE NET OF A LATER FLOP
    # The flop then takes its data from the next flop, which closes a loop and
    # leaves the chain's first half without a path to scan_out.
    flops = chains[BROKEN_CHAIN]["flops"]
    middle = len(flops) // 2
    text = Path(args.netlist).read_text()
    start, end = scan_input(text, flops[middle])
    later_start, later_end = scan_input(text, flops[middle + 2])
    text = text[:start] + text[later_start:later_end] + text[end:]
    (out / "marimba_rlm.v").write_text(text)

    print(f"scan: chain {SWAPPED_CHAIN} with two flops swapped, chain {SHORTENED_CHAIN} with one left out, "
          f"chain {BROKEN_CHAIN} with SI of {flops[middle]} moved")
    print(f"spoiled {SWAPPED_CHAIN} {SHORTENED_CHAIN} {BROKEN_CHAIN}")


if __name__ == "__main__":
    main()
