#!/usr/bin/env python3
"""Setup degradation between flow stages"""

import argparse
import json
import os
import re
import sys

STAGES = ["placement", "clock tree", "global route", "detailed route", "sign-off"]
CLOCK = "core_clk"
SIGNOFF_FIGURE = "setup_slack_func_ss_100C_1v60_ns"


def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def read_spec_margins(path):
    """Setup margin (ns) of each stage from the specification's stage margin table"""
    if not os.path.isfile(path):
        fail(f"no specification {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.strip().lower() == "stage margins" and index + 1 < len(lines)
                  and re.match(r"^[-=~^]{5,}$", lines[index + 1])), None)
    if start is None:
        fail(f"{path}: no 'Stage margins' section")
    margins = {}
    for index in range(start + 2, len(lines)):
        line = lines[index].strip()
        # Stop at the next heading
        if index + 1 < len(lines) and line and re.match(r"^[-=~^]{5,}$", lines[index + 1]) \
                and not re.match(r"^[-=~^ ]+$", line):
            break
        found = re.match(r"^(" + "|".join(STAGES) + r")\s{2,}(-?\d+(?:\.\d+)?)\s*ns\b", line, re.I)
        if found:
            margins[found.group(1).lower()] = float(found.group(2))
        elif line.lower().startswith(tuple(STAGES)):
            fail(f"{path}: unparsed margin row: {line}")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        fail(f"{path}: no margin for {', '.join(missing)}")
    return margins


def read_stage(path):
    """core_clk WNS, TNS and failing endpoints from a stage's timing report"""
    if not os.path.isfile(path):
        fail(f"no stage report {path}")
    with open(path) as report:
        text = report.read()
    found = re.search(rf"^{CLOCK}\s+wns\s+(-?[\d.]+) ns\s+tns\s+(-?[\d.]+) ns\s+failing endpoints (\d+) of (\d+)",
                      text, re.M)
    if not found:
        fail(f"{path}: no {CLOCK} line")
    return {"wns": float(found.group(1)), "tns": float(found.group(2)),
            "failing": f"{found.group(3)} of {found.group(4)}", "source": path}


def read_signoff(path):
    """Worst setup slack in the functional mode at the slow corner from a sign-off report"""
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if SIGNOFF_FIGURE not in figures:
        fail(f"{path}: no figure {SIGNOFF_FIGURE}")
    return {"wns": float(figures[SIGNOFF_FIGURE]), "tns": None, "failing": "", "source": path}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--reports", required=True, help="folder of the stage report folders")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FOLDER",
                        help="a stage and its report folder, or the sign-off report.json, in flow order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partial", action="store_true", help="judge only the stages given")
    arguments = parser.parse_args()

    margins = read_spec_margins(arguments.spec)
    print("stage_margins: specification margins " + ", ".join(f"{stage} {margins[stage]:.2f} ns" for stage in STAGES))

    # Read each stage's figures
    measured = []
    for entry in arguments.stage:
        name, _, where = entry.partition("=")
        name = name.replace("_", " ")
        if name not in STAGES or not where:
            fail(f"unparsed stage {entry}")
        if where.endswith(".json"):
            figures = read_signoff(where)
        else:
            figures = read_stage(os.path.join(arguments.reports, where, "timing.txt"))
        measured.append((name, figures))
        tns = "n/a" if figures["tns"] is None else f"{figures['tns']:.3f} ns"
        print(f"stage_margins: {name}: {CLOCK} wns {figures['wns']:.3f} ns, tns {tns} ({figures['source']})")
    names = [name for name, _ in measured]
    if names != [stage for stage in STAGES if stage in names]:
        fail("stages out of flow order: " + ", ".join(names))

    # Compare each stage's degradation to the next with its margin
    findings = []
    rows = []
    for index, (name, figures) in enumerate(measured):
        if index + 1 == len(measured):
            rows.append((name, figures, None, None, margins[name], "last stage"))
            continue
        following = measured[index + 1][1]
        loss = figures["wns"] - following["wns"]
        tns_loss = None if following["tns"] is None else figures["tns"] - following["tns"]
        status = "within" if loss <= margins[name] else "OVER"
        if status == "OVER":
            findings.append(f"{name}: WNS falls by {loss:.3f} ns to {measured[index + 1][0]}, "
                            f"over its margin of {margins[name]:.2f} ns")
        rows.append((name, figures, loss, tns_loss, margins[name], status))

    def cell(value, digits=3):
        return "n/a" if value is None else f"{value:.{digits}f}"

    table = ["Stage margins on " + CLOCK, "=" * (17 + len(CLOCK)), "",
             "Degradation is the fall of the worst slack (WNS) and of the total negative slack",
             "(TNS) from a stage to the next, so a positive figure is a loss.", "",
             "==============  ========  ==========  ============  ========  ==========  ======  ==========",
             "Stage           WNS (ns)  TNS (ns)    Failing       WNS loss  TNS loss    Margin  Result",
             "==============  ========  ==========  ============  ========  ==========  ======  ==========",
             ]
    for name, figures, loss, tns_loss, margin, status in rows:
        table.append(f"{name:14s}  {cell(figures['wns']):>8s}  {cell(figures['tns']):>10s}  {figures['failing'] or 'n/a':12s}  "
                     f"{cell(loss):>8s}  {cell(tns_loss):>10s}  {margin:6.2f}  {status}")
    table.append(table[6])
    table += ["", "Sources:", ""] + [f"- {name}: {figures['source']}" for name, figures in measured]
    left_out = [stage for stage in STAGES if stage not in names]
    if left_out:
        table += ["", "Not measured: " + ", ".join(left_out) + "."]
    if left_out and not arguments.partial:
        findings.append("not measured: " + ", ".join(left_out))
    table += ["", "Result: " + ("FAIL, " + "; ".join(findings) if findings else "every measured loss is within its margin")]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as report:
        report.write("\n".join(table) + "\n")
    print("\n".join(table[6:6 + len(rows) + 4]))
    print(f"stage_margins: report in {arguments.out}")
    if left_out and arguments.partial:
        print("stage_margins: partial, not measured: " + ", ".join(left_out))
    for finding in findings:
        print(f"stage_margins: FAIL {finding}")
    if findings:
        sys.exit(1)
    print("stage_margins: passed")


if __name__ == "__main__":
    main()
