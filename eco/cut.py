#!/usr/bin/env python3
# Register-cut netlist for the equivalence check

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl


def main():
    parser = argparse.ArgumentParser(
        description="Cut a gate netlist at its registers, clock gates and macros into a combinational module.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--module", required=True, help="name of the module to write")
    parser.add_argument("--exclude", action="append", default=[], help="output port prefix left out")
    parser.add_argument("--unused", action="append", default=[], metavar="PATTERN",
                        help="name pattern of cells left out where their outputs drive nothing")
    args = parser.parse_args()

    cells = nl.read_liberty(nl.library_files(args.platform))
    netlist = nl.Netlist(args.netlist)
    circuit = nl.Circuit(netlist, cells, nl.Nodes())

    inputs = []
    outputs = []
    assigns = []
    gates = []
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits[port]:
            if direction == "input":
                inputs.append(bit)
            elif not any(bit.startswith(prefix) for prefix in args.exclude):
                outputs.append(bit)

    # Leave out spare cells that drive nothing but scan inputs, whose flops would add state that the
    # other side lacks; a spare flop in a scan chain drives the next flop's SI, which the cut does not
    # read (it compares the function with SE low), directly or through hold buffers. Those buffers
    # are left out with it, so that no gate of the cut reads a net without a driver; no gate whose
    # outputs reach only scan inputs feeds a compared point.
    unused = set()
    scan_gates = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not args.unused:
            continue
        if cell.kind == "gate" and circuit.scan_only(name):
            if any(circuit.loads.get(bits[0]) for pin, bits in pins.items() if pin in cell.outputs and bits):
                scan_gates.add(name)
        if not any(fnmatch.fnmatchcase(netlist.database_name(name), pattern) for pattern in args.unused):
            continue
        if not any(circuit.functional_loads(bits[0]) for pin, bits in pins.items() if pin in cell.outputs and bits):
            unused.add(name)
    if args.unused:
        print(f"cut: {args.netlist}: {len(unused)} unused cells left out,"
              f" and {len(scan_gates - unused)} gates that drive only scan inputs")
        unused |= scan_gates

    # Replace each register, clock gate and macro by inputs for its outputs and outputs for its inputs
    for name, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells.get(cell_name)
        if cell is None or cell.kind == "physical" or name in unused:
            continue
        if cell.kind == "gate":
            gates.append((cell_name, name, pins))
            continue
        if cell.kind == "flop":
            register = nl.register_name(name)
            state = f"r:{register}"
            inputs.append(state)
            for pin in cell.outputs:
                if pin in pins:
                    table = nl.flop_output_table(cell, pin, True)
                    operator = "~" if table == 0b01 else ""
                    assigns.append((pins[pin][0], f"{operator}{nl.escape(state)}"))
            for sink, pin in ((f"d:{register}", "D"), (f"c:{register}", cell.clock)):
                outputs.append(sink)
                assigns.append((sink, nl.escape(pins[pin][0])))
            continue
        prefix = "g" if cell.kind == "clock_gate" else "m"
        for pin, bits in pins.items():
            direction = circuit.direction(cell, pin)
            for position, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and pin not in cell.buses else f"{pin}[{len(bits) - 1 - position}]"
                if direction == "output":
                    source = f"q:{name}/{pin_bit}"
                    inputs.append(source)
                    assigns.append((net, nl.escape(source)))
                else:
                    sink = f"{prefix}:{name}/{pin_bit}"
                    outputs.append(sink)
                    assigns.append((sink, nl.escape(net)))

    for left, right in netlist.assigns:
        assigns.append((left, nl.escape(right)))

    lines = [f"// Register-cut netlist of {args.netlist}, written by eco/cut.py",
             f"module {args.module} ("]
    ports = [nl.escape(name) for name in inputs + outputs]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines += [f"  input {nl.escape(name)};" for name in inputs]
    lines += [f"  output {nl.escape(name)};" for name in outputs]
    declared = set(inputs) | set(outputs)
    nets = set()
    for cell_name, name, pins in gates:
        for bits in pins.values():
            nets.update(bits)
    nets.update(left for left, _ in assigns)
    lines += [f"  wire {nl.escape(net)};" for net in sorted(nets - declared) if not net.startswith("1'b")]
    for left, right in assigns:
        lines.append(f"  assign {nl.escape(left)} = {constant(right)};")
    for cell_name, name, pins in gates:
        connections = ", ".join(f".{pin}({connection(bits)})" for pin, bits in pins.items())
        lines.append(f"  {cell_name} {nl.escape(name)} ({connections});")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"cut: {args.netlist}: {len(gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs")


def constant(text):
    stripped = text.strip()
    if stripped.startswith("\\1'b"):
        return stripped[1:]
    return text


def connection(bits):
    parts = [bit if bit.startswith("1'b") else nl.escape(bit) for bit in bits]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


if __name__ == "__main__":
    main()
