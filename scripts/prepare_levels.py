#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

from settings import SettingsError, latest_stage, stage_number


def fresh(outputs, inputs):
    """Whether every output exists and is newer than every input"""
    if not all(os.path.exists(path) for path in outputs):
        return False
    oldest = min(os.path.getmtime(path) for path in outputs)
    return all(os.path.getmtime(path) <= oldest for path in inputs)


def run(command, script, environment, log, time_limit):
    print(f"{script} > {log}")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=time_limit)
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise SettingsError(f"{script} ended with {result.returncode}: " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["trg_group", "marina_trg"])
    parser.add_argument("--parasitics", action="store_true", help="also write each level's parasitics")
    parser.add_argument("--routed-stages", required=True, help="stages whose wires are routed")
    parser.add_argument("--clock-tree-stage", required=True, help="first stage with a clock tree")
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--lefs", action="append", default=[], metavar="LEVEL=FILES",
                        help="the LEF files that a level's DEF needs, for its extraction")
    parser.add_argument("--rules", action="append", default=[], metavar="BOUND=FILE",
                        help="the extraction rules of the max and min bound")
    parser.add_argument("--macro-libs", action="append", default=[], metavar="LEVEL=FILES",
                        help="the Liberty files of a level's macros, for its placement estimate")
    arguments = parser.parse_args()
    arguments.routed_stages = arguments.routed_stages.split()
    command = os.environ.get("LAYOUT")
    if not command:
        print("FAIL prepare levels: LAYOUT names no layout tool command")
        return 1
    lefs = dict(item.split("=", 1) for item in arguments.lefs)
    rules = dict(item.split("=", 1) for item in arguments.rules)
    extractor = os.environ.get("EXTRACTOR")
    macro_libs = dict(item.split("=", 1) for item in arguments.macro_libs)
    if arguments.parasitics and (not extractor or set(rules) != {"max", "min"} or not set(arguments.levels) <= set(lefs)):
        print("FAIL prepare levels: the extraction needs EXTRACTOR, --rules for max and min and --lefs for each level")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    levels = {}
    try:
        for level in arguments.levels:
            stage = latest_stage(arguments.build, level)
            database = os.path.join(arguments.build, level, f"{stage}.odb")
            prefix = os.path.join(arguments.out, level)
            entry = {"stage": stage, "database": database, "netlist": f"{prefix}.v",
                     "routed": stage in arguments.routed_stages,
                     "tree": stage_number(stage) >= stage_number(arguments.clock_tree_stage)}
            entry["parasitics"] = "extracted" if entry["routed"] else "estimated"
            print(f"{level}: latest database {database}")
            earlier = [path for path in glob.glob(os.path.join(arguments.build, level, "[0-9]*_*.odb"))
                       if os.path.getmtime(path) > os.path.getmtime(database)]
            if earlier:
                print(f"note {level}: {database} is older than {', '.join(sorted(earlier))}, so it may not follow "
                      f"from them")

            script = "scripts/write_netlist.tcl"
            if not fresh([entry["netlist"]], [database, script]):
                run(command, script, {"DATABASE": database, "NETLIST": entry["netlist"]},
                    f"{prefix}_netlist.log", arguments.time_limit)
            if arguments.parasitics:
                # A routed level is extracted from its DEF by the extractor that sign-off uses, with the kit's
                # maximum and minimum rules for the slow and the fast corner. A placed one has only the placement
                # estimate, written once for both.
                spefs = [f"{prefix}_max.spef", f"{prefix}_min.spef"]
                marker = f"{prefix}_parasitics.txt"
                design = os.path.join(arguments.build, level, f"{stage}.def") if entry["routed"] else database
                script = "flow/extract.tcl" if entry["routed"] else "scripts/level_parasitics.tcl"
                current = fresh(spefs + [marker], [design, script]) and \
                    open(marker).read().strip() == entry["parasitics"]
                if not current and entry["routed"]:
                    for bound in ("max", "min"):
                        run(extractor, script, {"LEFS": lefs[level], "DEF": design, "RC_RULES": rules[bound],
                                                "SPEF": f"{prefix}_{bound}.spef"},
                            f"{prefix}_parasitics_{bound}.log", arguments.time_limit)
                elif not current:
                    environment = {"DATABASE": database, "PARASITICS": prefix, "BUILD_ROOT": arguments.build}
                    if level in macro_libs:
                        environment["MACRO_LIBS"] = macro_libs[level]
                    run(command, script, environment, f"{prefix}_parasitics.log", arguments.time_limit)
                if not current:
                    with open(marker, "w") as handle:
                        handle.write(entry["parasitics"] + "\n")
            levels[level] = entry
    except (SettingsError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL prepare levels: {error}")
        return 1
    with open(os.path.join(arguments.out, "levels.json"), "w") as handle:
        json.dump(levels, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
