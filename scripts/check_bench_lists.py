#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# Only the partition's bench names the partition's instance in the top
PARTITION_KEYS = ("instance",)
# The partition's bench leaves out the scan-output check, because the top's RTL passes the partition's chain ends
# to the ports without the top's test-mode gate
PARTITION_DEFINES = ("UNGATED_SCAN_OUTPUTS",)

# A top's delay-line wrapper is named for its macro's words, such as rtl/trg_sram_256x32.sv for the 32x256 macro
WRAPPER = re.compile(r"^rtl/trg_sram_\d+x32\.sv$")
MACRO_WORDS = re.compile(r"^sky130_sram_\w+_32x(\d+)_\d+$")

failures = []
# The level that the lines of a comparison name, where it is not the partition's
level = ""


def fail(key, detail):
    print(f"FAIL {level}bench {key}: {detail}")
    failures.append(key)


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        fail("file", f"cannot read {path}: {error.strerror}")
        return None
    except json.JSONDecodeError as error:
        fail("file", f"{path} is not JSON: {error}")
        return None
    if not isinstance(design, dict) or not isinstance(design.get("bench"), dict):
        fail("file", f"{path} has no bench object")
        return None
    bench = design["bench"]
    for key in ("plusargs", "files"):
        if not isinstance(bench.get(key), list) or not bench[key]:
            fail(key, f"{path} has no bench {key} list")
            return None
    if not isinstance(design.get("files"), list):
        fail("files", f"{path} has no design files list")
        return None
    return design


# Items in one list only, or else the same items in another order
def compare_lists(key, top, partition, top_path, partition_path, ordered=True):
    top = [item if isinstance(item, str) else json.dumps(item, sort_keys=True) for item in top]
    partition = [item if isinstance(item, str) else json.dumps(item, sort_keys=True) for item in partition]
    top_count = Counter(top)
    partition_count = Counter(partition)
    for item in top_count - partition_count:
        fail(key, f"{item} is in {top_path} only")
    for item in partition_count - top_count:
        fail(key, f"{item} is in {partition_path} only")
    if ordered and top_count == partition_count and top != partition:
        fail(key, f"same entries in another order in {top_path} and {partition_path}")


def compare(top, partition, top_path, partition_path):
    top_bench = top["bench"]
    partition_bench = partition["bench"]

    # SOURCES
    # The partition's bench files add the top's RTL around the partition, so the files are compared as the whole set
    # of sources that each level's bench builds, and the testbench's own files by their order
    top_sources = top["files"] + top_bench["files"]
    partition_sources = partition["files"] + partition_bench["files"]
    compare_lists("files", top_sources, partition_sources, top_path, partition_path, ordered=False)
    testbench = [name for name in partition_bench["files"] if name not in top["files"]]
    if Counter(top_sources) == Counter(partition_sources) and testbench != top_bench["files"]:
        fail("files", f"the testbench files are in another order in {top_path} and {partition_path}")

    # DEFINES
    top_defines = top_bench.get("defines", [])
    partition_defines = [name for name in partition_bench.get("defines", []) if name not in PARTITION_DEFINES]
    compare_lists("defines", top_defines, partition_defines, top_path, partition_path, ordered=False)

    # EVERY OTHER KEY
    keys = set(top_bench) | set(partition_bench)
    for key in sorted(keys - {"files", "defines"}):
        if key in PARTITION_KEYS and key not in top_bench:
            continue
        if key not in top_bench or key not in partition_bench:
            fail(key, f"in {top_path if key in top_bench else partition_path} only")
        elif isinstance(top_bench[key], list) and isinstance(partition_bench[key], list):
            compare_lists(key, top_bench[key], partition_bench[key], top_path, partition_path)
        elif top_bench[key] != partition_bench[key]:
            fail(key, f"{json.dumps(top_bench[key])} in {top_path}, {json.dumps(partition_bench[key])} in "
                      f"{partition_path}")


# A run's tests, and its other plusargs in order
def split_run(item):
    tests = []
    settings = []
    for word in item.split():
        if word.startswith("+test="):
            tests = word[len("+test="):].split(",")
        else:
            settings.append(word)
    return tests, settings


# A derivative top runs every run of the top's list, on the top's sources with the wrapper of its own macro in place
# of the top's, and with the same bench settings. It may add runs of its own.
def compare_derivative(top, derivative, top_path, derivative_path):
    top_bench = top["bench"]
    derivative_bench = derivative["bench"]

    # SOURCES
    compare_lists("files", [name for name in top["files"] if not WRAPPER.match(name)],
                  [name for name in derivative["files"] if not WRAPPER.match(name)], top_path, derivative_path,
                  ordered=False)
    macros = [MACRO_WORDS.match(name) for name in derivative.get("macros", [])]
    wanted = [f"rtl/trg_sram_{match.group(1)}x32.sv" for match in macros if match]
    wrappers = [name for name in derivative["files"] if WRAPPER.match(name)]
    if len(wanted) != 1 or wrappers != wanted:
        fail("files", f"the delay-line wrapper is {' '.join(wrappers) or 'missing'} in {derivative_path}, for its macro "
                      f"{' '.join(derivative.get('macros', []))}")
    compare_lists("bench files", top_bench["files"], derivative_bench["files"], top_path, derivative_path)

    # RUNS
    # A run of the top's list is kept where a derivative's run has the same settings and starts with its tests, since
    # the derivative's tests of the line's depth are chained behind them to keep within the bench's twelve runs
    runs = [split_run(item) for item in derivative_bench["plusargs"]]
    for item in top_bench["plusargs"]:
        tests, settings = split_run(item)
        found = [run for run in runs if run[1] == settings and run[0][:len(tests)] == tests]
        if not found:
            fail("plusargs", f"{item} is in {top_path} only")
            continue
        runs.remove(found[0])
        if len(found[0][0]) > len(tests):
            print(f"note {level}bench plusargs: {item} runs with the derivative's own "
                  f"{','.join(found[0][0][len(tests):])} behind it")
    for tests, settings in runs:
        print(f"note {level}bench plusargs: {' '.join(['+test=' + ','.join(tests)] + settings)} is the derivative's "
              f"own run")

    # EVERY OTHER KEY
    for key in sorted((set(top_bench) | set(derivative_bench)) - {"files", "plusargs"}):
        if top_bench.get(key) != derivative_bench.get(key):
            fail(key, f"{json.dumps(top_bench.get(key))} in {top_path}, {json.dumps(derivative_bench.get(key))} in "
                      f"{derivative_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="design.json")
    parser.add_argument("--partition", default="designs/trg_group.json")
    parser.add_argument("--derivative", action="append", default=[], metavar="LEVEL=FILE",
                        help="a derivative top's design, held to the top's list")
    arguments = parser.parse_args()

    global level
    top = read_design(arguments.top)
    partition = read_design(arguments.partition)
    if top and partition:
        try:
            compare(top, partition, arguments.top, arguments.partition)
        except (TypeError, AttributeError) as error:
            fail("file", f"cannot compare {arguments.top} and {arguments.partition}: {error}")
    for entry in arguments.derivative:
        name, _, path = entry.partition("=")
        level = f"{name} "
        derivative = read_design(path)
        if top and derivative:
            try:
                compare_derivative(top, derivative, arguments.top, path)
            except (TypeError, AttributeError) as error:
                fail("file", f"cannot compare {arguments.top} and {path}: {error}")

    print(f"check-bench-lists: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
