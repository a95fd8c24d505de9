"""Top-level outputs of two RTL trees compared by simulation of the locked bench.

Both trees are built with the bench and the output trace bound into the top, and every bench run
of design.json and of the sign-off configuration's extra benches runs on both with the same
plusargs and seed. The traces must be equal once each port's changes within one time step are
taken at their settled value.
"""

import argparse
import json
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERILATOR = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
             "--output-split-cfuncs", "1000", "--threads", "1", "--prefix", "Vbench", "-o", "bench"]
RUN_SECONDS = 300
TRACE = "tests/equivalence/output_trace.sv"
CELL_MODELS = "tests/equivalence/cell_models.sv"


def sram_model():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("equivalence: PDK_ROOT is not set")
    path = Path(root) / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    if not path.is_file():
        sys.exit(f"equivalence: SRAM model {path} not found")
    return str(path)


def design_files(tree):
    description = Path(tree) / "design.json"
    if not description.is_file():
        sys.exit(f"equivalence: {description} not found")
    files = [str(Path(tree) / name) for name in json.loads(description.read_text())["files"]]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"equivalence: {', '.join(missing)} not found")
    return files


def build(label, tree, bench, work, jobs):
    obj = work / label / "obj"
    log = work / label / "build.log"
    obj.parent.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["--Mdir", str(obj), "--top-module", bench["top"], f"-I{tree}/rtl", "-Itb",
                           CELL_MODELS, sram_model()] + design_files(tree) + bench["files"] + [TRACE]
    make = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
            "OBJCACHE="]
    with log.open("w") as output:
        output.write(" ".join(command) + "\n")
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        if status == 0:
            output.write(" ".join(make) + "\n")
            output.flush()
            status = subprocess.run(make, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (obj / "bench").is_file():
        print(log.read_text()[-3000:])
        return f"{label}: the build failed (exit {status}), log {log}"
    return None


def run(label, plusargs, name, period, seed, work):
    folder = work / label / "runs"
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = [str(work / label / "obj/bench"), f"+verilator+seed+{seed}"] + plusargs.split() + \
              [f"+period_ns={period}", f"+output_trace={trace}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=RUN_SECONDS)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout.decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        status = None
    log.write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    outcome = {"verdict": verdicts[-1] if verdicts else "no verdict", "log": log, "trace": trace, "problem": None}
    if status is None:
        outcome["problem"] = f"timed out after {RUN_SECONDS} s"
    elif status != 0:
        outcome["problem"] = f"exit {status}"
    elif any("watchdog: run did not finish" in line for line in lines):
        outcome["problem"] = "stopped by the bench's watchdog"
    return outcome


def settled(trace):
    """Each port's value at the end of each time step where it changed, from a finished trace."""
    if not trace.is_file():
        return None, "no trace"
    lines = trace.read_text().splitlines()
    if not lines:
        return None, "empty trace"
    if not lines[-1].endswith(" end"):
        return None, "trace without its end line"
    last = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            return None, f"unparsed line {number}: {line!r}"
        time, port, value = int(fields[0]), fields[1], fields[2]
        last.setdefault(port, {})[time] = value
    if not last:
        return None, "trace without output values"
    events = []
    for port, values in last.items():
        previous = None
        for time in sorted(values):
            if values[time] != previous:
                events.append((time, port, values[time]))
                previous = values[time]
    events.sort()
    return events, None


def first_difference(reference, design):
    for position in range(max(len(reference), len(design))):
        left = reference[position] if position < len(reference) else None
        right = design[position] if position < len(design) else None
        if left != right:
            return left, right
    return None


def value_at(events, port, time):
    value = "none"
    for event in events:
        if event[0] > time:
            break
        if event[1] == port:
            value = event[2]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="tree with rtl/ and design.json of the reference")
    parser.add_argument("--design", required=True, help="tree with rtl/ and design.json compared with it")
    parser.add_argument("--bench", default="design.json", help="design description whose bench and runs are taken")
    parser.add_argument("--config", default="signoff/honeyguide_rch.toml", help="sign-off configuration with extra benches")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    description = json.loads(Path(args.bench).read_text())
    bench = description["bench"]
    period = description["clocks"][0]["period_ns"]
    runs = list(bench["plusargs"])
    for extra in tomllib.loads(Path(args.config).read_text()).get("extra_bench", []):
        if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
            sys.exit(f"equivalence: an extra bench of {args.config} is not the bench of {args.bench}")
        runs += extra["plusargs"]
    if not runs:
        sys.exit("equivalence: no bench runs")
    for name in bench["files"] + [TRACE, CELL_MODELS]:
        if not Path(name).is_file():
            sys.exit(f"equivalence: {name} not found")

    # builds, two at once with half the jobs each
    work = Path(args.work)
    trees = {"reference": args.reference, "design": args.design}
    with ThreadPoolExecutor(2) as pool:
        problems = list(pool.map(lambda label: build(label, trees[label], bench, work, max(1, args.jobs // 2)), trees))
    problems = [problem for problem in problems if problem]
    if problems:
        for problem in problems:
            print(f"equivalence: FAIL: {problem}")
        sys.exit(1)

    # runs
    names = {plusargs: plusargs.replace("+", "").replace(" ", ",") for plusargs in runs}
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {(label, plusargs): pool.submit(run, label, plusargs, names[plusargs], period, args.seed, work)
                   for plusargs in runs for label in trees}
        outcomes = {key: future.result() for key, future in futures.items()}

    # comparison
    failed = 0
    compared = 0
    for plusargs in runs:
        name = names[plusargs]
        reference, design = outcomes["reference", plusargs], outcomes["design", plusargs]
        verdicts = f"bench: reference {reference['verdict']}, design {design['verdict']}"
        problems = [f"{label} run {outcome['problem']}, log {outcome['log']}"
                    for label, outcome in (("reference", reference), ("design", design)) if outcome["problem"]]
        events = {}
        for label, outcome in (("reference", reference), ("design", design)):
            events[label], problem = settled(outcome["trace"])
            if problem:
                problems.append(f"{label}: {problem} in {outcome['trace']}")
        if problems:
            failed += 1
            print(f"FAIL {name} ({verdicts}): " + "; ".join(problems))
            continue
        difference = first_difference(events["reference"], events["design"])
        if difference:
            failed += 1
            time, port = min(event[:2] for event in difference if event)
            print(f"FAIL {name} ({verdicts}): first difference at {time} ps on {port}: "
                  f"reference {value_at(events['reference'], port, time)}, "
                  f"design {value_at(events['design'], port, time)}")
            continue
        compared += len(events["reference"])
        print(f"PASS {name} ({verdicts}): {len(events['reference'])} output changes compared, equal")
    if failed:
        print(f"equivalence: FAIL: {failed} of {len(runs)} runs differ or did not finish")
        sys.exit(1)
    print(f"equivalence: PASS: {len(runs)} of {len(runs)} runs equal, {compared} output changes compared")


if __name__ == "__main__":
    main()
