#!/usr/bin/env python3
# ==============================================================================
# kit_update.py : updated Liberty, placement RC and extraction rules
# ==============================================================================

import argparse
import functools
import gzip
import itertools
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

CAP_SCALE     = Decimal("1.12")
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
CORNERS       = ("SS", "TT", "FF")
FLAVOURS      = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS        = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                 "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
BANNED_BY_NAME = ("INVxp33", "INVxp67")
FUNCTION_NAMES = re.compile(r"^(XOR|XNOR|MAJI?|FA|HA)[0-9x]")


class KitError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

BRACE   = re.compile(r'(?:[^"{}/]+|"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|/)*([{}])', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
HEADER  = re.compile(r"^(\w+)\s*\(\s*(.*?)\s*\)$", re.S)


class Cell:
    def __init__(self, name, start, end):
        self.name, self.start, self.end = name, start, end
        self.pins = {}


def read_text(path):
    data = Path(path).read_bytes()
    return (gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data).decode()


def write_text(path, text, compressed):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    data = text.encode()
    if compressed:
        data = gzip.compress(data, mtime=0)
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_bytes(data)
    temporary.replace(path)


def statements(chunk):
    """Statements of the text between two braces. The kit ends some attributes at the line without a semicolon."""
    if "/*" in chunk:
        chunk = COMMENT.sub("", chunk)
    chunk = chunk.replace("\\\n", " ")
    return [line.strip() for line in re.split(r"[;\n]", chunk) if line.strip()]


def scan_liberty(text, path):
    """Cells of a library in order, each with its span and its pins' direction and function."""
    stack, cells, start = [], [], 0

    def attributes(chunk):
        if not (len(stack) == 3 and stack[-1][0] == "pin" and stack[1][0] == "cell"):
            return
        for line in statements(chunk):
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", line)
            if attribute and attribute[1] in ("direction", "function"):
                for name in stack[-1][1]:
                    cells[-1].pins.setdefault(name, {})[attribute[1]] = attribute[2].strip('"')

    for match in BRACE.finditer(text):
        token = match[1]
        if token == "{":
            line_start = max(text.rfind("\n", start, match.start(1)), start)
            attributes(text[start:line_start])
            lines = statements(text[line_start:match.start(1)])
            header = HEADER.match(lines[-1]) if lines else None
            if not header:
                raise KitError(f"{path}: unreadable group header at offset {match.start(1)}")
            kind, names = header[1], [name.strip().strip('"') for name in header[2].split(",")]
            stack.append((kind, names))
            if kind == "cell" and len(stack) == 2:
                cells.append(Cell(names[0], line_start, None))
        elif token == "}":
            if not stack:
                raise KitError(f"{path}: unbalanced brace at offset {match.start(1)}")
            attributes(text[start:match.start(1)])
            kind, names = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cells[-1].end = match.end()
        start = match.end()
    if stack or not cells:
        raise KitError(f"{path}: {'unclosed group' if stack else 'no cell found'}")
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as nested tuples. ! and ' bind tightest, then ^, then AND, then OR."""
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"unreadable function '{text}'")
        tokens.append(match[1])
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise KitError(f"unbalanced parenthesis in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise KitError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in (")", "+", "|", "^", "'")):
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
    if peek() is not None:
        raise KitError(f"trailing '{peek()}' in '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


@functools.lru_cache(maxsize=None)
def classify(function):
    """Name of the function class over its true support, or None for any other function."""
    tree = parse_function(function)
    names = sorted(variables(tree))
    table = {bits: evaluate(tree, dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))}
    support = [position for position in range(len(names))
               if any(table[bits] != table[bits[:position] + (1 - bits[position],) + bits[position + 1:]] for bits in table)]
    reduced = {}
    for bits, value in table.items():
        reduced[tuple(bits[position] for position in support)] = value
    ones = {bits for bits, value in reduced.items() if value}
    count = len(support)
    parity = {bits for bits in reduced if sum(bits) % 2}
    majority = {bits for bits in reduced if 2 * sum(bits) > count}
    conjunction = {bits for bits in reduced if all(bits)}
    classes = {
        2: {"xor2": parity, "xnor2": set(reduced) - parity, "and2": conjunction, "nand2": set(reduced) - conjunction},
        3: {"xor3": parity, "xnor3": set(reduced) - parity, "maj3": majority, "inverted maj3": set(reduced) - majority},
    }.get(count, {})
    return next((name for name, members in classes.items() if members == ones), None)


BANNED_CLASSES = {"xor2", "xnor2", "xor3", "xnor3", "maj3", "inverted maj3"}


def family(cell):
    """The banned family of a cell, from its output functions, or None."""
    found = set()
    for pin, attributes in cell.pins.items():
        if attributes.get("direction") == "output" and attributes.get("function"):
            found.add(classify(attributes["function"]))
    if not found & BANNED_CLASSES:
        return None
    if len(found) > 1:
        if found >= {"xnor3", "inverted maj3"} or found >= {"xor3", "maj3"}:
            return "full adder"
        if found & {"xor2", "xnor2"} and found & {"and2", "nand2"}:
            return "half adder"
        return "mixed"
    only = found.pop()
    return {"xor2": "XOR", "xor3": "XOR", "xnor2": "XNOR", "xnor3": "XNOR"}.get(only, "majority")


def flavour_of(name):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    if not match:
        raise KitError(f"cell {name} has no flavour suffix")
    return match[1]


# ------------------------------------------------------------------------------
# Placement RC and extraction rules
# ------------------------------------------------------------------------------

def scaled(number):
    """The number times the scale, exact, in the kit's exponent style."""
    value = Decimal(number)
    if value == 0:
        return number
    value = (value * CAP_SCALE).normalize()
    text = format(value, f".{len(value.as_tuple().digits) - 1}E")
    text = re.sub(r"E([+-])(\d)$", r"E\g<1>0\2", text)
    return text if "E" in number else text.lower()


def update_placement_rc(text):
    lines = []
    for line in text.splitlines(keepends=True):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        # Signal and clock wires run on M1 to M7 only, so their mean capacitance scales too
        if (layer and layer[1] in SCALED_LAYERS) or re.match(r"\s*set_wire_rc\s", line):
            line, count = re.subn(r"(-capacitance\s+)(\S+)", lambda match: match[1] + scaled(match[2]), line)
            if count != 1:
                raise KitError(f"placement RC: no capacitance in '{line.strip()}'")
        lines.append(line)
    return "".join(lines)


def update_rules(text):
    """Scale the coupling and fringe columns of every table that belongs to a wire on M1 to M7."""
    lines, table, inside = [], None, False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            table = (int(words[1]), words[2])
        elif words[:2] == ["DIST", "count"]:
            inside = True
        elif words[:2] == ["END", "DIST"]:
            inside = False
        elif inside:
            if len(words) != 4 or not all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word, re.I) for word in words):
                raise KitError(f"extraction rules line {number}: expected 4 numbers, got '{line.strip()}'")
            if table[1] != "RESOVER" and f"M{table[0]}" in SCALED_LAYERS:
                distance, coupling, fringe, resistance = words
                line = f"{distance} {scaled(coupling)} {scaled(fringe)} {resistance}\n"
        elif words and not re.match(r"(Extraction|DIAGMODEL|LayerCount|DensityRate|DensityModel|WIDTH|END DensityModel)", line.strip()):
            raise KitError(f"extraction rules line {number}: unexpected '{line.strip()}'")
        lines.append(line)
    return "".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def installed_files(kit):
    for corner, flavour, group in itertools.product(CORNERS, FLAVOURS, GROUPS):
        yield corner, flavour, group, Path(kit) / "lib/NLDM" / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_{GROUPS[group]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--inputs", action="store_true", help="list the input files and stop")
    args = parser.parse_args()
    kit, out = Path(args.kit), Path(args.out)
    sources = [path for *_, path in installed_files(kit)] + [kit / "setRC.tcl", kit / "rcx_patterns.rules"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise KitError(f"missing kit files: {', '.join(missing)}")
    if args.inputs:
        print("\n".join(str(path) for path in sources))
        return 0

    # Classify every cell of every corner
    libraries, banned_by_corner = {}, {}
    for corner, flavour, group, path in installed_files(kit):
        text = read_text(path)
        cells = scan_liberty(text, path)
        banned = {}
        for cell in cells:
            if flavour_of(cell.name) != flavour:
                raise KitError(f"{path}: cell {cell.name} is not of flavour {flavour}")
            kind = family(cell) or ("inverter" if cell.name.split("_")[0] in BANNED_BY_NAME else None)
            if kind:
                banned[cell.name] = kind
        libraries[corner, flavour, group] = (path, text, cells, banned)
        banned_by_corner.setdefault(corner, {}).update(banned)
    if not all(banned_by_corner[corner] == banned_by_corner["SS"] for corner in CORNERS):
        raise KitError("the banned cells differ between corners")
    banned = banned_by_corner["SS"]
    missing = [stem for stem in BANNED_BY_NAME for flavour in FLAVOURS if f"{stem}_ASAP7_75t_{flavour}" not in banned]
    if missing:
        raise KitError(f"cells banned by name are not in the kit: {', '.join(missing)}")

    # Names against functions
    names = {cell.name for _, _, cells, _ in libraries.values() for cell in cells}
    by_name = {name for name in names if FUNCTION_NAMES.match(name) or name.split("_")[0] in BANNED_BY_NAME}
    for name in sorted(by_name - banned.keys()):
        print(f"name check: {name} is named as a banned cell, but its function is not banned")
    for name in sorted(banned.keys() - by_name):
        print(f"name check: {name} is banned by its function ({banned[name]}), but its name does not say so")
    if by_name == banned.keys():
        print(f"name check: the {len(banned)} cells banned by function and name are the ones that their names give")

    # Updated and removed Liberty, manifest
    manifest = [f"{'# corner':<8}  {'flavour':<7}  {'group':<6}  {'kind':<9}  file"]
    written = set()
    for (corner, flavour, group), (path, text, cells, banned_here) in libraries.items():
        compressed = path.suffix == ".gz"
        if not banned_here:
            manifest.append(f"{corner:<8}  {flavour:<7}  {group:<6}  {'installed':<9}  {path}")
            continue
        kept, removed, last = [], [], 0
        header_end = min(cell.start for cell in cells)
        for cell in cells:
            kept.append(text[last:cell.start])
            if cell.name in banned_here:
                removed.append(text[cell.start:cell.end])
            else:
                kept.append(text[cell.start:cell.end])
            last = cell.end
        kept.append(text[last:])
        tail = text[max(cell.end for cell in cells):]
        library_name = re.search(r"library\s*\(\s*(\w+)\s*\)", text[:header_end])
        header = text[:header_end].replace(library_name[0], f"library ({library_name[1]}_removed)", 1)
        updated_path, removed_path = out / "lib" / path.name, out / "removed" / path.name
        write_text(updated_path, "".join(kept), compressed)
        write_text(removed_path, header + "".join(removed) + tail, compressed)
        written |= {updated_path, removed_path}
        manifest.append(f"{corner:<8}  {flavour:<7}  {group:<6}  {'updated':<9}  {updated_path}")
        manifest.append(f"{corner:<8}  {flavour:<7}  {group:<6}  {'removed':<9}  {removed_path}")
    for folder in ("lib", "removed"):
        for stale in (out / folder).glob("*"):
            if stale not in written:
                stale.unlink()

    # Wires
    write_text(out / "setRC.tcl", update_placement_rc(read_text(kit / "setRC.tcl")), False)
    write_text(out / "rcx_patterns.rules", update_rules(read_text(kit / "rcx_patterns.rules")), False)

    write_text(out / "banned.txt", "".join(f"{name}\n" for name in sorted(banned)), False)
    write_text(out / "libs.txt", "\n".join(manifest) + "\n", False)

    # Summary by family and flavour
    families = sorted(set(banned.values()))
    print(f"{'family':<12}" + "".join(f"{flavour:>6}" for flavour in FLAVOURS) + f"{'total':>7}")
    for kind in families:
        counts = [sum(1 for name, other in banned.items() if other == kind and flavour_of(name) == flavour) for flavour in FLAVOURS]
        print(f"{kind:<12}" + "".join(f"{count:>6}" for count in counts) + f"{sum(counts):>7}")
    print(f"{'all':<12}" + "".join(f"{sum(1 for name in banned if flavour_of(name) == flavour):>6}" for flavour in FLAVOURS)
          + f"{len(banned):>7}")
    print(f"kit update: {len(banned)} banned cells, {len(written) // 2} Liberty files updated, written to {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
