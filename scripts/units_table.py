#!/usr/bin/env python3
"""Unit synthesis table."""

import argparse
import sys
from pathlib import Path

FIELDS = ["cells", "flops", "cell_area_um2", "macro_area_um2", "worst_slack_ps"]
HEADER = ["unit", "module", "parameters", "cells", "registers",
          "cell area um2", "macro area um2", "worst slack ps"]


class TableError(Exception):
    pass


def read_units(path):
    units = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3:
            raise TableError(f"{path}:{number}: expected a name, a module and a clock")
        units.append((words[0], words[1], " ".join(words[3:]) or "-"))
    if not units:
        raise TableError(f"{path}: no units listed")
    return units


def read_counts(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise TableError(f"{path}: cannot be read ({error.strerror})")
    counts = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise TableError(f"{path}:{number}: not a 'name value' line: {line!r}")
        try:
            counts[words[0]] = float(words[1])
        except ValueError:
            raise TableError(f"{path}:{number}: {words[1]!r} is not a number")
    missing = [field for field in FIELDS if field not in counts]
    if missing:
        raise TableError(f"{path}: lacks {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", type=Path, help="unit list")
    parser.add_argument("build", type=Path, help="folder with one result folder per unit")
    parser.add_argument("output", type=Path, help="table to write")
    args = parser.parse_args()

    # Read every unit's counts
    try:
        units = read_units(args.units)
        rows = []
        for name, module, parameters in units:
            counts = read_counts(args.build / name / "counts.txt")
            rows.append([name, module, parameters,
                         f"{counts['cells']:.0f}",
                         f"{counts['flops']:.0f}",
                         f"{counts['cell_area_um2']:.1f}",
                         f"{counts['macro_area_um2']:.1f}",
                         f"{counts['worst_slack_ps']:.1f}"])
    except (TableError, OSError) as error:
        print(f"units_table: FAIL {error}", file=sys.stderr)
        return 1

    # Align the columns, text to the left and figures to the right
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    lines = []
    for row in [HEADER] + rows:
        cells = [text.ljust(width) if column < 3 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))

    args.output.write_text("\n".join(lines) + "\n")
    print(f"units_table: {len(rows)} units written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
