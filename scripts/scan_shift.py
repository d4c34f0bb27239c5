#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import re
import shutil
import sys
import time

from tool_run import CheckError, run

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CELL = "sky130_fd_sc_hd__"
CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["pclk"]

SCAN_FLOP = re.compile(rf"^{CELL}s(e)?df\w+$")
PLAIN_FLOP = re.compile(rf"^{CELL}(e)?df\w+$")
BUFFER = re.compile(rf"^{CELL}(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlybuf4s\d+kapwr)_\d+$")
INVERTER = re.compile(rf"^{CELL}(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(rf"^{CELL}s?dlclkp_\d+$")


def log(message):
    print(f"scan_shift: {message}", flush=True)


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    srams = [os.path.join(root, f"sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib")
             for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
    for path in [cells] + srams:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit file {path}")
    return cells, srams


def read_netlist(netlist, work, top, timeout):
    """Read the netlist with Yosys and write its connectivity and the cell models"""
    cells, srams = kit_files()
    script = os.path.join(work, "read_netlist.ys")
    with open(script, "w") as output:
        output.write(f"read_liberty -lib {cells}\n")
        for path in srams:
            output.write(f"read_liberty -lib {path}\n")
        output.write(f"read_verilog {netlist}\n")
        output.write(f"hierarchy -top {top}\n")
        # Keep the cells without pins, which opt_clean would drop, while it joins the nets of assign statements
        output.write("setattr -set keep 1 c:*\n")
        output.write("opt_clean\n")
        output.write(f"write_json {work}/netlist.json\n")
        output.write("design -reset\n")
        output.write(f"read_liberty -ignore_miss_func {cells}\n")
        output.write(f"write_verilog -noattr {work}/cells.v\n")
    _, seconds = run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-s", script],
                  os.path.join(work, "yosys.out"), timeout, "yosys")
    with open(os.path.join(work, "netlist.json")) as source:
        design = json.load(source)
    if top not in design["modules"]:
        raise CheckError(f"the netlist has no module {top}")
    return design["modules"][top], seconds


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        for name, cell in self.cells.items():
            if cell["connections"] and "port_directions" not in cell:
                raise CheckError(f"{name} is a {cell['type']}, which neither the kit nor the SRAMs define")
        self.ports = module["ports"]
        self.loads = {}
        self.drivers = {}
        self.port_bits = {}
        self.output_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                self.port_bits[label] = bit
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                else:
                    self.output_bits.setdefault(bit, []).append(label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {name} ({cell['type']}) has no direction")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits:
            return None
        return bits[0]

    def port(self, label):
        if label not in self.port_bits:
            raise CheckError(f"the netlist has no port {label}")
        return self.port_bits[label]

    def clock_root(self, name):
        """Follow a flop's clock back through buffers and clock gates to a port"""
        bit = self.pin(name, "CLK")
        inverted = 0
        for _ in range(64):
            if bit is None or isinstance(bit, str):
                return f"constant {bit}", inverted
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven", inverted
            if driver[0] == "port":
                return driver[1], inverted
            cell, _ = driver
            kind = self.cells[cell]["type"]
            if BUFFER.match(kind):
                bit = self.pin(cell, "A")
            elif INVERTER.match(kind):
                bit = self.pin(cell, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(kind):
                bit = self.pin(cell, "CLK")
            else:
                return f"{kind} {cell}", inverted
        return "a loop", inverted

    def scan_targets(self, bit):
        """Scan inputs and scan ports reached from a net through buffers and inverters"""
        targets = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for label in self.output_bits.get(bit, []):
                if label.startswith("scan_out["):
                    targets.append(("port", label, parity))
            for cell, pin in self.loads.get(bit, []):
                kind = self.cells[cell]["type"]
                if pin == "SCD" and SCAN_FLOP.match(kind):
                    targets.append(("flop", cell, parity))
                elif pin == "A" and BUFFER.match(kind):
                    pending.append((self.pin(cell, "X"), parity))
                elif pin == "A" and INVERTER.match(kind):
                    pending.append((self.pin(cell, "Y"), parity ^ 1))
        return targets


def trace_chains(netlist):
    """Follow every chain from scan_in[n] through SCD and Q to scan_out[n]"""
    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"]))
    plain = sorted(name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell["type"]))
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, first {plain[0]}")
    chains = []
    member = {}
    for index in range(CHAINS):
        chain = []
        parity = 0
        bit = netlist.port(f"scan_in[{index}]")
        while True:
            targets = netlist.scan_targets(bit)
            where = f"after {chain[-1]}" if chain else f"from scan_in[{index}]"
            if not targets:
                raise CheckError(f"chain {index} is broken {where}: the net reaches no scan input and no scan_out")
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                raise CheckError(f"chain {index} forks {where} into {names}")
            kind, name, step = targets[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {name}")
                break
            if name in member:
                raise CheckError(f"chain {index} reaches {name} again, already in chain {member[name]}")
            member[name] = index
            chain.append(name)
            bit = netlist.pin(name, "Q")
            if bit is None or isinstance(bit, str):
                raise CheckError(f"chain {index} is broken at {name}: Q is not connected")
        chains.append({"flops": chain, "inverted": parity})
    missing = [name for name in flops if name not in member]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    for index, chain in enumerate(chains):
        expected = CHAIN_CLOCKS[index]
        for position, name in enumerate(chain["flops"]):
            root, inverted = netlist.clock_root(name)
            if root != expected or inverted:
                edge = "falling edge of " if inverted else ""
                problems.append(f"chain {index} flop {position} ({name}) is clocked by {edge}{root}, "
                                f"expected {expected}")
                break
    return chains, problems


def compare_report(path, chains):
    """Compare the flow's chain report with the chains traced in the netlist"""
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    reported = {}
    with open(path) as source:
        lines = source.read().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"unparsed line in {path}: {line}")
        first, last = (name.replace("\\", "") for name in fields[3:5])
        reported[int(fields[0])] = (int(fields[1]), fields[2], first, last)
    problems = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        traced = (len(flops), CHAIN_CLOCKS[index], flops[0], flops[-1])
        if reported.get(index) != traced:
            problems.append(f"chain {index}: the report gives {reported.get(index)}, the netlist {traced}")
    if len(reported) != CHAINS:
        problems.append(f"the report lists {len(reported)} chains")
    return problems


def write_models(netlist, work):
    """Add empty modules for cells without pins, and fail on any other cell without a model"""
    own = os.path.join(SCRIPTS, "scan_models.v")
    modeled = set()
    for path in (os.path.join(work, "cells.v"), own):
        with open(path) as source:
            modeled.update(re.findall(r"^module\s+(\S+?)\s*\(", source.read(), re.M))
    empty = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in modeled:
            continue
        if cell["connections"]:
            raise CheckError(f"no simulation model for {kind} ({name})")
        empty.add(kind)
    stubs = os.path.join(work, "empty_cells.v")
    with open(stubs, "w") as output:
        for kind in sorted(empty):
            output.write(f"module {kind} ();\nendmodule\n")
    return [os.path.join(work, "cells.v"), own, stubs]


def simulate(netlist_path, models, chains, work, bits, seed, timeout):
    build = os.path.join(work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    # Skip the DFG pass and C++ optimization, which take most of the build time at this size, since the run is short
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "-fno-dfg", "--output-split", "3000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb",
               os.path.join(SCRIPTS, "scan_shift_tb.sv"), netlist_path] + models
    log("building the simulation with Verilator")
    _, seconds = run(command, os.path.join(work, "verilator.log"), timeout, "verilator")
    log(f"built in {seconds:.0f} s")
    arguments = [f"+bits={bits}", f"+seed={seed}"]
    for index, chain in enumerate(chains):
        arguments += [f"+length{index}={len(chain['flops'])}", f"+inverted{index}={chain['inverted']}"]
    log_path = os.path.join(work, "simulation.log")
    _, seconds = run([os.path.join(build, "scan_shift_tb")] + arguments, log_path, timeout, "simulation")
    log(f"simulated in {seconds:.0f} s")
    with open(log_path) as source:
        lines = [line.rstrip() for line in source if line.strip()]
    return lines


def judge(lines, chains, bits):
    results = {}
    verdict = None
    for line in lines:
        print(f"  {line}")
        found = re.match(r"scan_shift_tb: chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches", line)
        if found:
            results[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), int(found.group(4)))
        elif re.match(r"scan_shift_tb: (PASS|FAIL)", line):
            verdict = line.split()[1].rstrip(",")
    failures = []
    for index, chain in enumerate(chains):
        if index not in results:
            failures.append(f"chain {index}: the simulation reported no result")
            continue
        length, compared, mismatches = results[index]
        if length != len(chain["flops"]) or compared != bits or mismatches:
            failures.append(f"chain {index}: {mismatches} of {compared} bits differ after {length} shifts")
    if verdict is None:
        failures.append("the simulation printed no verdict")
    elif verdict != "PASS" and not failures:
        failures.append("the simulation reported a failure")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--top", default="pcc")
    parser.add_argument("--report", help="the flow's chain report, compared with the traced chains")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    options = parser.parse_args()

    started = time.time()
    try:
        if not os.path.isfile(options.netlist):
            raise CheckError(f"no netlist {options.netlist}")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        os.makedirs(options.work, exist_ok=True)

        log(f"reading {options.netlist}")
        module, seconds = read_netlist(os.path.abspath(options.netlist), os.path.abspath(options.work),
                                       options.top, options.timeout)
        netlist = Netlist(module)
        log(f"read {len(netlist.cells)} cells in {seconds:.0f} s")

        chains, problems = trace_chains(netlist)
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            inverted = ", inverting" if chain["inverted"] else ""
            log(f"chain {index}: {len(flops)} flops on {CHAIN_CLOCKS[index]}{inverted}, {flops[0]} to {flops[-1]}")
        log(f"{sum(len(chain['flops']) for chain in chains)} flops in {CHAINS} chains")
        if options.report:
            report_problems = compare_report(options.report, chains)
            log(f"chain report {options.report}: {'differs' if report_problems else 'agrees'}")
            problems += report_problems

        models = write_models(netlist, os.path.abspath(options.work))
        lines = simulate(os.path.abspath(options.netlist), models, chains, os.path.abspath(options.work),
                         options.bits, options.seed, options.timeout)
        problems += judge(lines, chains, options.bits)
    except CheckError as error:
        print(f"FAIL {error}")
        log(f"FAIL after {time.time() - started:.0f} s")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        log(f"FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, {time.time() - started:.0f} s")
        return 1
    log(f"PASS, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
