#!/usr/bin/env python3
# Gate-level reset simulation

import argparse
import os
import re
import shutil
import sys
import time

from tool_run import CheckError, run

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Outputs of the interface's port table and how they are judged
CONTROL_OUTPUTS = ["out_valid", "pready", "pslverr"]
DATA_OUTPUTS = {"out_i": "out_valid", "out_q": "out_valid", "prdata": "pready on a read"}
UNCHECKED_OUTPUTS = {"scan_out": "carries no function in functional mode"}


def log(message):
    print(f"gate_reset_sim: {message}", flush=True)


def netlist_outputs(path, top):
    """Output ports of the top module, read from its header"""
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise CheckError(f"{path} has no module {top}")
    return set(re.findall(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", header.group(1)))


def main():
    parser = argparse.ArgumentParser(description="Check that no output is X after the resets, in Icarus")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--top", default="pcc")
    parser.add_argument("--duration-ns", type=float, default=6000.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    options = parser.parse_args()

    started = time.time()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed (apt package iverilog)")
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise CheckError("PDK_ROOT is not set")
        kit = os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
        sources = [os.path.join(SCRIPTS, "gate_reset_tb.v"), os.path.join(SCRIPTS, "gate_sram_models.v"),
                   options.netlist]
        libraries = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
        for path in sources + libraries:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        # List what is judged, and fail on an output that the list leaves out
        outputs = netlist_outputs(options.netlist, options.top)
        listed = set(CONTROL_OUTPUTS) | set(DATA_OUTPUTS) | set(UNCHECKED_OUTPUTS)
        if outputs != listed:
            raise CheckError(f"the netlist's outputs differ from the checked list: "
                             f"{', '.join(sorted(outputs ^ listed))}")
        log(f"control outputs, at every edge after their reset: {', '.join(CONTROL_OUTPUTS)}")
        for name, qualifier in DATA_OUTPUTS.items():
            log(f"data output {name}, while {qualifier}")
        for name, reason in UNCHECKED_OUTPUTS.items():
            log(f"not checked: {name}, which {reason}")

        # Build with the kit's functional models, with 1 ns from clock to Q to keep gated clocks free of races
        os.makedirs(options.work, exist_ok=True)
        image = os.path.join(options.work, "gate_reset.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "gate_reset_tb", "-o", image]
        command += sources
        for path in libraries:
            command += ["-l", path]
        log(f"building {options.netlist} with Icarus")
        _, seconds = run(command, os.path.join(options.work, "iverilog.log"), options.timeout, "iverilog")
        log(f"built in {seconds:.0f} s")

        lines, seconds = run(["vvp", "-n", image, f"+seed={options.seed}", f"+duration_ns={options.duration_ns}"],
                             os.path.join(options.work, "simulation.log"), options.timeout, "simulation")
        log(f"simulated {options.duration_ns:.0f} ns in {seconds:.0f} s")
    except CheckError as error:
        print(f"FAIL {error}")
        log(f"FAIL after {time.time() - started:.0f} s")
        return 1

    verdict = None
    failures = []
    for line in lines:
        print(f"  {line}")
        if line.startswith("gate_reset_tb: FAIL "):
            failures.append(line.split("FAIL ", 1)[1])
        elif line.startswith("gate_reset_tb: PASS") or line.startswith("gate_reset_tb: FAIL,"):
            verdict = line
    if failures:
        print(f"FAIL {failures[0]}")
    if verdict is None:
        print("FAIL the simulation printed no verdict")
    elif verdict != "gate_reset_tb: PASS":
        print(f"FAIL {verdict.split('FAIL, ', 1)[-1]}")
    if failures or verdict != "gate_reset_tb: PASS":
        log(f"FAIL after {time.time() - started:.0f} s")
        return 1
    log(f"PASS, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
