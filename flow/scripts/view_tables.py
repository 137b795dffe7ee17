#!/usr/bin/env python3
"""Timing-model fixes for a hardened level's views.

view_tables.py slews SHARP SLOW SHARP_PS SLOW_PS OUT
    SHARP and SLOW are models written with the data inputs at SHARP_PS and SLOW_PS of slew.
    OUT is SHARP with each setup constraint made a table over the constrained pin's slew.

view_tables.py early VIEW ARRIVALS OUT
    ARRIVALS holds lines of pin, rise or fall, min or max and arrival (ps) from the clock.
    OUT is VIEW with each clocked output arc moved earlier by its max less its min arrival,
    and the library renamed NAME_early. An output without both arrivals keeps its arc.
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);$')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
TABLE = re.compile(r'^(\s*)cell_(rise|fall)\((\w+)\) \{$')


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def constraints(lines):
    """{(pin, timing type, rise or fall): value} of the scalar checks."""
    found = {}
    pin = timing = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = TIMING_TYPE.match(line)
        if match:
            timing = match.group(1)
            continue
        match = SCALAR.match(line)
        if match:
            value = VALUES.match(lines[index + 1])
            if not value:
                raise SystemExit(f"line {index + 2}: no values after a scalar constraint")
            found[(pin, timing, match.group(2))] = float(value.group(2))
    return found


def slews(sharp_path, slow_path, sharp_ps, slow_ps, out_path):
    sharp = read(sharp_path)
    slow = constraints(read(slow_path))
    out = []
    pin = timing = None
    tables = 0
    index = 0
    while index < len(sharp):
        line = sharp[index]
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        elif TIMING_TYPE.match(line):
            timing = TIMING_TYPE.match(line).group(1)
        match = SCALAR.match(line)
        if match and timing == "setup_rising":
            indent, edge = match.groups()
            key = (pin, timing, edge)
            if key not in slow:
                raise SystemExit(f"{slow_path}: no {edge} setup constraint on {pin}")
            sharp_value = float(VALUES.match(sharp[index + 1]).group(2))
            out.append(f"{indent}{edge}_constraint(input_slew) {{")
            out.append(f'{indent}  index_1("{sharp_ps}, {slow_ps}");')
            out.append(f'{indent}  values("{sharp_value:.5f}, {slow[key]:.5f}");')
            tables += 1
            index += 2
            continue
        out.append(line)
        if line.strip().startswith("nom_voltage"):
            out.append("")
            out.append("  lu_table_template(input_slew) {")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{sharp_ps}, {slow_ps}");')
            out.append("  }")
        index += 1
    if tables == 0:
        raise SystemExit(f"{sharp_path}: no setup constraint found")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"{out_path}: {tables} setup constraints over the input slew")


def early(view_path, arrivals_path, out_path):
    arrivals = {}
    with open(arrivals_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall") or fields[2] not in ("min", "max"):
                raise SystemExit(f"{arrivals_path}:{number}: unreadable line")
            arrivals[(fields[0], fields[1], fields[2])] = float(fields[3])
    lines = read(view_path)
    out = []
    pin = timing = None
    moved = 0
    kept = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("library (") or line.startswith("library("):
            line = re.sub(r'library\s*\(\s*(\w+)\s*\)', r'library (\1_early)', line)
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        elif TIMING_TYPE.match(line):
            timing = TIMING_TYPE.match(line).group(1)
        match = TABLE.match(line)
        if match and timing == "rising_edge":
            edge = match.group(2)
            if (pin, edge, "max") in arrivals and (pin, edge, "min") in arrivals:
                shift = arrivals[(pin, edge, "max")] - arrivals[(pin, edge, "min")]
            else:
                # an output that the mode holds still, such as a scan output in func
                kept.add(pin)
                shift = 0.0
            out.append(line)
            index += 1
            while not VALUES.match(lines[index]):
                out.append(lines[index])
                index += 1
            indent, values = VALUES.match(lines[index]).groups()
            shifted = ",".join(f"{float(value) - shift:.5f}" for value in values.split(","))
            out.append(f'{indent}values("{shifted}");')
            moved += 1 if shift else 0
            index += 1
            continue
        out.append(line)
        index += 1
    if moved == 0:
        raise SystemExit(f"{view_path}: no clocked output arc found")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"{out_path}: {moved} output arcs moved to their earliest arrival, "
          f"{len(kept)} pins without arrivals kept as they were: {' '.join(sorted(kept)[:8])}")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "slews":
        slews(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "early":
        early(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
