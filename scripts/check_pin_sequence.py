#!/usr/bin/env python3
"""Pin order against a reference."""

import csv
import sys

HEADER = ["edge", "order", "position_um", "layer", "interface", "lane", "port", "x_um", "y_um"]
EDGES = ("north", "south", "east", "west")


class ParseError(Exception):
    pass


def read_sequence(path):
    """Return the (edge, order, interface, lane, port) of every row, in file order."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise ParseError(f"{path}: empty")
    if rows[0] != HEADER:
        raise ParseError(f"{path}: header {','.join(rows[0])}, not {','.join(HEADER)}")
    sequence = []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise ParseError(f"{path} line {line}: {len(row)} fields")
        edge, order, position, _layer, interface, lane, port, x, y = row
        try:
            order = int(order)
            float(position), float(x), float(y)
            if lane:
                int(lane)
        except ValueError:
            raise ParseError(f"{path} line {line}: cannot read {','.join(row)}")
        if edge not in EDGES or not interface or not port:
            raise ParseError(f"{path} line {line}: cannot read {','.join(row)}")
        sequence.append((edge, order, interface, lane, port))
    if not sequence:
        raise ParseError(f"{path}: no pins")
    return sequence


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_sequence.py REFERENCE CANDIDATE")
        print("CHECK FAIL pin_sequence: no reference and candidate given")
        return 1
    reference_path, candidate_path = sys.argv[1:]

    # Read both files
    try:
        reference = read_sequence(reference_path)
        candidate = read_sequence(candidate_path)
    except ParseError as error:
        print(f"CHECK FAIL pin_sequence: {error}")
        return 1
    print(f"pin sequence: {len(reference)} reference rows, {len(candidate)} candidate rows")

    # Compare row by row
    differences = []
    for index in range(max(len(reference), len(candidate))):
        expected = reference[index] if index < len(reference) else None
        found = candidate[index] if index < len(candidate) else None
        if expected != found:
            differences.append((index + 2, expected, found))
    for line, expected, found in differences[:10]:
        print(f"  line {line}: reference {','.join(map(str, expected)) if expected else 'none'}, "
              f"candidate {','.join(map(str, found)) if found else 'none'}")

    compared = min(len(reference), len(candidate))
    if differences:
        print(f"CHECK FAIL pin_sequence: {len(differences)} of {max(len(reference), len(candidate))} rows differ "
              f"from {reference_path}, first at line {differences[0][0]}")
        return 1
    print(f"CHECK PASS pin_sequence: {compared} rows match in edge, order, interface, lane and port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
