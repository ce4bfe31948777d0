#!/usr/bin/env python3
"""Kit cell models from Liberty"""

import argparse
import gzip
import re
import sys

# Delay flop outputs by 10 ps after the clock edge. The clock reaches the flops through gates and
# buffers that add delta cycles, and a zero-delay flop behind them would take the new value of its
# neighbour.
CLOCK_TO_Q = "0.010"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_cells(path):
    """Cell name -> pins, flop, latch and state table entries, read line by line."""
    cells = {}
    cell = None
    group = None
    depth = 0
    pending = ""
    with open_text(path) as handle:
        for raw in handle:
            line = pending + raw.strip()

            # Join continued lines
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""

            opened = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', line)
            kind = opened.group(1) if opened else ""
            name = opened.group(2).replace('"', "").strip() if opened else ""

            # Open a cell, or a group of interest inside it
            if opened and depth == 1 and kind == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "statetable": False}
                cells[name] = cell
            elif opened and depth == 2 and cell is not None:
                if kind == "pin":
                    group = {"direction": None, "function": None}
                    cell["pins"][name] = group
                elif kind in ("ff", "latch"):
                    group = {"states": name.replace(" ", "").split(",")}
                    cell[kind] = group
                elif kind == "statetable":
                    cell["statetable"] = True

            # Keep the simple attributes of that group
            elif depth == 3 and group is not None:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()

            depth += line.count("{") - line.count("}")
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None
    return cells


def expression(text):
    """Liberty Boolean function -> Verilog expression"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*+^&|()]|\s+|.", text)
    out = []
    for token in tokens:
        if token.isspace():
            continue
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "0":
            out.append("1'b0")
        elif token == "1":
            out.append("1'b1")
        elif token == "(" or token == ")" or re.fullmatch(r"[A-Za-z_]\w*", token):
            # Reject juxtaposed operands (an implicit AND), which the kit does not use
            if out and re.fullmatch(r"[\w)']+", out[-1]) and token != ")":
                raise ValueError(f"implicit AND in '{text}'")
            out.append(token)
        else:
            raise ValueError(f"unsupported token '{token}' in '{text}'")
    return "".join(out)


def module(name, cell):
    """Verilog text of one cell, or None for a cell that is not modelled"""
    if cell["statetable"]:
        return None
    pins = cell["pins"]
    inputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "input")
    outputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "output")
    if not outputs:
        return None
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Flop, unknown after an uncertain edge unless its state would not change
    flop = cell["ff"]
    if flop:
        if "clear" in flop or "preset" in flop:
            return None
        state, inverse = (flop["states"] + [""])[:2]
        clock = expression(flop["clocked_on"])
        lines += [
            f"  reg {state};",
            "  reg clock_last;",
            f"  wire clock_now = {clock};",
            f"  wire next_state = {expression(flop['next_state'])};",
            "  always @(clock_now) begin",
            "    if (clock_last === 1'b0 && clock_now === 1'b1)",
            f"      {state} <= #{CLOCK_TO_Q} next_state;",
            "    else if (clock_last !== 1'b1 && clock_now !== 1'b0)",
            f"      {state} <= #{CLOCK_TO_Q} ({state} === next_state) ? {state} : 1'bx;",
            "    clock_last = clock_now;",
            "  end",
        ]
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    # Latch, unknown under an uncertain enable unless its state would not change
    latch = cell["latch"]
    if latch:
        if "clear" in latch or "preset" in latch:
            return None
        state, inverse = (latch["states"] + [""])[:2]
        lines += [
            f"  reg {state};",
            f"  wire open = {expression(latch['enable'])};",
            f"  wire data = {expression(latch['data_in'])};",
            "  always @* begin",
            "    if (open === 1'b1)",
            f"      {state} = data;",
            f"    else if (open !== 1'b0 && {state} !== data)",
            f"      {state} = 1'bx;",
            "  end",
        ]
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    for pin in outputs:
        function = pins[pin]["function"]
        if function is None:
            return None
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of kit cells from Liberty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--own", action="append", default=[], help="files whose modules replace the generated ones")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Skip cells that the project models itself
    own = set()
    for path in arguments.own:
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    written = 0
    skipped = []
    seen = set()
    with open(arguments.output, "w") as out:
        # Mark the file as generated
        out.write("// Generated by checks/cell_models.py from the kit's Liberty files. Do not edit or commit.\n")
        out.write("`timescale 1ns/1ps\n\n")
        for path in arguments.liberty:
            print(f"cell_models: reading {path}", flush=True)
            for name, cell in read_cells(path).items():
                if name in own or name in seen:
                    continue
                seen.add(name)
                text = module(name, cell)
                if text is None:
                    skipped.append(name)
                    continue
                out.write(text + "\n\n")
                written += 1
    print(f"cell_models: wrote {written} models to {arguments.output}, {len(own)} taken from the project's own files")
    print(f"cell_models: not modelled: {' '.join(sorted(skipped)) or 'none'}")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
