#!/usr/bin/env python3
# ==============================================================================
# cones.py : fan-in cones of the changed registers, as a patch
# ==============================================================================
"""Reads the resynthesized netlist and writes the fan-in cone of every changed
register as a Tcl patch for eco/eco2/1_patch.tcl.

usage: cones.py NETLIST REGISTERS PATCH_TCL REPORT

REGISTERS holds one register name a line without Yosys's type suffix, with an
optional "new" after it for a register that the database lacks. A cone runs
back from the register's D pin to register outputs, macro outputs and input
ports. Tie cells inside a cone are copied with it.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


def bits(text):
    """Net names of one connection, a bit each, in order."""
    text = text.strip()
    if text.startswith("{"):
        return [b for part in split_concat(text[1:-1]) for b in bits(part)]
    return [text.rstrip()]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [p.strip() for p in parts if p.strip()]


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = [clean(b) for b in bits(net)] if net.strip() else []
            pins[pin] = nets
        cells[clean(name)] = (master, pins)
    return ports, cells


def main():
    netlist, register_file, patch_path, report_path = sys.argv[1:5]
    ports, cells = read_netlist(netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for index, net in enumerate(nets):
                    driver[net] = (name, pin, index)

    by_base = {}
    for name, (master, _) in cells.items():
        if master.startswith("DFF"):
            by_base.setdefault(base_name(name), []).append(name)

    registers = []
    for line in open(register_file):
        fields = line.split("#")[0].split()
        if fields:
            registers.append((fields[0], len(fields) > 1 and fields[1] == "new"))
    if not registers:
        sys.exit(f"cones: {register_file} lists no register")

    cone, leaves, roots, missing = {}, {}, [], []
    for register, new in registers:
        names = by_base.get(register, [])
        if len(names) != 1:
            missing.append(f"{register}: {len(names)} registers of that name in {netlist}")
            continue
        master, pins = cells[names[0]]
        d_net = pins["D"][0]
        roots.append((register, new, names[0], d_net, pins["QN"][0], pins["CLK"][0]))
        stack = [d_net]
        while stack:
            net = stack.pop()
            if net in leaves or net in ("1'b0", "1'b1"):
                continue
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            if net not in driver:
                missing.append(f"{register}: net {net} has no driver")
                continue
            name, pin, index = driver[net]
            cell_master, cell_pins = cells[name]
            if cell_master.startswith(("DFF", "ICG", "fake")):
                kind = "register" if cell_master.startswith("DFF") else "macro"
                leaves[net] = (kind, base_name(name) if kind == "register" else name, f"{pin} {index}")
                continue
            if name in cone:
                continue
            cone[name] = (cell_master, cell_pins)
            for input_pin, nets in cell_pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.extend(nets)
    if missing:
        sys.exit("cones: " + "\n".join(missing))

    # Registers that are new are cone leaves too, where another cone reads them
    new_registers = {r for r, new, *_ in roots if new}

    with open(patch_path, "w") as out:
        out.write("# Generated by eco/eco2/cones.py from %s; do not edit\n" % netlist)
        for net, (kind, owner, where) in sorted(leaves.items()):
            if kind == "register" and owner in new_registers:
                kind = "new_register"
            out.write(f"eco_leaf {{{net}}} {kind} {{{owner}}} {{{where}}}\n")
        for name, (master, pins) in sorted(cone.items()):
            connections = " ".join(f"{pin} {{{nets[0]}}}" for pin, nets in sorted(pins.items()))
            out.write(f"eco_cell {{{name}}} {master} {{{connections}}}\n")
        for register, new, full_name, d_net, qn_net, clk_net in roots:
            out.write(f"eco_root {{{register}}} {'new' if new else 'changed'} {{{full_name}}} {{{d_net}}} {{{qn_net}}}\n")
            if new:
                # flops of the same module on the same clock net, to take the clock leaf from
                module = register.split(".")[0]
                peers = sorted(base_name(name) for name, (master, pins) in cells.items()
                               if master.startswith("DFF") and pins["CLK"][0] == clk_net
                               and name.startswith(module + ".") and base_name(name) not in new_registers)
                out.write(f"eco_peers {{{register}}} {{{' '.join(peers)}}}\n")

    kinds = {}
    for master, _ in cone.values():
        family = re.sub(r"x\d.*", "", master)
        kinds[family] = kinds.get(family, 0) + 1
    with open(report_path, "w") as out:
        out.write(f"registers  {len(roots)} ({len(new_registers)} new)\n")
        out.write(f"cone cells {len(cone)}\n")
        out.write(f"leaf nets  {len(leaves)}\n")
        for kind in ("register", "macro", "port"):
            out.write(f"  {kind:<9} {sum(1 for k, *_ in leaves.values() if k == kind)}\n")
        for family, count in sorted(kinds.items()):
            out.write(f"  {family:<9} {count}\n")


if __name__ == "__main__":
    main()
