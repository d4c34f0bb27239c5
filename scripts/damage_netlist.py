#!/usr/bin/env python3
# Damaged netlists for the gate-level checks

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def log(message):
    print(f"damage_netlist: {message}", flush=True)


def find_instance(text, name):
    """Span of an instance's connection list, between its opening and closing parentheses"""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"damage_netlist: found {len(found)} instances named {name}")
    start = found[0].end()
    end = text.index(");", start)
    return start, end


def connection(text, name, pin):
    start, end = find_instance(text, name)
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", text[start:end])
    if not found:
        raise SystemExit(f"damage_netlist: {name} has no pin {pin}")
    depth = 1
    position = start + found.end()
    first = position
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return first, position - 1


def rewire(text, name, pin, expression):
    first, last = connection(text, name, pin)
    return text[:first] + expression + text[last:]


def wiring(text, name, pin):
    first, last = connection(text, name, pin)
    return text[first:last]


def chains_of(netlist_path, work):
    module, _ = scan_shift.read_netlist(os.path.abspath(netlist_path), os.path.abspath(work), "pcc", 600)
    chains, _ = scan_shift.trace_chains(scan_shift.Netlist(module))
    return [chain["flops"] for chain in chains]


def break_chain(text, chains):
    """Tie the scan input of the middle flop of chain 0 low"""
    victim = chains[0][len(chains[0]) // 2]
    log(f"tying SCD of {victim} low, position {len(chains[0]) // 2} of chain 0")
    return rewire(text, victim, "SCD", "1'b0")


def swap_flops(text, chains):
    """Swap the middle flop of chain 0 with the middle flop of chain 7, which is on the other clock"""
    core = chains[0][len(chains[0]) // 2]
    core_next = chains[0][len(chains[0]) // 2 + 1]
    apb = chains[7][len(chains[7]) // 2]
    apb_next = chains[7][len(chains[7]) // 2 + 1]
    core_scan = wiring(text, core, "SCD")
    apb_scan = wiring(text, apb, "SCD")
    core_q = wiring(text, core, "Q")
    apb_q = wiring(text, apb, "Q")
    log(f"swapping {core} (chain 0) with {apb} (chain 7)")
    text = rewire(text, core, "SCD", apb_scan)
    text = rewire(text, apb, "SCD", core_scan)
    text = rewire(text, core_next, "SCD", apb_q)
    return rewire(text, apb_next, "SCD", core_q)


def open_reset(text, output):
    """Disconnect the reset pin of the flop that drives an output port"""
    for found in re.finditer(r"^\s*(sky130_fd_sc_hd__df[rs]tp_\d+)\s+\\?(\S+)\s*\(([^;]*)\);", text, re.M):
        pins = found.group(3)
        if re.search(r"\.Q\(\s*\\?" + re.escape(output) + r"\s*\)", pins):
            pin = "RESET_B" if "RESET_B" in pins else "SET_B"
            log(f"disconnecting {pin} of {found.group(2)}, which drives {output}")
            return rewire(text, found.group(2), pin, "")
    raise SystemExit(f"damage_netlist: no reset flop drives {output}")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--damage", required=True, choices=["break-chain", "swap-flops", "open-reset"])
    parser.add_argument("--port", default="pready", help="output whose flop loses its reset (open-reset)")
    parser.add_argument("--work", help="folder for the chain trace (break-chain, swap-flops)")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    if options.damage == "open-reset":
        text = open_reset(text, options.port)
    else:
        work = options.work or os.path.dirname(os.path.abspath(options.output))
        os.makedirs(work, exist_ok=True)
        try:
            chains = chains_of(options.netlist, work)
        except scan_shift.CheckError as error:
            raise SystemExit(f"damage_netlist: {error}")
        text = break_chain(text, chains) if options.damage == "break-chain" else swap_flops(text, chains)

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as output:
        output.write(text)
    log(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
