#!/usr/bin/env python3
"""Print the clock figures of the integration notes from the block's late timing models."""
import re
import sys
from pathlib import Path

CORNERS = (("ss", "SS"), ("tt", "TT"), ("ff", "FF"))


def fail(text):
    print(f"integration figures: {text}", file=sys.stderr)
    sys.exit(1)


def pin_group(text, name, path):
    match = re.search(r'\bpin\("?%s"?\)\s*\{' % re.escape(name), text)
    if not match:
        fail(f"{path} has no pin {name}")
    depth, index = 1, match.end()
    while depth:
        if index >= len(text):
            fail(f"{path}: pin {name} is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def arcs(group):
    found = []
    for block in re.split(r'\btiming\(\)\s*\{', group)[1:]:
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', block)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', block)
        values = dict((table, float(value)) for table, value in
                      re.findall(r'(\w+)\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)', block))
        if not kind or not values:
            fail(f"timing group not understood: {block[:80]!r}")
        found.append((kind.group(1), related.group(1) if related else None, values))
    return found


def one(found, kind, related, table, path, pin):
    values = [values[table] for arc_kind, arc_related, values in found
              if arc_kind == kind and arc_related == related and table in values]
    if len(values) != 1:
        fail(f"{path}: {len(values)} {kind} {table} arcs on {pin}")
    return values[0]


def main():
    if len(sys.argv) != 2:
        fail("usage: integration_figures.py VIEWS_DIR")
    views = Path(sys.argv[1])
    print("corner\tclk capacitance (fF)\tearliest register rise (ps)\tlatest register rise (ps)"
          "\tclk_axi_en setup (ps)\tclk_axi_en hold (ps)")
    for corner, code in CORNERS:
        path = views / f"leaf_lb_{corner}.lib"
        if not path.is_file():
            fail(f"{path} does not exist")
        text = path.read_text()
        clock = pin_group(text, "clk", path)
        capacitance = re.search(r'\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;', clock)
        if not capacitance:
            fail(f"{path}: no capacitance on clk")
        clock_arcs = arcs(clock)
        earliest = one(clock_arcs, "min_clock_tree_path", None, "cell_rise", path, "clk")
        latest = one(clock_arcs, "max_clock_tree_path", None, "cell_rise", path, "clk")
        enable_arcs = arcs(pin_group(text, "clk_axi_en", path))
        setup = max(one(enable_arcs, "setup_rising", "clk", table, path, "clk_axi_en")
                    for table in ("rise_constraint", "fall_constraint"))
        hold = max(one(enable_arcs, "hold_rising", "clk", table, path, "clk_axi_en")
                   for table in ("rise_constraint", "fall_constraint"))
        print(f"{code}\t{float(capacitance.group(1)):.2f}\t{earliest:.1f}\t{latest:.1f}\t{setup:.1f}\t{hold:.1f}")


if __name__ == "__main__":
    main()
