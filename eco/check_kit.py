#!/usr/bin/env python3
# ==============================================================================
# check_kit.py : updated kit views against the installed kit
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

SCALE         = Decimal("1.12")
TOLERANCE     = Decimal("1e-9")
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
BANNED_NAMES  = re.compile(r"^(XOR2|XNOR2|MAJI?|FA|HA|INVxp33|INVxp67)x?\w*_ASAP7_75t_(R|L|SL)$")
CELL_LINE     = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?(\w+)\"?[ \t]*\)", re.M)
KIT_FOLDER    = "build/kit_update"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def read_text(path):
    data = Path(path).read_bytes()
    return (gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data).decode()


# ------------------------------------------------------------------------------
# Liberty, split at each cell's first line
# ------------------------------------------------------------------------------

def split_cells(text):
    """(text ahead of the first cell, {cell: its text}, closing line). Each cell runs to the next cell's line."""
    body_end = text.rstrip().rfind("\n") + 1
    body, closing = text[:body_end], text[body_end:]
    starts = [match.start() for match in CELL_LINE.finditer(body)]
    if not starts:
        raise ValueError("no cell found")
    names = [match[1] for match in CELL_LINE.finditer(body)]
    ends = starts[1:] + [len(body)]
    return body[:starts[0]], {name: body[start:end] for name, start, end in zip(names, starts, ends)}, closing


def check_liberty(kind, installed, generated, banned):
    before_head, before, before_close = split_cells(read_text(installed))
    after_head, after, after_close = split_cells(read_text(generated))
    gone = sorted(name for name in before if name in banned)
    if kind == "updated":
        if after_head != before_head or after_close != before_close:
            fail(f"{generated}: the library header or its end differs from the installed file")
        if present := sorted(name for name in after if name in banned):
            fail(f"{generated}: banned cells left in: {', '.join(present)}")
        expected = [name for name in before if name not in banned]
        if list(after) != expected:
            fail(f"{generated}: cells differ from the installed file less the banned ones "
                 f"(missing {sorted(set(expected) - set(after))}, extra {sorted(set(after) - set(expected))})")
        if changed := [name for name in expected if name in after and after[name] != before[name]]:
            fail(f"{generated}: {len(changed)} kept cells differ from the installed file, first {changed[0]}")
        if not gone:
            fail(f"{generated}: the installed file holds no banned cell, so it needs no update")
        return len(expected), len(gone)
    library = re.search(r"library\s*\(\s*(\w+)\s*\)", before_head)
    if after_head != before_head.replace(library[0], f"library ({library[1]}_removed)", 1) or after_close != before_close:
        fail(f"{generated}: the library header or its end differs from the installed file")
    if list(after) != gone:
        fail(f"{generated}: holds {sorted(after)}, not the banned cells {gone}")
    if changed := [name for name in gone if name in after and after[name].rstrip() != before[name].rstrip()]:
        fail(f"{generated}: {len(changed)} removed cells differ from the installed ones, first {changed[0]}")
    return len(after), 0


# ------------------------------------------------------------------------------
# Placement RC and extraction rules
# ------------------------------------------------------------------------------

def ratio(before, after):
    before, after = Decimal(before), Decimal(after)
    if before == 0:
        return Decimal(1) if after == 0 else Decimal("Infinity")
    return after / before


def expect(what, value, wanted):
    if abs(value - wanted) > TOLERANCE:
        fail(f"{what}: ratio {value:.6f}, expected {wanted:.2f}")


def check_placement_rc(installed, generated):
    before, after = read_text(installed).splitlines(), read_text(generated).splitlines()
    if len(before) != len(after):
        fail(f"{generated}: {len(after)} lines, the installed file has {len(before)}")
        return
    masked = re.compile(r"(-(?:capacitance|resistance)\s+)\S+")
    print(f"\n{'placement RC':<24}{'resistance':>12}{'capacitance':>13}")
    for old, new in zip(before, after):
        if masked.sub(r"\1#", old) != masked.sub(r"\1#", new):
            fail(f"{generated}: line '{new.strip()}' differs from '{old.strip()}' beyond its numbers")
            continue
        values = [dict(re.findall(r"-(capacitance|resistance)\s+(\S+)", line)) for line in (old, new)]
        if not values[0]:
            continue
        words = old.split()
        layer = words[2]
        name = f"{words[1][1:]} {layer}" if words[0] == "set_layer_rc" else f"wire {words[1][1:]}"
        wanted = {"resistance": Decimal(1),
                  "capacitance": SCALE if layer in SCALED_LAYERS or old.lstrip().startswith("set_wire_rc") else Decimal(1)}
        ratios = {}
        for key in values[0]:
            ratios[key] = ratio(values[0][key], values[1].get(key, "nan"))
            expect(f"placement RC {name} {key}", ratios[key], wanted[key])
        print(f"{name:<24}" + "".join(f"{ratios[key]:>{width}.4f}" if key in ratios else f"{'-':>{width}}"
                                      for key, width in (("resistance", 12), ("capacitance", 13))))


def check_rules(installed, generated):
    before, after = read_text(installed).splitlines(), read_text(generated).splitlines()
    if len(before) != len(after):
        fail(f"{generated}: {len(after)} lines, the installed file has {len(before)}")
        return
    table, inside, found = None, False, {}
    for number, (old, new) in enumerate(zip(before, after), 1):
        words = old.split()
        if words[:1] == ["Metal"]:
            lower = re.search(r"\bOVER (\d+)", old)
            upper = re.search(r"UNDER (\d+)", old)
            table = (int(words[1]), lower and int(lower[1]), upper and int(upper[1]), words[2])
        elif words[:2] == ["DIST", "count"]:
            inside = True
        elif words[:2] == ["END", "DIST"]:
            inside = False
        elif inside:
            columns_old, columns_new = old.split(), new.split()
            if len(columns_old) != 4 or len(columns_new) != 4:
                fail(f"{generated} line {number}: not four columns")
                continue
            if columns_old[0] != columns_new[0] or columns_old[3] != columns_new[3]:
                fail(f"{generated} line {number}: distance or resistance changed")
            if table[3] == "RESOVER":
                if old != new:
                    fail(f"{generated} line {number}: a resistance table changed")
                continue
            wanted = SCALE if f"M{table[0]}" in SCALED_LAYERS else Decimal(1)
            lower, upper = table[1], table[2]
            if table[0] <= 7:
                key = (table[0], "to M8 and above" if upper is not None and upper >= 8 else "to M7 and below")
            else:
                key = (table[0], "to M7 and below" if lower is not None and lower <= 7 else "to M8 and above")
            for column in (1, 2):
                value = ratio(columns_old[column], columns_new[column])
                if Decimal(columns_old[column]) == 0:
                    if Decimal(columns_new[column]) != 0:
                        fail(f"{generated} line {number}: a zero capacitance became {columns_new[column]}")
                    continue
                expect(f"{generated} line {number}", value, wanted)
                low, high, count = found.get(key, (value, value, 0))
                found[key] = (min(low, value), max(high, value), count + 1)
        elif old != new:
            fail(f"{generated} line {number}: '{new}' differs from '{old}'")
    print(f"\n{'extraction rules, wire on':<32}{'values':>8}{'lowest':>10}{'highest':>10}")
    for (layer, what), (low, high, count) in sorted(found.items()):
        print(f"{'M' + str(layer) + ', ' + what:<32}{count:>8}{low:>10.4f}{high:>10.4f}")
    if not found:
        fail(f"{generated}: no capacitance read")


# ------------------------------------------------------------------------------
# Sign-off corners against the manifest
# ------------------------------------------------------------------------------

def check_config(config, manifest, generated):
    settings = tomllib.loads(Path(config).read_text())
    corners = {entry["name"]: entry for entry in settings.get("corner", [])}
    variables = {key: os.environ.get(key, "") for key in ("FLOW_HOME", "PDK_ROOT")} | settings.get("vars", {})

    def expanded(text):
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda match: expanded(str(variables.get(match[1] or match[2], match[0]))), text)

    def same(path):
        path = os.path.normpath(path)
        return path.replace(str(generated), KIT_FOLDER, 1) if path.startswith(str(generated)) else path

    def files(patterns):
        return sorted(same(path) for pattern in patterns for path in sorted(glob.glob(expanded(pattern))) or [expanded(pattern)])

    for corner in ("SS", "TT", "FF"):
        entry = corners.get(corner)
        if not entry:
            fail(f"{config}: no [[corner]] {corner}")
            continue
        loaded = sorted(same(path) for kind, path in manifest[corner] if kind != "removed")
        removed = sorted(same(path) for kind, path in manifest[corner] if kind == "removed")
        if files(entry.get("lib", [])) != loaded:
            fail(f"{config}: corner {corner} lib differs from the manifest's installed and updated files")
        if files(entry.get("extra_lib", [])) not in ([], removed):
            fail(f"{config}: corner {corner} extra_lib is not the manifest's removed cells")
        if files([entry.get("rcx", "")]) != [f"{KIT_FOLDER}/rcx_patterns.rules"]:
            fail(f"{config}: corner {corner} rcx is not the updated extraction rules")
    print(f"\n{config}: corners {', '.join(sorted(corners))} read against the manifest")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", default=KIT_FOLDER)
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--config", default="signoff/orc_cache_eco.toml")
    args = parser.parse_args()
    generated, kit = Path(args.generated), Path(args.kit)

    banned = set(read_text(generated / "banned.txt").split())
    manifest, by_corner, installed_names = [], {}, set()
    for line in read_text(generated / "libs.txt").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        corner, flavour, group, kind, path = line.split()
        manifest.append((corner, flavour, group, kind, path))
        by_corner.setdefault(corner, []).append((kind, path))

    # Liberty files, one entry a corner, flavour and group
    print(f"{'corner':<7}{'flavour':<8}{'group':<8}{'kind':<10}{'cells':>6}{'removed':>8}")
    groups = {}
    for corner, flavour, group, kind, path in manifest:
        groups.setdefault((corner, flavour, group), []).append(kind)
        stem = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[flavour]
        installed = kit / "lib/NLDM" / Path(path).name
        if not re.fullmatch(rf"asap7sc7p5t_{group}_{stem}_{corner}_nldm_\d+\.lib(\.gz)?", installed.name) or not installed.is_file():
            fail(f"{path}: no installed {group} {stem} {corner} file of that name")
            continue
        names = CELL_LINE.findall(read_text(installed))
        installed_names.update(names)
        if kind == "installed":
            if Path(path) != installed:
                fail(f"{path}: not the installed file {installed}")
            if present := sorted(set(names) & banned):
                fail(f"{path}: loaded as installed, but holds banned cells {', '.join(present)}")
            counts = (len(names), 0)
        else:
            counts = check_liberty(kind, installed, path, banned)
        print(f"{corner:<7}{flavour:<8}{group:<8}{kind:<10}{counts[0]:>6}{counts[1]:>8}")
    for key, kinds in sorted(groups.items()):
        if sorted(kinds) not in (["installed"], ["removed", "updated"]):
            fail(f"libs.txt: {' '.join(key)} is listed as {', '.join(kinds)}")
    if len(groups) != 45:
        fail(f"libs.txt: {len(groups)} corner, flavour and group entries, expected 45")

    # Banned list against the names
    by_name = {name for name in installed_names if BANNED_NAMES.match(name)}
    if by_name != banned:
        fail(f"banned.txt differs from the cells named as banned: extra {sorted(banned - by_name)}, missing {sorted(by_name - banned)}")
    print(f"\nbanned.txt: {len(banned)} cells, the kit's XOR2, XNOR2, MAJ, MAJI, FA, HA, INVxp33 and INVxp67 in R, L and SL")

    check_placement_rc(kit / "setRC.tcl", generated / "setRC.tcl")
    check_rules(kit / "rcx_patterns.rules", generated / "rcx_patterns.rules")
    check_config(args.config, by_corner, generated)

    print(f"\nCHECK KIT {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_kit: {error}\nCHECK KIT FAIL: cannot run", file=sys.stderr)
        sys.exit(1)
