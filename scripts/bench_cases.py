# Testbench bad cases

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulation


def header(path):
    """Read the expected message, the file to edit, the run and the start of a case."""
    fields = {}
    for line in open(path):
        match = re.match(r"# (expect|file|run|start): (.*)", line.rstrip("\n"))
        if match:
            fields[match.group(1)] = match.group(2)
    for key in ("expect", "file", "run", "start"):
        if key not in fields:
            nl.fail(f"{path} gives no '# {key}:' line")
    return fields


def run_case(path, arguments):
    """Apply one case to a copy of the sources, run it and return whether it failed as the case expects."""
    name = os.path.basename(path)[:-len(".edit")]
    fields = header(path)
    work = os.path.abspath(os.path.join(arguments.work, name))
    print(f"case {name}: {fields['file']} with {fields['run']} from a {fields['start']} start", flush=True)

    # copy the sources and apply the edit
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for item in ("rtl", "tb", "tests", "design.json"):
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(work, item))
        else:
            shutil.copy(item, work)
    edited = os.path.join(work, fields["file"])
    result = subprocess.run(["sed", "-f", path, fields["file"]], capture_output=True, text=True)
    if result.returncode != 0:
        nl.fail(f"{path} could not be applied: {result.stderr.strip()}")
    if result.stdout == open(fields["file"]).read():
        nl.fail(f"{path} changes nothing in {fields['file']}")
    open(edited, "w").write(result.stdout)

    # file list: SRAM models, kit cells, RTL and testbench
    design = json.load(open("design.json"))
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as output:
        for model in arguments.models:
            output.write(os.path.abspath(model) + "\n")
        for source in ["tb/fakeram_models.sv"] + design["files"] + design["bench"]["files"]:
            output.write(os.path.join(work, source) + "\n")

    # run from the case's start, in the copy
    starts = {"zero": arguments.zero_start, "four-state": ""}
    if fields["start"] not in starts:
        nl.fail(f"{path}: unknown start '{fields['start']}'")
    template = arguments.simulate.replace("{start}", starts[fields["start"]])
    plusargs = f"{fields['run']} +period_ns={simulation.clock_period_ns()}"
    here = os.getcwd()
    os.chdir(work)
    try:
        status, verdict, lines = simulation.run(template, listing, design["bench"]["top"], plusargs,
                                                os.path.join(work, "run.log"), arguments.timeout)
    finally:
        os.chdir(here)
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "Error" in line]
    if status == 0 and not any(line.startswith("BENCH FAIL") for line in lines):
        print(f"missed: case {name} passed the testbench")
        return False
    if any(re.search(fields["expect"], line) for line in failures):
        print(f"ok: case {name} fails with '{fields['expect']}'")
        return True
    print(f"missed: case {name} did not fail with '{fields['expect']}' ({verdict or 'no verdict'})")
    for line in failures[:5]:
        print(f"  {line}")
    return False


def listed_misses(path):
    """Return the cases that the pending list names as misses, each row's key being the case's name."""
    misses = {}
    if os.path.isfile(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("bench_"):
                misses[words[0]] = words[1].strip() if len(words) > 1 else ""
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top}, {plusargs}, {start}")
    parser.add_argument("--zero-start", required=True, help="simulator option for a start with every bit at 0")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pending", default="signoff/pending", help="pending list, whose bench_ rows are misses")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    cases = sorted(path for pattern in arguments.cases for path in glob.glob(pattern))
    if not cases:
        nl.fail("no bad case found")
    misses = listed_misses(arguments.pending)
    names = [os.path.basename(path)[:-len(".edit")] for path in cases]
    for name in sorted(set(misses) - set(names)):
        nl.fail(f"the pending list names {name}, which is no bad case")

    # A listed miss still runs: it may not fail, and one that fails again must leave the list.
    unexpected = []
    listed = []
    for name, path in zip(names, cases):
        caught = run_case(path, arguments)
        if name in misses and not caught:
            print(f"listed miss: case {name} is not caught, as the pending list says: {misses[name]}")
            listed.append(name)
        elif name in misses:
            print(f"FAIL: case {name} is caught now, so its row must leave the pending list")
            unexpected.append(name)
        elif not caught:
            unexpected.append(name)
    if unexpected:
        print(f"FAIL: {len(unexpected)} of {len(cases)} testbench bad cases did not fail as expected or as listed")
        sys.exit(1)
    print(f"PASS: {len(cases) - len(listed)} testbench bad cases each fail with their message, "
          f"{len(listed)} listed as misses in the pending list")


if __name__ == "__main__":
    main()
