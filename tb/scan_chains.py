#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from Yosys JSON for the shift testbench."""

import json
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name, body, design):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.design = design
        self.loads = {}
        self.drivers = {}
        self.port_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.port_bit.setdefault(bit, []).append((port, index, info["direction"]))
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise Failure(f"{name}: no direction for {cell['type']}.{pin}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))

    def is_scan_flop(self, cell_name):
        pins = self.cells[cell_name]["connections"]
        return "SI" in pins and "SE" in pins and "QN" in pins

    def is_block(self, cell_name):
        return self.cells[cell_name]["type"] in self.design.modules

    def is_scan_gate(self, cell_name, pin):
        """An AND2 whose A takes the chain and whose B is the scan_en port: the top gates
        each scan_out with the enable, and the gate passes the chain while shifting."""
        cell = self.cells[cell_name]
        if not re.match(r"^AND2x", cell["type"]) or pin != "A" or "scan_en" not in self.ports:
            return False
        # B back through buffers (the flow buffers the enable's tree) to the port
        net = cell["connections"].get("B", [None])[0]
        enable = self.ports["scan_en"]["bits"][0]
        for _ in range(64):
            if net == enable:
                return True
            driver = self.drivers.get(net)
            if driver is None:
                return False
            driver_type = self.cells[driver[0]]["type"]
            if not PASS_THROUGH.match(driver_type) or INVERTING.match(driver_type):
                return False
            net = self.cells[driver[0]]["connections"]["A"][0]
        return False

    def chain_loads(self, bit):
        """Chain loads behind a net, through buffers and inverters, with their inversion."""
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, port_index, direction in self.port_bit.get(net, []):
                if direction == "output" and port == "scan_out":
                    found.append((("port", port_index), inversion))
            for cell_name, pin, pin_index in self.loads.get(net, []):
                cell_type = self.cells[cell_name]["type"]
                if self.is_block(cell_name):
                    if pin == "scan_in":
                        found.append((("block", cell_name, pin_index), inversion))
                elif pin == "SI" and self.is_scan_flop(cell_name):
                    found.append((("flop", cell_name), inversion))
                elif self.is_scan_gate(cell_name, pin):
                    pending.append((self.cells[cell_name]["connections"]["Y"][0], inversion))
                elif PASS_THROUGH.match(cell_type):
                    outputs = [p for p, d in self.cells[cell_name]["port_directions"].items()
                               if d == "output"]
                    if len(outputs) != 1:
                        raise Failure(f"{self.name}: {cell_type} {cell_name} has outputs {outputs}")
                    step = 1 if INVERTING.match(cell_type) else 0
                    pending.append((self.cells[cell_name]["connections"][outputs[0]][0],
                                    inversion ^ step))
        return found

    def trace(self, index):
        """Flops and inversion from scan_in[index] to scan_out[index], and the cells passed."""
        if not hasattr(self, "_traces"):
            self._traces = {}
        if index not in self._traces:
            self._traces[index] = self._trace(index)
        return self._traces[index]

    def _trace(self, index):
        if "scan_in" not in self.ports or "scan_out" not in self.ports:
            raise Failure(f"{self.name} has no scan_in or scan_out port")
        if index >= len(self.ports["scan_in"]["bits"]):
            raise Failure(f"{self.name} has no scan_in[{index}]")
        net = self.ports["scan_in"]["bits"][index]
        length = 0
        inversion = 0
        passed = []
        while True:
            found = self.chain_loads(net)
            if len(found) != 1:
                raise Failure(f"{self.name} chain {index}: {len(found)} chain loads after "
                              f"{length} flops {[entry[0] for entry in found][:4]}")
            (kind, *where), step = found[0]
            inversion ^= step
            if kind == "port":
                if where[0] != index:
                    raise Failure(f"{self.name} chain {index} ends at scan_out[{where[0]}]")
                return length, inversion, passed
            if kind == "block":
                cell_name, pin_index = where
                if pin_index != index:
                    raise Failure(f"{self.name} chain {index} enters {cell_name} at scan_in[{pin_index}]")
                block = self.design.module(self.cells[cell_name]["type"])
                inner_length, inner_inversion, _ = block.trace(index)
                length += inner_length
                inversion ^= inner_inversion
                passed.append(cell_name)
                net = self.cells[cell_name]["connections"]["scan_out"][index]
                continue
            cell_name = where[0]
            if cell_name in passed:
                raise Failure(f"{self.name} chain {index} loops at {cell_name}")
            passed.append(cell_name)
            length += 1
            inversion ^= 1
            net = self.cells[cell_name]["connections"]["QN"][0]

    def scan_flops(self):
        return [name for name in self.cells if not self.is_block(name) and self.is_scan_flop(name)]

    def clock_ports(self):
        """Input ports that clock this module's flops and blocks."""
        if hasattr(self, "_clock_ports"):
            return self._clock_ports
        sinks = [self.cells[name]["connections"]["CLK"][0] for name in self.scan_flops()]
        for name, cell in self.cells.items():
            if self.is_block(name):
                block = self.design.module(cell["type"])
                for port in block.clock_ports():
                    sinks.append(cell["connections"][port][0])
        ports = set()
        for net in sinks:
            for _ in range(64):
                inputs = [entry for entry in self.port_bit.get(net, []) if entry[2] == "input"]
                if inputs:
                    ports.add(inputs[0][0])
                    break
                if net not in self.drivers:
                    raise Failure(f"{self.name}: clock net {net} has no driver")
                cell_name, pin, _ = self.drivers[net]
                cell = self.cells[cell_name]
                if "GCLK" in cell["connections"]:
                    net = cell["connections"]["CLK"][0]
                elif PASS_THROUGH.match(cell["type"]) and not INVERTING.match(cell["type"]):
                    inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
                    net = cell["connections"][inputs[0]][0]
                else:
                    raise Failure(f"{self.name}: clock passes {cell['type']} {cell_name}")
            else:
                raise Failure(f"{self.name}: clock net {net} reaches no port")
        self._clock_ports = sorted(ports)
        return self._clock_ports


class Design:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        self.bodies = {name: body for name, body in data["modules"].items()
                       if not body.get("attributes", {}).get("blackbox")}
        self.modules = set(self.bodies)
        self.built = {}

    def module(self, name):
        if name not in self.built:
            self.built[name] = Module(name, self.bodies[name], self)
        return self.built[name]


def instance_text(top, clocks):
    lines = []
    for port, info in top.ports.items():
        width = len(info["bits"])
        if port in clocks:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif info["direction"] == "output":
            value = ""
        else:
            value = f"{width}'d0"
        lines.append(f"    .{port} ({value})")
    return f"  {top.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST.json TOP OUTPUT_DIR")
    json_path, top_name, output = sys.argv[1:]
    try:
        design = Design(json_path)
        if top_name not in design.modules:
            raise Failure(f"no module {top_name} in {json_path}")
        top = design.module(top_name)
        chains = len(top.ports["scan_in"]["bits"])
        if len(top.ports["scan_out"]["bits"]) != chains:
            raise Failure("scan_in and scan_out differ in width")
        lengths = []
        inversions = []
        on_chain = {}
        for index in range(chains):
            length, inversion, passed = top.trace(index)
            for name in passed:
                if name in on_chain and not top.is_block(name):
                    raise Failure(f"{name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
            lengths.append(length)
            inversions.append(inversion)
            print(f"chain {index}: {length} flops, {'inverting' if inversion else 'non-inverting'}")
        blocks = sorted({top.cells[name]["type"] for name in top.cells if top.is_block(name)})
        for module in [top] + [design.module(name) for name in blocks]:
            covered = set()
            for index in range(chains if module is top else len(module.ports["scan_in"]["bits"])):
                covered.update(module.trace(index)[2])
            missing = [name for name in module.scan_flops() if name not in covered]
            if missing:
                raise Failure(f"{len(missing)} scan flops of {module.name} on no chain: {missing[:5]}")
        clocks = top.clock_ports()
        print(f"clock ports: {' '.join(clocks)}")
    except (Failure, KeyError, ValueError) as error:
        sys.exit(f"ERROR: {error}")

    with open(f"{output}/scan_chains.svh", "w") as handle:
        handle.write("// Generated by tb/scan_chains.py from the netlist\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
    with open(f"{output}/scan_dut.svh", "w") as handle:
        handle.write("// Generated by tb/scan_chains.py from the netlist\n")
        handle.write(instance_text(top, clocks))


if __name__ == "__main__":
    main()
