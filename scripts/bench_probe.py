"""The top-level bench with checkers bound inside the design, built by Verilator and run.

The sign-off bench reaches nothing inside dut, so checkers of internal limits are bound in by
this build of the project's own. A run is judged only on the checker's lines: the bench's own
verdict belongs to the sign-off's bench check and is printed for information.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique"]
RUN_SECONDS = 300


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("bench_probe: PDK_ROOT is not set")
    kit = Path(root) / "sky130A/libs.ref"
    models = [kit / "sky130_fd_sc_hd/verilog/primitives.v", kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
              kit / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
    for path in models:
        if not path.is_file():
            sys.exit(f"bench_probe: model {path} not found")
    return [str(path) for path in models]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description whose files and bench are built")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of FILE of the design or bench")
    parser.add_argument("--add", action="append", default=[], help="checker file built after the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; default every run of the design")
    parser.add_argument("--summary", action="append", default=[], help="a line that every run must print")
    parser.add_argument("--error", help="a line that matches fails a run")
    parser.add_argument("--expect-fail", action="store_true", help="every run must fail and print each --says")
    parser.add_argument("--says", action="append", default=[], help="with --expect-fail, a line that each run must print")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    replace = {}
    for entry in args.replace:
        name, _, copy = entry.partition("=")
        replace[name] = copy
    files = design["files"] + design["bench"]["files"]
    unused = [name for name in replace if name not in files]
    if unused:
        sys.exit(f"bench_probe: {', '.join(unused)} not among the files of {args.design}")
    files = [replace.get(name, name) for name in files] + args.add
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"bench_probe: {name} not found")
    period = design["clocks"][0]["period_ns"]
    runs = args.run or design["bench"]["plusargs"]

    # build
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    build_log = work / "build.log"
    defines = {**design.get("defines", {}), **design["bench"].get("defines", {})}
    command = VERILATOR + ["-j", str(args.jobs), "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"],
                           "-o", "bench"] + [f"-D{name}={value}" for name, value in defines.items()] + kit_models() + files
    with build_log.open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(build_log.read_text()[-3000:])
        sys.exit(f"bench_probe: the build failed (exit {status}), log {build_log}")

    # runs
    failed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        run_log = work / f"run.{name}.log"
        command = [str(work / "obj/bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    errors="replace", timeout=RUN_SECONDS)
            output, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
            status = None
        run_log.write_text(output)
        lines = output.splitlines()
        verdicts = [line for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        bench = verdicts[-1].strip() if verdicts else "no verdict"
        summary = [line for line in lines if any(re.search(pattern, line) for pattern in args.summary)]
        unsummarised = [pattern for pattern in args.summary if not any(re.search(pattern, line) for line in lines)]
        errors = [line for line in lines if args.error and re.search(args.error, line)]
        for line in summary + errors[:5]:
            print(f"  {name}: {line.strip()}")
        if status is None:
            problem = f"timed out after {RUN_SECONDS} s"
        elif args.expect_fail:
            missing = [pattern for pattern in args.says if not any(re.search(pattern, line) for line in lines)]
            if bench == "BENCH PASS" and status == 0:
                problem = "passed"
            elif missing:
                problem = "failed without " + ", ".join(f"'{pattern}'" for pattern in missing)
            else:
                problem = None
        elif unsummarised:
            problem = "printed no line matching " + ", ".join(f"'{pattern}'" for pattern in unsummarised)
        elif errors:
            problem = f"{len(errors)} checker errors"
        else:
            problem = None
        outcome = "FAIL" if problem else "PASS"
        detail = f": {problem}" if problem else ""
        print(f"{outcome} {name} (bench: {bench}, exit {status}){detail}, log {run_log}")
        if problem:
            failed += 1
    if failed:
        print(f"bench_probe: {failed} of {len(runs)} runs not as required")
        sys.exit(1)
    print(f"bench_probe: {len(runs)} of {len(runs)} runs as required")


if __name__ == "__main__":
    main()
