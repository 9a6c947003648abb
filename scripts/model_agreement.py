#!/usr/bin/env python3
# Port timing of the copy's Liberty view against that of the routed layout, from the
# files that model_agreement.tcl writes for both sides and modes at one corner
import math
import re
import sys

LIMIT = 10.0
MODES = ("func", "shift")
CHECKS = {"SS": ("setup",), "TT": ("setup", "hold"), "FF": ("hold",)}
GROUPS = (
    ("halo", r"(west|east)_"),
    ("feed", r"xtal_"),
    ("tracks", r"trk_"),
    ("candidates", r"cand_"),
    ("APB", r"apb_"),
    ("scan", r"scan_"),
    ("clocks and resets", r"(clk_core|pclk|rst_core_n|presetn)$"),
)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read(path):
    ports = {}
    slacks = {}
    latencies = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack" and len(fields) == 6:
                # A port's slack is the worse of its two edges: an arc whose output follows
                # either input edge holds the longer delay for both.
                mode, check, port, edge, value = fields[1:]
                if edge not in ("rise", "fall"):
                    raise ValueError(f"{path}:{number}: unread edge: {line.strip()}")
                key = (mode, check, port)
                slack = math.inf if value == "INF" else float(value)
                slacks[key] = min(slacks.get(key, math.inf), slack)
            elif fields[0] == "latency" and len(fields) == 6:
                mode, clock, edge, early, late = fields[1:]
                latencies[(mode, clock, edge, "min")] = float(early)
                latencies[(mode, clock, edge, "max")] = float(late)
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    return ports, slacks, latencies


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in CHECKS:
        print("usage: model_agreement.py WORK SS|TT|FF", file=sys.stderr)
        return 2
    work, corner = sys.argv[1:]
    misses = []
    worst = {}
    compared = set()
    untimed = {}
    view_only = set()

    def record(port, difference, where):
        group = group_of(port)
        compared.add(port)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, where)
        if abs(difference) > LIMIT:
            misses.append((port, f"FAIL {corner} {port} {where}: view differs by {difference:+.1f} ps"))

    all_ports = {}
    for mode in MODES:
        try:
            layout_ports, layout_slacks, layout_latencies = read(f"{work}/layout_{mode}.tsv")
            view_ports, view_slacks, view_latencies = read(f"{work}/view_{mode}.tsv")
        except (OSError, ValueError) as error:
            print(f"FAIL model agreement {corner} cannot run: {error}")
            return 1
        if not layout_ports:
            misses.append(("", f"FAIL {corner} {mode}: no port in the layout's timing"))
        for port in sorted(set(layout_ports) | set(view_ports)):
            if layout_ports.get(port) != view_ports.get(port):
                misses.append((port, f"FAIL {corner} {mode} {port}: {layout_ports.get(port, 'missing')} in the layout, "
                                     f"{view_ports.get(port, 'missing')} in the view"))
        all_ports.update(layout_ports)

        # Port slacks
        for key, layout in layout_slacks.items():
            check = key[1]
            port = key[2]
            if check not in CHECKS[corner]:
                misses.append((port, f"FAIL {corner} {port}: {check} read at {corner}"))
                continue
            where = f"{mode} {check}"
            if key not in view_slacks:
                misses.append((port, f"FAIL {corner} {port} {where}: no slack from the view"))
                continue
            view = view_slacks[key]
            if math.isinf(layout) and math.isinf(view):
                untimed.setdefault(port, set()).add(where)
            elif math.isinf(view):
                misses.append((port, f"FAIL {corner} {port} {where}: the layout times {layout:.1f} ps, the view has no arc"))
            elif math.isinf(layout):
                view_only.add(port)
            else:
                record(port, view - layout, where)
        for key in view_slacks.keys() - layout_slacks.keys():
            misses.append((key[2], f"FAIL {corner} {key[2]} {key[0]} {key[1]}: no slack from the layout"))

        # Clock latency
        for key, layout in layout_latencies.items():
            if key not in view_latencies:
                misses.append((key[1], f"FAIL {corner} {key[1]} {mode} latency {key[2]} {key[3]}: not in the view"))
                continue
            record(key[1], view_latencies[key] - layout, f"{mode} latency {key[2]} {key[3]}")
        for key in view_latencies.keys() - layout_latencies.keys():
            misses.append((key[1], f"FAIL {corner} {key[1]} {mode} latency {key[2]} {key[3]}: not in the layout"))

    # A port that no mode or check times on either side has no arc to compare. Any
    # other port must have been compared at least once.
    expected = len(MODES) * len(CHECKS[corner])
    for port in sorted(all_ports):
        if port in compared:
            continue
        if len(untimed.get(port, ())) == expected:
            continue
        misses.append((port, f"FAIL {corner} {port}: not compared"))

    # Groups
    for _, line in misses:
        print(line)
    print(f"{'corner':6} {'group':18} {'ports':>5} {'untimed':>7} {'worst':>8}  where")
    for group in [name for name, _ in GROUPS] + ["other"]:
        members = [port for port in all_ports if group_of(port) == group]
        if not members:
            continue
        failed = sum(1 for port, _ in misses if group_of(port) == group)
        quiet = sum(1 for port in members if len(untimed.get(port, ())) == expected)
        if group in worst:
            difference, port, where = worst[group]
            figure = f"{difference:+8.1f}  {port} ({where})"
        else:
            figure = f"{'none':>8}"
        verdict = "FAIL" if failed else "PASS"
        print(f"{corner:6} {group:18} {len(members):5} {quiet:7} {figure} {verdict}")
    if view_only:
        print(f"{corner}: timed only by the view in some mode, since a view holds no case analysis: "
              f"{', '.join(sorted(view_only)[:8])}{' ...' if len(view_only) > 8 else ''} ({len(view_only)} ports)")
    quiet = sorted(port for port in all_ports if len(untimed.get(port, ())) == expected)
    if quiet:
        print(f"{corner}: untimed on both sides in every mode: {', '.join(quiet)}")
    verdict = "FAIL" if misses else "PASS"
    print(f"model agreement {corner}: {len(misses)} misses, limit {LIMIT:.0f} ps: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
