#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

CLOCKS = ["core_clk", "smp_clk", "fab_clk"]
CHAIN_COUNT = 10
MACROS = {"fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"}

HEADER = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(inverted|true)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<argument>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}]*?)\s*;"
    r"|\w+\s*\([^;{}]*\)\s*;",
    re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


# CHAIN FILE
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        header = HEADER.fullmatch(text)
        if header:
            chain, clock, length, word = header.groups()
            chain = int(chain)
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} appears twice")
            current = {"clock": clock, "length": int(length), "inverted": word == "inverted", "flops": []}
            chains[chain] = current
        elif text.startswith("chain"):
            fail(f"{path}:{number}: unreadable chain header: {text}")
        elif current is None:
            fail(f"{path}:{number}: flop before the first chain header")
        else:
            current["flops"].append(re.sub(r"\\(.)", r"\1", text))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)} found, 0 to {CHAIN_COUNT - 1} expected")
    owner = {}
    for chain, entry in sorted(chains.items()):
        if entry["clock"] not in CLOCKS:
            fail(f"chain {chain} shifts on {entry['clock']}, which the testbench does not drive")
        if len(entry["flops"]) != entry["length"]:
            fail(f"chain {chain}: header gives {entry['length']} flops, {len(entry['flops'])} are listed")
        if entry["inverted"] != (entry["length"] % 2 == 1):
            word = "inverted" if entry["inverted"] else "true"
            fail(f"chain {chain}: header says {word} for {entry['length']} inverting flops")
        for flop in entry["flops"]:
            if flop in owner:
                fail(f"{flop} is listed in chain {owner[flop]} and chain {chain}")
            owner[flop] = chain
    return chains


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module marimba_rlm")
    if start < 0:
        fail(f"{path}: no module marimba_rlm")
    body = text[text.index(");", start) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (master, connections.strip() != "")
    if not instances:
        fail(f"{path}: no cell instances")
    return instances


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


# LIBERTY
def parse_group(text):
    root = {"attributes": {}, "groups": []}
    stack = [root]
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("group"):
            group = {"type": token.group("group"), "name": token.group("argument").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group("close"):
            stack.pop()
            if len(stack) == 1:
                break
        elif token.group("attribute"):
            stack[-1]["attributes"][token.group("attribute")] = token.group("value").strip('"')
    return root["groups"][0]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for index, match in enumerate(starts):
            if match.group(1) in wanted and match.group(1) not in cells:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[match.group(1)] = parse_group(text[match.start():end])
    return cells


# Liberty precedence, highest first: ! and ', then ^, then * & and space, then + and |.
def parse_expression(text):
    tokens = [word or symbol for word, symbol in EXPRESSION_TOKEN.findall(text) if word or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif SIMPLE_NAME.fullmatch(token):
            node = ("pin", token)
        else:
            fail(f"unreadable function: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"unreadable function: {text}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(pins_of(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def to_verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# Each combinational output is one primitive, which Icarus evaluates as a
# single table lookup. Its table lists every row, unknown inputs included, for
# which the output is settled.
def primitive(name, output, tree):
    inputs = sorted(pins_of(tree))
    lines = [f"primitive {name} ({output}, {', '.join(inputs)});", f"  output {output};",
             f"  input {', '.join(inputs)};", "  table"]
    for row in itertools.product("01x", repeat=len(inputs)):
        choices = [(0, 1) if value == "x" else (int(value),) for value in row]
        results = {evaluate(tree, dict(zip(inputs, values))) for values in itertools.product(*choices)}
        if len(results) == 1:
            lines.append(f"    {' '.join(row)} : {results.pop()};")
    lines += ["  endtable", "endprimitive", ""]
    return lines


def cell_model(cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"
            and group["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['attributes']['direction']} {pin['name']};")
    primitives = []
    states = [group for group in cell["groups"] if group["type"] in ("ff", "latch")]

    # CLOCK GATE
    if cell["attributes"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {}
        for pin in pins:
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                              "clock_gate_out_pin"):
                if pin["attributes"].get(attribute) == "true":
                    role[attribute] = pin["name"]
        clock = role["clock_gate_clock_pin"]
        inputs = [role["clock_gate_enable_pin"]] + [role[key] for key in ("clock_gate_test_pin",) if key in role]
        lines += ["  reg enable_latch;",
                  f"  always @({' or '.join([clock] + inputs)})",
                  f"    if (!{clock})",
                  f"      enable_latch = {' | '.join(inputs)};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
                  "endmodule", ""]
        return lines

    # FLOPS AND LATCHES
    used = set()
    for pin in pins:
        if "function" in pin["attributes"]:
            used |= pins_of(parse_expression(pin["attributes"]["function"]))
    for state in states:
        variable, complement = [name.strip() for name in state["name"].split(",")]
        attributes = state["attributes"]
        lines.append(f"  reg {variable};")
        clear = to_verilog(parse_expression(attributes["clear"])) if "clear" in attributes else None
        preset = to_verilog(parse_expression(attributes["preset"])) if "preset" in attributes else None
        if state["type"] == "ff":
            clock = parse_expression(attributes["clocked_on"])
            if clock[0] == "pin":
                events = [f"posedge {clock[1]}"]
            elif clock[0] == "not" and clock[1][0] == "pin":
                events = [f"negedge {clock[1][1]}"]
            else:
                lines.append(f"  wire {variable}_clock = {to_verilog(clock)};")
                events = [f"posedge {variable}_clock"]
            next_state = to_verilog(parse_expression(attributes["next_state"]))
        else:
            enable = to_verilog(parse_expression(attributes["enable"]))
            next_state = to_verilog(parse_expression(attributes["data_in"]))
            events = ["*"]
        for kind, expression in (("clear", clear), ("preset", preset)):
            if expression:
                lines.append(f"  wire {variable}_{kind} = {expression};")
                if state["type"] == "ff":
                    events.append(f"posedge {variable}_{kind}")
        branches = []
        if clear and preset:
            settle = {"L": "1'b0", "H": "1'b1", "N": variable, "T": f"~{variable}"}
            both = settle.get(attributes.get("clear_preset_var1"), "1'bx")
            branches.append((f"{variable}_clear & {variable}_preset", both))
        if clear:
            branches.append((f"{variable}_clear", "1'b0"))
        if preset:
            branches.append((f"{variable}_preset", "1'b1"))
        branches.append((enable if state["type"] == "latch" else None, next_state))

        assign = "<=" if state["type"] == "ff" else "="
        lines.append(f"  always @({' or '.join(events)})")
        for index, (condition, value) in enumerate(branches):
            if condition is None:
                lines.append(f"    {'else ' if index else ''}{variable} {assign} {value};")
            else:
                lines.append(f"    {'else if' if index else 'if'} ({condition}) {variable} {assign} {value};")
        if complement not in used:
            continue
        if clear and preset:
            settled = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var2"), f"~{variable}")
            lines.append(f"  wire {complement} = ({variable}_clear & {variable}_preset) ? {settled} : ~{variable};")
        else:
            lines.append(f"  wire {complement} = ~{variable};")

    # OUTPUTS
    for pin in pins:
        if pin["attributes"].get("direction") != "output":
            continue
        if "function" not in pin["attributes"]:
            fail(f"{cell['name']}: output {pin['name']} has no function")
        tree = parse_expression(pin["attributes"]["function"])
        if states or not pins_of(tree):
            lines.append(f"  assign {pin['name']} = {to_verilog(tree)};")
        else:
            name = f"{cell['name']}_{pin['name']}_table"
            primitives += primitive(name, pin["name"], tree)
            lines.append(f"  {name} {pin['name']}_table ({pin['name']}, {', '.join(sorted(pins_of(tree)))});")
    lines += ["endmodule", ""]
    return primitives + lines


def write_cell_models(instances, liberty, path):
    connected = {}
    for master, has_pins in instances.values():
        connected[master] = connected.get(master, False) or has_pins
    cells = read_liberty(liberty, set(connected))

    lines = []
    for master, has_pins in sorted(connected.items()):
        if master in MACROS:
            continue
        if master in cells:
            lines += cell_model(cells[master])
        elif not has_pins:
            lines += [f"module {master};", "endmodule", ""]
        else:
            fail(f"no Liberty model for {master}")
    Path(path).write_text("\n".join(lines))


# CHAIN TABLES
def write_tables(chains, path):
    lines = []
    for function, field in (("chain_clock", "clock"), ("chain_length", "length")):
        lines.append(f"function automatic int {function}(input int chain);")
        lines.append("  case (chain)")
        for chain, entry in sorted(chains.items()):
            value = CLOCKS.index(entry["clock"]) if field == "clock" else entry[field]
            lines.append(f"    {chain}: return {value};")
        lines.append("    default: return -1;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")

    lines.append("task automatic check_order(input int clock, input int shifts);")
    lines.append("  case (clock)")
    for clock_index, clock in enumerate(CLOCKS):
        lines.append(f"    {clock_index}: begin")
        for chain, entry in sorted(chains.items()):
            if entry["clock"] != clock:
                continue
            for position, flop in enumerate(entry["flops"]):
                lines.append(f"      order_bit({chain}, {position}, shifts, dut.{verilog_name(flop)}.QN);")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic string flop_name(input int chain, input int position);")
    lines.append("  case (chain)")
    for chain, entry in sorted(chains.items()):
        lines.append(f"    {chain}: case (position)")
        for position, flop in enumerate(entry["flops"]):
            lines.append(f'      {position}: return "{flop}";')
        lines.append('      default: return "";')
        lines.append("    endcase")
    lines.append('    default: return "";')
    lines.append("  endcase")
    lines.append("endfunction")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    chains = read_chains(args.chains)
    instances = read_netlist(args.netlist)

    # CHAIN MEMBERS IN THE NETLIST
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"]:
            if flop not in instances:
                fail(f"chain {chain}: {flop} is not in {args.netlist}")
            if not instances[flop][0].startswith("SDF"):
                fail(f"chain {chain}: {flop} is a {instances[flop][0]}, not a scan flop")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tables(chains, out / "chains.svh")
    write_cell_models(instances, args.liberty, out / "cells.v")

    for chain, entry in sorted(chains.items()):
        print(f"scan: chain {chain} on {entry['clock']}, {entry['length']} flops listed")


if __name__ == "__main__":
    main()
