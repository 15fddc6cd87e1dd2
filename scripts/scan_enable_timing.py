#!/usr/bin/env python3
# ==============================================================================
# scan_enable_timing.py : shift-mode timing report from scan_en, per corner
# ==============================================================================
"""Report the worst setup and hold path from the scan_en port in shift mode.

Usage: scan_enable_timing.py CONFIG OUT_DIR [--sdc FILE ...] [--threads N]

CONFIG is a level's sign-off configuration (signoff/NAME.toml). The script
reads from it the final database, the shift mode's constraint files and
variables, and the Liberty files and extraction rules of each corner (the
kit's installed views where the configuration lists no corner). For each
corner it runs one OpenROAD session of its own: the database, that corner's
Liberty, parasitics extracted afresh with the corner's rules (the cut layers
given the kit's via resistance from its setRC.tcl first), written as SPEF and
read back, since the timer does not take extracted wires in the session
otherwise, and the shift
constraints with the clocks propagated. It then reports the worst path from
scan_en for setup (max) and for hold (min) in each path group: "clk" and
"apb_clk" hold the SE pins of each domain timed against that domain's own
delay on scan_en, and "path delay" the leg of each clock's delay into the
other domain, which the crossings' bound of one core period holds. Last, it
lists every endpoint of the mode that misses setup, whatever the path's start.

The check fails when any corner's session fails, when a report is missing or
can't be read, when a report finds no path from scan_en to the SE pins of
either domain (as when the constraints hold the port by case analysis), when
a path from scan_en ends elsewhere than an SE pin, or when a setup miss is
not a leg of scan_en into the other domain: those legs are the one setup miss
that signoff/pending lists for shift mode, and no other may hide behind that
row. Hold is not listed here: this session's wires differ from sign-off's by
a few ps, and sign-off judges hold in full. The slack is reported, not
judged: sign-off judges it.

--sdc replaces the mode's constraint files, to show the check failing on
constraints that hold scan_en constant. --odb reads another database of the
level, and --placement estimates wires from placement instead of extracting
them, for a database not yet routed; neither is used by the own checks.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNER_TAGS = {"SS": "SS", "TT": "TT", "FF": "FF"}


def fail(message):
    print(f"scan_en timing: FAIL: {message}")
    sys.exit(1)


def expand(text, variables):
    """Expand $NAME from the configuration's [vars], then from the environment."""
    def one(match):
        name = match.group(1)
        if name in variables:
            return expand(variables[name], variables)
        if name in os.environ:
            return os.environ[name]
        fail(f"variable ${name} in '{text}' is not set")
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", one, text)


def kit_libs(tag):
    """The flow's cell views for one corner: LVT, RVT and SLVT, five groups each."""
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO_{f}_{t}_nldm_211120.lib.gz", "INVBUF_{f}_{t}_nldm_220122.lib.gz",
                      "OA_{f}_{t}_nldm_211120.lib.gz", "SIMPLE_{f}_{t}_nldm_211120.lib.gz",
                      "SEQ_{f}_{t}_nldm_220123.lib"):
            files.append(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_" + group.format(f=flavor, t=tag)))
    return files


def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    variables = config.get("vars", {})
    odb = config.get("files", {}).get("odb")
    if not odb:
        fail(f"{path} names no [files] odb")
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "shift"]
    if len(modes) != 1:
        fail(f"{path} has {len(modes)} shift modes, not one")
    shift = modes[0]
    macros = [macro["name"] for macro in config.get("macro", [])]
    if not macros:
        fail(f"{path} lists no macro")
    macro_libs = [os.path.join(KIT, "lib", "NLDM", f"{name}.lib") for name in macros]
    corners = []
    if config.get("corner"):
        for corner in config["corner"]:
            libs = [expand(lib, variables) for lib in corner.get("lib", [])]
            rules = expand(corner.get("rcx", os.path.join(KIT, "rcx_patterns.rules")), variables)
            corners.append((corner["name"], libs + macro_libs, rules))
    else:
        for name, tag in CORNER_TAGS.items():
            corners.append((name, kit_libs(tag) + macro_libs, os.path.join(KIT, "rcx_patterns.rules")))
    return expand(odb, variables), shift.get("sdc", []), shift.get("vars", {}), corners


SESSION = """\
suppress_message STA 1212
read_db {odb}
foreach lib {{{libs}}} {{ read_liberty $lib }}
{parasitics}
set clock_tree_built 1
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
foreach {{kind delay}} {{setup max hold min}} {{
    report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded \\
        -digits 1 -group_path_count 1 -endpoint_path_count 1 > {out}/$kind.rpt
}}
report_checks -path_delay max -slack_max 0 -format short -digits 1 \\
    -group_path_count 100000 -endpoint_path_count 1 > {out}/setup_misses.rpt
puts "scan_en reports written"
"""


def via_resistance(rules):
    """Tcl that gives the cut layers the kit's via resistance (its setRC.tcl, in kilohms), before extraction."""
    setrc = os.path.join(os.path.dirname(rules), "setRC.tcl")
    if not os.path.isfile(setrc):
        setrc = os.path.join(KIT, "setRC.tcl")
    with open(setrc) as handle:
        vias = re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)", handle.read(), re.M)
    if not vias:
        fail(f"no via resistance in {setrc}")
    return "\n".join(f"[[ord::get_db_tech] findLayer {via}] setResistance {float(ohms) * 1000.0:.4g}"
                     for via, ohms in vias)


def run_corner(corner, odb, sdcs, mode_vars, out_dir, threads, placement):
    name, libs, rules = corner
    corner_dir = os.path.join(out_dir, name)
    os.makedirs(corner_dir, exist_ok=True)
    for kind in ("setup", "hold", "setup_misses"):
        path = os.path.join(corner_dir, f"{kind}.rpt")
        if os.path.exists(path):
            os.remove(path)
    for path in [odb, rules, *libs, *sdcs]:
        if not os.path.isfile(path):
            return name, f"missing file {path}"
    script = os.path.join(corner_dir, "session.tcl")
    with open(script, "w") as handle:
        if placement:
            parasitics = f"source {KIT}/setRC.tcl\nestimate_parasitics -placement"
        else:
            parasitics = (f"{via_resistance(rules)}\ndefine_process_corner -ext_model_index 0 X\n"
                          f"extract_parasitics -ext_model_file {rules}\n"
                          f"write_spef {corner_dir}/extracted.spef\nread_spef {corner_dir}/extracted.spef")
        handle.write(SESSION.format(odb=odb, libs=" ".join(libs), parasitics=parasitics, sdcs=" ".join(sdcs),
                                    out=corner_dir))
    env = dict(os.environ, **{key: str(value) for key, value in mode_vars.items()})
    env["SIGNOFF_MODE"] = "shift"
    log = os.path.join(corner_dir, "session.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=1800)
    if result.returncode != 0:
        return name, f"OpenROAD ended with {result.returncode}, see {log}"
    with open(log) as handle:
        text = handle.read()
    if "scan_en reports written" not in text:
        return name, f"the session did not finish, see {log}"
    return name, None


def read_path(block):
    """One path of a full report: path group, slack (ps), endpoint pin, its cell, and the startpoint's clock."""
    start = re.search(r"^Startpoint: scan_en \(input port clocked by (\S+)\)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not start or not group or not slack:
        return None
    arrival = block.split("data arrival time")[0]
    pins = re.findall(r"^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+) \((\S+)\)$", arrival, re.M)
    if not pins:
        return None
    pin, cell = pins[-1]
    return group.group(1).strip(), float(slack.group(1)), pin, cell, start.group(1)


def read_report(path):
    """Every path of a full report from scan_en (the worst of each path group)."""
    if not os.path.isfile(path):
        return None, f"no report {path}"
    with open(path) as handle:
        text = handle.read()
    if "No paths found" in text:
        return None, "no path from scan_en"
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        return None, f"cannot read {path}"
    paths = []
    for block in blocks:
        found = read_path("Startpoint: " + block)
        if found is None:
            return None, f"cannot read a path of {path}"
        paths.append(found)
    return paths, None


def read_misses(path):
    """Every missing path of a short report: (startpoint, endpoint, path group)."""
    if not os.path.isfile(path):
        return None, f"no report {path}"
    with open(path) as handle:
        text = handle.read()
    if "No paths found" in text:
        return [], None
    misses = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n")[0].strip()
        end = re.search(r"^Endpoint: (.+)$", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        if not end or not group:
            return None, f"cannot read a path of {path}"
        misses.append((start, end.group(1).strip(), group.group(1).strip()))
    if not misses:
        return None, f"cannot read {path}"
    return misses, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("out_dir")
    parser.add_argument("--sdc", nargs="+", help="constraint files in place of the shift mode's")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--odb", help="another database of the level")
    parser.add_argument("--placement", action="store_true", help="estimate wires from placement")
    args = parser.parse_args()

    odb, sdcs, mode_vars, corners = read_config(args.config)
    if args.sdc:
        sdcs = args.sdc
    if args.odb:
        odb = args.odb
    os.makedirs(args.out_dir, exist_ok=True)
    print(f"scan_en timing of {odb} in shift mode ({' '.join(sdcs)}), corners {' '.join(c[0] for c in corners)}")

    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, odb, sdcs, mode_vars, args.out_dir, args.threads,
                                                         args.placement),
                                corners))
    problems = [f"{name}: {problem}" for name, problem in results if problem]
    failed = {name for name, problem in results if problem}

    lines = []
    for name, _, _ in corners:
        if name in failed:
            continue
        for kind in ("setup", "hold"):
            path = os.path.join(args.out_dir, name, f"{kind}.rpt")
            paths, problem = read_report(path)
            if problem:
                problems.append(f"{name} {kind}: {problem}")
                continue
            for group, slack, pin, cell, clock in sorted(paths):
                lines.append(f"{name} {kind:5s} {group:10s} worst slack {slack:+8.1f} ps at {pin} ({cell}), "
                             f"scan_en on {clock}")
                if not pin.endswith("/SE"):
                    problems.append(f"{name} {kind}: a path from scan_en ends at {pin}, not at an SE pin")
            groups = {group for group, *_ in paths}
            for domain in ("clk", "apb_clk"):
                if domain not in groups:
                    problems.append(f"{name} {kind}: no path from scan_en timed against {domain} in its own domain")
            if kind != "setup":
                continue
            misses, problem = read_misses(os.path.join(args.out_dir, name, "setup_misses.rpt"))
            if problem:
                problems.append(f"{name} {kind}: {problem}")
                continue
            legs = [m for m in misses if m[0].startswith("scan_en ") and m[2] == "path delay"]
            others = [m for m in misses if m not in legs]
            lines.append(f"{name} setup endpoints that miss in the mode: {len(legs)} legs of scan_en into the other "
                         f"domain, {len(others)} other")
            for start, end, group in others[:20]:
                problems.append(f"{name} {kind}: a miss that is no leg of scan_en: {start} to {end} ({group})")

    with open(os.path.join(args.out_dir, "summary.txt"), "w") as handle:
        for line in lines + [f"problem: {p}" for p in problems]:
            handle.write(line + "\n")
    for line in lines:
        print(line)
    if problems:
        for problem in problems:
            print(f"scan_en timing: FAIL: {problem}")
        sys.exit(1)
    print("scan_en timing: PASS (paths from scan_en to the SE pins of both domains at every corner, setup and hold; "
          "no setup miss but the legs into the other domain)")


if __name__ == "__main__":
    main()
