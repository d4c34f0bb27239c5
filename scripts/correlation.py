#!/usr/bin/env python3
"""Estimated against extracted path delays"""

import argparse
import math
import os
import sys

MEDIAN_LIMIT = 0.05
TAIL_LIMIT = 0.10
TAIL_SHARE = 0.95
COLUMNS = ["startpoint", "endpoint", "slack_ns", "delay_ns", "arrival_ns"]


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (position - low) * (ordered[high] - ordered[low])


def scatter_svg(path, pairs, title):
    size, margin = 420, 50
    values = [value for pair in pairs for value in pair]
    low, high = min(values), max(values)
    span = (high - low) or 1.0
    low -= 0.05 * span
    high += 0.05 * span

    def x(value):
        return margin + (value - low) / (high - low) * (size - 2 * margin)

    def y(value):
        return size - margin - (value - low) / (high - low) * (size - 2 * margin)

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{size}" height="{size}" font-family="sans-serif" font-size="11">',
             '<rect width="100%" height="100%" fill="white"/>',
             f'<text x="{size / 2}" y="18" text-anchor="middle" font-size="13">{title}</text>',
             f'<rect x="{margin}" y="{margin}" width="{size - 2 * margin}" height="{size - 2 * margin}" fill="none" stroke="black"/>']
    for share, colour in ((0.0, "black"), (TAIL_LIMIT, "grey"), (-TAIL_LIMIT, "grey")):
        parts.append(f'<line x1="{x(low)}" y1="{y(low * (1 + share))}" x2="{x(high)}" y2="{y(high * (1 + share))}" '
                     f'stroke="{colour}" stroke-dasharray="{"none" if share == 0 else "4,3"}"/>')
    for extracted, estimated in pairs:
        parts.append(f'<circle cx="{x(extracted):.1f}" cy="{y(estimated):.1f}" r="2" fill="steelblue" fill-opacity="0.6"/>')
    for tick in range(6):
        value = low + tick * (high - low) / 5
        parts.append(f'<text x="{x(value)}" y="{size - margin + 15}" text-anchor="middle">{value:.1f}</text>')
        parts.append(f'<text x="{margin - 5}" y="{y(value) + 4}" text-anchor="end">{value:.1f}</text>')
    parts.append(f'<text x="{size / 2}" y="{size - 10}" text-anchor="middle">extracted path delay (ns)</text>')
    parts.append(f'<text x="14" y="{size / 2}" text-anchor="middle" transform="rotate(-90 14 {size / 2})">'
                 'estimated path delay (ns)</text>')
    parts.append("</svg>")
    with open(path, "w") as figure:
        figure.write("\n".join(parts) + "\n")


def histogram_svg(path, errors, title):
    width, height, margin = 520, 300, 50
    bins = 40
    edge = max(0.15, max(abs(error) for error in errors))
    counts = [0] * bins
    for error in errors:
        index = min(bins - 1, int((error + edge) / (2 * edge) * bins))
        counts[index] += 1
    top = max(counts)
    bar = (width - 2 * margin) / bins
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" font-family="sans-serif" font-size="11">',
             '<rect width="100%" height="100%" fill="white"/>',
             f'<text x="{width / 2}" y="18" text-anchor="middle" font-size="13">{title}</text>']
    for index, count in enumerate(counts):
        bar_height = count / top * (height - 2 * margin)
        parts.append(f'<rect x="{margin + index * bar:.1f}" y="{height - margin - bar_height:.1f}" '
                     f'width="{bar - 1:.1f}" height="{bar_height:.1f}" fill="steelblue"/>')

    def x(value):
        return margin + (value + edge) / (2 * edge) * (width - 2 * margin)

    for limit in (-TAIL_LIMIT, -MEDIAN_LIMIT, MEDIAN_LIMIT, TAIL_LIMIT):
        parts.append(f'<line x1="{x(limit)}" y1="{margin}" x2="{x(limit)}" y2="{height - margin}" '
                     'stroke="firebrick" stroke-dasharray="4,3"/>')
    for tick in range(-4, 5):
        value = tick * edge / 4
        parts.append(f'<text x="{x(value)}" y="{height - margin + 15}" text-anchor="middle">{100 * value:.0f}%</text>')
    parts.append(f'<text x="{width / 2}" y="{height - 10}" text-anchor="middle">'
                 'relative error, (estimated - extracted) / extracted</text>')
    parts.append(f'<text x="{margin - 5}" y="{margin + 4}" text-anchor="end">{top}</text>')
    parts.append("</svg>")
    with open(path, "w") as figure:
        figure.write("\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimated", help="path delays with global-route estimates")
    parser.add_argument("extracted", help="the same paths with extracted parasitics")
    parser.add_argument("folder", help="report folder")
    parser.add_argument("--count", type=int, default=500)
    arguments = parser.parse_args()

    # Pair the paths by startpoint and endpoint
    estimated = read_table(arguments.estimated)
    extracted = read_table(arguments.extracted)
    print(f"correlation: {len(estimated)} estimated and {len(extracted)} extracted paths read")
    if len(estimated) != arguments.count:
        fail(f"{len(estimated)} estimated paths, {arguments.count} expected")
    by_path = {(row[0], row[1]): row for row in extracted}
    rows = []
    for start, end, slack, delay, _ in estimated:
        if (start, end) not in by_path:
            fail(f"no extracted path from {start} to {end}")
        extracted_slack, extracted_delay = by_path[(start, end)][2:4]
        if extracted_delay <= 0:
            fail(f"extracted path delay {extracted_delay} ns from {start} to {end}")
        rows.append((start, end, slack, extracted_slack, delay, extracted_delay,
                     (delay - extracted_delay) / extracted_delay))

    # Judge the errors
    errors = [row[6] for row in rows]
    sizes = [abs(error) for error in errors]
    median = percentile(sizes, 0.5)
    within = sum(size <= TAIL_LIMIT for size in sizes) / len(sizes)
    tail = percentile(sizes, TAIL_SHARE)
    bias = sum(errors) / len(errors)
    findings = []
    if median > MEDIAN_LIMIT:
        findings.append(f"median error {100 * median:.2f}% is over {100 * MEDIAN_LIMIT:.0f}%")
    if within < TAIL_SHARE:
        findings.append(f"only {100 * within:.1f}% of the paths are within {100 * TAIL_LIMIT:.0f}%")

    # Write the table, the figures and the summary
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "paths.tsv"), "w") as table:
        table.write("startpoint\tendpoint\testimated_slack_ns\textracted_slack_ns\t"
                    "estimated_delay_ns\textracted_delay_ns\trelative_error\n")
        for row in sorted(rows, key=lambda row: -abs(row[6])):
            table.write("\t".join([row[0], row[1]] + [f"{value:.4f}" for value in row[2:]]) + "\n")
    scatter_svg(os.path.join(arguments.folder, "delays.svg"),
                [(row[5], row[4]) for row in rows], f"{len(rows)} worst setup paths")
    histogram_svg(os.path.join(arguments.folder, "errors.svg"), errors, "path delay error")

    worst = sorted(rows, key=lambda row: -abs(row[6]))[:10]
    lines = ["Path delay correlation", "======================", "",
             f"Estimated (global routes): {arguments.estimated}",
             f"Extracted: {arguments.extracted}", "",
             "========================================  ========  =========",
             "Figure                                    Measured  Limit",
             "========================================  ========  =========",
             f"paths                                     {len(rows):8d}  {arguments.count}",
             f"median of the relative error              {100 * median:7.2f}%  {100 * MEDIAN_LIMIT:.0f}%",
             f"share of paths within 10%                 {100 * within:7.1f}%  {100 * TAIL_SHARE:.0f}% at least",
             f"95th percentile of the relative error     {100 * tail:7.2f}%",
             f"mean signed error (estimate high > 0)     {100 * bias:+7.2f}%",
             f"worst estimated slack (ns)                {min(row[2] for row in rows):8.3f}",
             f"worst extracted slack (ns)                {min(row[3] for row in rows):8.3f}",
             "========================================  ========  =========", "",
             "Largest errors:", ""]
    for row in worst:
        lines.append(f"  {100 * row[6]:+6.1f}%  {row[4]:7.3f} ns estimated, {row[5]:7.3f} ns extracted, {row[0]} -> {row[1]}")
    lines += ["", "Figures: delays.svg (estimated against extracted), errors.svg (relative error).",
              "Table: paths.tsv, largest error first.", ""]
    lines.append("Result: " + ("FAIL, " + "; ".join(findings) if findings else "pass"))
    with open(os.path.join(arguments.folder, "correlation.rst"), "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"correlation: median error {100 * median:.2f}%, {100 * within:.1f}% within 10%, "
          f"95th percentile {100 * tail:.2f}%, mean {100 * bias:+.2f}%")
    print(f"correlation: report in {arguments.folder}/correlation.rst")
    for finding in findings:
        print(f"correlation: FAIL {finding}")
    if findings:
        sys.exit(1)
    print("correlation: passed")


if __name__ == "__main__":
    main()
