# Netlist simulation runs

import json
import os
import shlex
import subprocess
import threading
import time

import netlist as nl


def clock_period_ns(design_path="design.json"):
    """Return the clk period of the design description, which every run takes as +period_ns."""
    try:
        clocks = json.load(open(design_path))["clocks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        nl.fail(f"no clocks in {design_path}: {error}")
    for clock in clocks:
        if clock.get("port") == "clk" and clock.get("period_ns"):
            return float(clock["period_ns"])
    nl.fail(f"{design_path} gives no period for clk")


def prepare(source, work, name, models, benches):
    """Write the RVT copy of a netlist and the file list of a run."""
    for path in models + benches:
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    copy = os.path.join(work, f"{name}.v")
    nl.write_rvt_copy(source, copy)
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as output:
        for path in models + [copy] + benches:
            output.write(os.path.abspath(path) + "\n")
    return listing


def run_logged(command, log_path, timeout, echo, environment=None):
    """Run a command into a log, echo its progress lines and kill it after the time-out."""
    started = time.time()
    expired = threading.Event()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, env={**os.environ, **(environment or {})})
            timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
            timer.start()
            for line in process.stdout:
                log.write(line)
                if line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait()
            timer.cancel()
    except OSError as error:
        nl.fail(f"{shlex.split(command)[0]} did not start: {error}")
    if expired.is_set():
        nl.fail(f"the run took longer than {timeout} s (log {log_path})")
    return status, time.time() - started


def run(template, listing, top, plusargs, log_path, timeout, echo=("BENCH",)):
    """Run the simulator and return its exit code, the testbench's verdict and the log's lines."""
    if not template:
        nl.fail("no simulator command given")
    command = template.format(files=listing, top=top, plusargs=plusargs)
    print(f"simulation: {command}", flush=True)
    status, seconds = run_logged(command, log_path, timeout, echo)
    lines = open(log_path).read().splitlines()
    verdict = None
    for line in lines:
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
    print(f"simulation: {seconds:.0f} s, exit code {status}, {verdict or 'no verdict'}", flush=True)
    return status, verdict, lines
