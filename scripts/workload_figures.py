#!/usr/bin/env python3
"""Throughput and latency of the testbench's workload run against the goals of the top's limits file."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_SECONDS = 1800
RUN_SECONDS = 300
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")


class CheckError(Exception):
    pass


def read_json(path):
    try:
        with open(os.path.join(ROOT, path)) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(os.path.join(ROOT, path), "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def goals(limits_path):
    """Bench figures with their bounds, keyed by the name that the testbench prints."""
    found = {}
    for goal in read_toml(limits_path).get("goal", []):
        figure = goal.get("figure", "")
        if not figure.startswith("bench_"):
            continue
        # The largest or least figure over the runs is the workload's own here, since only that run is read.
        printed = re.sub(r"^bench_(max_|min_)?", "", figure)
        bounds = {key: goal[key] for key in ("min", "max") if key in goal}
        if not bounds:
            raise CheckError(f"{limits_path}: goal {figure} has neither min nor max")
        found[printed] = (figure, bounds)
    if not found:
        raise CheckError(f"{limits_path}: no bench goal")
    return found


def workload_plusargs(design):
    """Plusargs of the bench run named after the workload, the one that also gives the power activity."""
    named = [run for run in design["bench"]["plusargs"] if "workload" in run]
    if len(named) != 1:
        raise CheckError(f"{len(named)} bench runs are named after the workload")
    return named[0].split()


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})")


def simulate(design_path, out):
    design = read_json(design_path)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = workload_plusargs(design) + [f"+period_ns={period_ns}"]
    build = os.path.join(out, "obj")
    # The RTL instantiates the kit's clock gate, which has no model that Verilator can read.
    sources = ["tb/models/icg_asap7.v"] + design["files"] + bench["files"]
    times = {}

    start = time.monotonic()
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", bench["top"],
               "--Mdir", build, "-o", "bench"]
    command += [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    run(command + sources, os.path.join(out, "build.log"), BUILD_SECONDS)
    times["build"] = time.monotonic() - start

    start = time.monotonic()
    log = os.path.join(out, "workload.log")
    run([os.path.join(build, "bench")] + plusargs, log, RUN_SECONDS)
    times["run"] = time.monotonic() - start
    return log, " ".join(plusargs), times


def read_figures(log):
    """FIGURE lines and the run's verdict; a FIGURE line that does not parse stops the check."""
    figures = {}
    verdict = None
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {log}: {error}")
    for line in lines:
        text = line.strip()
        if text.startswith("FIGURE"):
            match = FIGURE_LINE.match(text)
            if not match:
                raise CheckError(f"unparsed figure line in {log}: {text}")
            name, value = match.groups()
            try:
                figures[name] = float(value)
            except ValueError:
                raise CheckError(f"unparsed figure value in {log}: {text}")
        elif text.startswith("BENCH FAIL"):
            verdict = text
        elif text == "BENCH PASS" and verdict is None:
            verdict = text
    if verdict is None:
        raise CheckError(f"{log} has no BENCH PASS or BENCH FAIL line")
    return figures, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/mlse_top.json")
    parser.add_argument("--limits", default="signoff/mlse_top.limits.toml")
    parser.add_argument("--log", help="judge this log instead of running the testbench")
    parser.add_argument("--out", default="build/simchecks/workload")
    arguments = parser.parse_args()

    start = time.monotonic()
    failures = []
    source = arguments.log
    try:
        bounds = goals(arguments.limits)
        if source is None:
            os.makedirs(os.path.join(ROOT, arguments.out), exist_ok=True)
            source, plusargs, times = simulate(arguments.design, arguments.out)
            print(f"workload-figures: run {plusargs}, " + ", ".join(f"{step} {seconds:.1f} s"
                                                                  for step, seconds in times.items()))
        figures, verdict = read_figures(source)
        print(f"workload-figures: {source}: {verdict}")
        if verdict != "BENCH PASS":
            failures.append(f"the workload run did not pass ({verdict})")

        for printed, (figure, limit) in bounds.items():
            wanted = ", ".join(f"at least {value}" if key == "min" else f"at most {value}"
                               for key, value in limit.items())
            if printed not in figures:
                print(f"  FAIL {printed}: missing from the log (goal {figure}, {wanted})")
                failures.append(f"{printed} missing")
                continue
            value = figures[printed]
            passed = value >= limit.get("min", value) and value <= limit.get("max", value)
            print(f"  {'PASS' if passed else 'FAIL'} {printed} {value:g} (goal {figure}, {wanted})")
            if not passed:
                failures.append(f"{printed} {value:g} out of its limit")
        for name in sorted(set(figures) - set(bounds)):
            print(f"  ---- {name} {figures[name]:g} (no limit)")
    except CheckError as error:
        failures.append(f"check could not run: {error}")

    verdict = "FAIL" if failures else "PASS"
    print(f"workload-figures: {verdict}{': ' + '; '.join(failures) if failures else ''}, "
          f"{time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
