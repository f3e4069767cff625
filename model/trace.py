#!/usr/bin/env python3
import argparse
import re
import sys

VALUE = re.compile(r"^([0-9a-fA-FxXzZ]+|-)$")


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path}: empty trace")
    names = lines[0].split()
    if not names or names[0] != "cycle":
        raise TraceError(f"{path}:1: the first line must name the columns, starting with 'cycle'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(names):
            raise TraceError(f"{path}:{number}: {len(fields)} fields, the header has {len(names)}")
        if not fields[0].isdigit():
            raise TraceError(f"{path}:{number}: cycle '{fields[0]}' is not a number")
        for value in fields[1:]:
            if not VALUE.match(value):
                raise TraceError(f"{path}:{number}: '{value}' is not a hexadecimal value")
        cycle = int(fields[0])
        if rows and cycle != rows[-1][0] + 1:
            raise TraceError(f"{path}:{number}: cycle {cycle} does not follow {rows[-1][0]}")
        rows.append((cycle, [value.lower() for value in fields[1:]]))
    return names, rows


def compare(expected_path, actual_path):
    expected_names, expected_rows = read_trace(expected_path)
    actual_names, actual_rows = read_trace(actual_path)
    if expected_names != actual_names:
        raise TraceError(f"the traces name different columns:\n  {expected_path}: {' '.join(expected_names)}\n"
                         f"  {actual_path}: {' '.join(actual_names)}")
    names = expected_names[1:]
    for (cycle, expected), (other_cycle, actual) in zip(expected_rows, actual_rows):
        if cycle != other_cycle:
            raise TraceError(f"cycle numbers differ: {cycle} and {other_cycle}")
        differing = [index for index, value in enumerate(expected) if value != actual[index]]
        if differing:
            first = differing[0]
            lines = [f"first difference at cycle {cycle}, signal {names[first]}: "
                     f"expected {expected[first]}, got {actual[first]}"]
            for index in differing[1:]:
                lines.append(f"  also {names[index]}: expected {expected[index]}, got {actual[index]}")
            return False, "\n".join(lines)
    if len(expected_rows) != len(actual_rows):
        shorter = expected_path if len(expected_rows) < len(actual_rows) else actual_path
        cycle = min(len(expected_rows), len(actual_rows))
        return False, f"first difference at cycle {cycle}: {shorter} ends there"
    return True, f"traces match over {len(expected_rows)} cycles"


def main():
    parser = argparse.ArgumentParser(description="compare two port traces cycle by cycle")
    parser.add_argument("expected", help="trace of the reference model")
    parser.add_argument("actual", help="trace of the design")
    arguments = parser.parse_args()
    try:
        same, message = compare(arguments.expected, arguments.actual)
    except TraceError as error:
        print(f"trace: {error}", file=sys.stderr)
        return 2
    print(message)
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
