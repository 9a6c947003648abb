#!/usr/bin/env python3
"""Table of the copy's west and east pins, each with its partner on the other edge."""

import argparse
import hashlib
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class LefError(Exception):
    pass


def read_lef(path):
    """Macro name, size and signal pins (name -> list of (layer, rect)) in database units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LefError("no DATABASE MICRONS in the LEF")
    scale = int(units.group(1))
    macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise LefError("no MACRO in the LEF")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"macro {name} has no SIZE")
    width, height = (round(float(value) * scale) for value in size.groups())

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) != "SIGNAL":
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise LefError(f"{pin_name}: RECT before any LAYER")
                numbers = [round(float(value) * scale) for value in words[1:5]]
                if len(numbers) != 4:
                    raise LefError(f"{pin_name}: unreadable line '{line.strip()}'")
                shapes.append((layer, tuple(numbers)))
            elif words[0] == "POLYGON":
                raise LefError(f"{pin_name}: polygon shapes are not read")
        pins[pin_name] = shapes
    return name, width, height, scale, pins


def partner_of(name):
    match = re.fullmatch(r"(west|east)_(in|out)_(.+)", name)
    if not match:
        return None
    edge, direction, rest = match.groups()
    other_edge = {"west": "east", "east": "west"}[edge]
    other_direction = {"in": "out", "out": "in"}[direction]
    return f"{other_edge}_{other_direction}_{rest}"


def edge_pins(width, pins):
    """Edge, layer and doubled centre height of every pin with a shape on the west or east edge."""
    found = {}
    problems = []
    for name, shapes in pins.items():
        touching = set()
        for layer, (x1, y1, x2, y2) in shapes:
            if min(x1, x2) == 0:
                touching.add(("west", layer, y1 + y2))
            if max(x1, x2) == width:
                touching.add(("east", layer, y1 + y2))
        expected = name.split("_")[0] if partner_of(name) else None
        if not touching:
            if expected:
                problems.append(f"{name} is not on the {expected} edge")
            continue
        if len(touching) > 1:
            problems.append(f"{name} has {len(touching)} shapes on the west and east edges")
            continue
        edge, layer, doubled = touching.pop()
        if expected is None:
            problems.append(f"{name} lies on the {edge} edge without a west_ or east_ name")
            continue
        if edge != expected:
            problems.append(f"{name} lies on the {edge} edge")
            continue
        found[name] = (edge, layer, doubled)
    return found, problems


def micron_text(doubled, scale):
    return f"{doubled / 2 / scale:.3f}"


def table(rows):
    header = ("Pin", "Layer", "Offset (um)", "Partner")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the copy")
    parser.add_argument("output", help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        macro, width, height, scale, pins = read_lef(arguments.lef)
    except (OSError, LefError, ValueError) as error:
        print(f"edge_pins: FAIL, {arguments.lef}: {error}")
        return 1
    found, problems = edge_pins(width, pins)
    if not found:
        problems.append("the LEF has no west or east edge pins")

    for name, (edge, layer, doubled) in sorted(found.items()):
        partner = partner_of(name)
        if partner not in found:
            problems.append(f"{name} has no partner {partner} on the other edge")
            continue
        _, partner_layer, partner_doubled = found[partner]
        if partner_doubled != doubled:
            problems.append(f"{name} at {micron_text(doubled, scale)} um, its partner {partner}"
                            f" at {micron_text(partner_doubled, scale)} um")
        if partner_layer != layer:
            problems.append(f"{name} on {layer}, its partner {partner} on {partner_layer}")

    if problems:
        for problem in problems:
            print(f"edge_pins: FAIL, {problem}")
        print(f"edge_pins: FAIL, {len(problems)} problems among {len(found)} edge pins")
        return 1

    with open(arguments.lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    source = os.path.relpath(os.path.abspath(arguments.lef), ROOT)
    size = f"{width / scale:g} by {height / scale:g} um"
    lines = [
        f".. Generated by scripts/edge_pins.py from {source} (macro {macro}, {size},"
        f" sha256 {digest}). Do not edit.",
        "",
        "Edge pin order",
        "==============",
        "",
        *textwrap.wrap(
            f"The {macro} copy has {len(found) // 2} pins on each of its west and east edges. Every"
            " pin sits at the same offset from the south edge and on the same layer as its partner"
            " on the other edge, so that each output meets its partner input when copies abut in"
            " phi (``west_out_xtal[0]`` drives ``east_in_xtal[0]`` of the copy to the west)."
            " Offsets are to the center of the pin shape.", width=90),
    ]
    for edge in ("west", "east"):
        rows = [(name, layer, micron_text(doubled, scale), partner_of(name))
                for name, (side, layer, doubled) in found.items() if side == edge]
        rows.sort(key=lambda row: (float(row[2]), row[0]))
        title = f"{edge.capitalize()} edge"
        lines += ["", title, "-" * len(title), ""] + table(rows)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"edge_pins: PASS, {len(found)} edge pins in {len(found) // 2} pairs at equal offsets,"
          f" written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
