#!/usr/bin/env python3
"""ECO logic cones"""

import argparse
import re
import sys

from eco_netlist import REGISTER_MASTER, NetlistError, PinDirections, read_netlist, register_key

INVERTER = re.compile(r"^INVx")
INVERTER_MASTER = "INVx1_ASAP7_75t_R"


def pattern(text):
    """Name pattern in which * is the only wildcard."""
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def layout_name(name):
    """Name of a copied cell or net in the layout (u_unit._0584_ gives u_unit.eco_0584).

    Synthesis numbers its own cells and nets, and those numbers are taken in
    the base layout by other objects, so they get a prefix. Named nets keep
    their name, and the layout script stops if the base has it already.
    """
    scope, _, leaf = name.rpartition(".")
    match = re.fullmatch(r"_(\d+)_", leaf)
    if match:
        leaf = f"eco_{match.group(1)}"
    return f"{scope}.{leaf}" if scope else leaf


def tcl_word(text):
    return "{" + text + "}"


class Cones:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = netlist.drivers(directions)
        self.sinks = netlist.sinks(directions)
        self.directions = directions
        self.cells = set()
        self.inputs = {}

    def collect(self, net):
        """Add the cone that drives net, cut at registers, macros and ports."""
        pending = [net]
        while pending:
            net = pending.pop()
            if net in self.inputs:
                continue
            if net in self.netlist.ports:
                if self.netlist.ports[net] != "input":
                    raise NetlistError(f"cone reaches output port {net}")
                self.inputs[net] = ("port", net)
                continue
            if net not in self.driver:
                raise NetlistError(f"net {net} has no driver")
            cell, pin = self.driver[net]
            master, pins = self.netlist.cells[cell]
            if REGISTER_MASTER.match(master):
                self.inputs[net] = ("register", register_key(cell), pin)
                continue
            if master.startswith(("fake", "ICG")):
                self.inputs[net] = ("cell", cell, pin)
                continue
            if cell in self.cells:
                continue
            self.cells.add(cell)
            for other_pin, other_net in pins.items():
                if not self.directions.output(master, other_pin):
                    pending.append(other_net)

    def inverter_of(self, net):
        """An inverter that the netlist already has on net, if any."""
        for cell, pin in self.sinks.get(net, []):
            master, pins = self.netlist.cells[cell]
            if INVERTER.match(master) and pin == "A":
                return cell, pins["Y"]
        return None


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones that an ECO copies into the base layout")
    parser.add_argument("netlist", help="synthesized netlist of the ECO revision")
    parser.add_argument("--lef", action="append", required=True, help="LEF view of cells and macros, for pin directions")
    parser.add_argument("--register-input", action="append", default=[],
                        help="register, * allowed, whose D cone is copied")
    parser.add_argument("--replace-output", action="append", default=[],
                        help="REGISTER=NET: the readers of the register's output get NET instead")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        cones = Cones(netlist, PinDirections(args.lef))
        registers = netlist.registers()
    except (OSError, NetlistError) as error:
        print(f"eco cones: {error}")
        return 1

    # Register inputs
    register_inputs = []
    for text in args.register_input:
        names = sorted(name for name in registers if pattern(text).match(name))
        if not names:
            print(f"eco cones: no register matches {text}")
            return 1
        for name in names:
            master, pins = netlist.cells[registers[name]]
            if "D" not in pins:
                print(f"eco cones: register {name} ({master}) has no D pin")
                return 1
            register_inputs.append((name, "D", pins["D"]))

    # Output replacements
    # A flop gives its register inverted on QN, so its readers take the
    # inverted net. Readers behind an inverter of QN take the net itself.
    output_swaps = []
    extra_cells = []
    for text in args.replace_output:
        register, _, net = text.partition("=")
        if register not in registers or not net:
            print(f"eco cones: {text} is not REGISTER=NET with a register of the netlist")
            return 1
        inverter = cones.inverter_of(net)
        if inverter:
            cell, inverted = inverter
            cones.cells.add(cell)
        else:
            cell, inverted = f"{net}_inverted_cell", f"{net}_inverted"
            extra_cells.append((cell, INVERTER_MASTER, {"A": net, "Y": inverted}))
        output_swaps.append((register, "QN", net, inverted))

    try:
        for _, _, net in register_inputs:
            cones.collect(net)
        for _, _, net, _ in output_swaps:
            cones.collect(net)
    except NetlistError as error:
        print(f"eco cones: {error}")
        return 1

    cells = [(cell, *netlist.cells[cell]) for cell in sorted(cones.cells)] + extra_cells
    inputs = sorted(cones.inputs.items())
    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n\n")
        out.write("# Cells: layout name, master, pins and layout nets\n")
        out.write("set eco_cells {\n")
        for cell, master, pins in cells:
            connections = " ".join(f"{pin} {tcl_word(layout_name(net))}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(layout_name(cell))} {master} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("# Cone inputs: layout net and what drives it in the base\n")
        out.write("set eco_inputs {\n")
        for net, source in inputs:
            out.write(f"    {{{tcl_word(layout_name(net))} {' '.join(tcl_word(word) for word in source)}}}\n")
        out.write("}\n\n")
        out.write("# Register pins that take a cone's output\n")
        out.write("set eco_register_inputs {\n")
        for register, pin, net in register_inputs:
            out.write(f"    {{{tcl_word(register)} {pin} {tcl_word(layout_name(net))}}}\n")
        out.write("}\n\n")
        out.write("# Register outputs whose readers move: register, pin, net, inverted net\n")
        out.write("set eco_output_swaps {\n")
        for register, pin, net, inverted in output_swaps:
            out.write(f"    {{{tcl_word(register)} {pin} {tcl_word(layout_name(net))} {tcl_word(layout_name(inverted))}}}\n")
        out.write("}\n")

    masters = {}
    for _, master, _ in cells:
        masters[master] = masters.get(master, 0) + 1
    print(f"eco cones: {len(cells)} cells, {len(inputs)} cone inputs, {len(register_inputs)} register inputs, "
          f"{len(output_swaps)} output swaps in {args.output}")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"eco cones:   {count:4d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
