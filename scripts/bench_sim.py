#!/usr/bin/env python3
# RTL bench run

import argparse
import json
import os
import re
import shutil
import sys
import time

from tool_run import CheckError, run

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_2"


def log(message):
    print(f"bench_sim: {message}", flush=True)


def write_models(design, work):
    """The kit's SRAM models and the scan simulation's clock gate, in one file"""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    parts = []
    for macro in design["macros"]:
        path = os.path.join(root, "sky130A/libs.ref/sky130_sram_macros/verilog", f"{macro}.v")
        if not os.path.isfile(path):
            raise CheckError(f"missing kit file {path}")
        with open(path) as source:
            text = source.read()
        # Set VERBOSE to 0, since the kit's 1 prints a line at every access
        text, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0", text)
        if count != 1:
            raise CheckError(f"{path} has no VERBOSE parameter of 1")
        parts.append(text)
    with open(os.path.join(SCRIPTS, "scan_models.v")) as source:
        gate = re.search(rf"^module {CLOCK_GATE}\b.*?^endmodule", source.read(), re.S | re.M)
    if not gate:
        raise CheckError(f"scan_models.v has no {CLOCK_GATE}")
    parts.append(gate.group(0) + "\n")
    path = os.path.join(work, "models.v")
    with open(path, "w") as output:
        output.write("`timescale 1ns / 1ps\n" + "\n".join(parts))
    return path


def bench_files(design, root, testbench):
    """The design's bench files, with the one of the same name as the testbench replaced by it"""
    files = [os.path.join(root, path) for path in design["bench"]["files"]]
    if testbench:
        matches = [n for n, path in enumerate(files) if os.path.basename(path) == os.path.basename(testbench)]
        if len(matches) != 1:
            raise CheckError(f"the bench has no file named {os.path.basename(testbench)}")
        files[matches[0]] = testbench
    return files


def main():
    parser = argparse.ArgumentParser(description="Build the RTL bench with Verilator and run it once")
    parser.add_argument("plusargs", nargs="+", help="the run's plusargs, such as +test=drainjudge +seed=5")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--testbench", help="a copy that replaces the bench file of its name")
    parser.add_argument("--work", required=True, help="folder for the build and the run's log")
    parser.add_argument("--jobs", type=int, default=2, help="compiler jobs of the build")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    options = parser.parse_args()

    started = time.time()
    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not installed")
        with open(options.design) as source:
            design = json.load(source)
        root = os.path.dirname(os.path.abspath(options.design))
        bench = design["bench"]
        rtl = [os.path.join(root, path) for path in design["files"]]
        tests = bench_files(design, root, options.testbench and os.path.abspath(options.testbench))
        for path in rtl + tests:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)
        models = write_models(design, work)

        # Compile the model code without optimization, because the testbench's initial block becomes one
        # function of over 20 MB that GCC does not finish in 15 minutes at -O1
        build = os.path.join(work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(options.jobs),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "2",
                   "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "--top-module", bench["top"], "--Mdir", build, "-o", "bench"]
        command += [f"-I{os.path.join(root, folder)}" for folder in design["inc"] + bench["inc"]]
        command += [models] + rtl + tests
        log(f"building {bench['top']} from {', '.join(os.path.relpath(path) for path in tests)}")
        _, seconds = run(command, os.path.join(work, "verilator.log"), options.timeout, "verilator")
        log(f"built in {seconds:.0f} s")

        # Run from the project's root with the first clock's period last
        plusargs = options.plusargs + [f"+period_ns={design['clocks'][0]['period_ns']}"]
        log(f"running {' '.join(plusargs)}")
        log_path = os.path.join(work, "simulation.log")
        os.chdir(root)
        lines, seconds = run([os.path.join(build, "bench"), "+verilator+seed+1"] + plusargs, log_path,
                             options.timeout, "simulation")
        log(f"simulated in {seconds:.0f} s")
    except CheckError as error:
        print(f"FAIL {error}")
        log(f"FAIL after {time.time() - started:.0f} s")
        return 1

    failures = []
    for line in lines:
        print(f"  {line}")
        if line.startswith("BENCH FAIL "):
            failures.append(line[len("BENCH FAIL "):])
    # Verilator's own report follows the bench's verdict
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if failures:
        print(f"FAIL {failures[0]}")
    elif not verdicts or verdicts[-1] != "BENCH PASS":
        print("FAIL the run did not end with BENCH PASS")
    if failures or not verdicts or verdicts[-1] != "BENCH PASS":
        log(f"FAIL after {time.time() - started:.0f} s")
        return 1
    log(f"PASS, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
