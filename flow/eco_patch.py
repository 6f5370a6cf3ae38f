"""Functional patch of a routed level from the netlist of its changed RTL.

No tool computes the patch, so it is cut from the new synthesis: each register that is new, or whose input
logic the change names, takes a copy of the new netlist's logic cone in front of its data pin. The cone ends
at registers, memory outputs and input ports, which keep their names from one synthesis to the next, so the
routed database's nets are found from those names. The result is a Tcl file that the layout's ECO stage
sources.

usage: eco_patch.py NEW_NETLIST FROZEN_NETLIST CHANGED_REGISTERS OUT_TCL
CHANGED_REGISTERS holds one regular expression a line for the names of existing registers whose logic changed, and
a line 'port NAME' for each output port whose driving logic changed; that logic's cone is copied in the same way, and
the ECO stage puts it in front of the port's buffer.
"""

import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "rd_out", "SN", "CON", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
KEYWORDS = {"input", "output", "wire", "module", "endmodule", "assign", "inout", "reg"}


def parse(path):
    """Instances as {name: (cell, {pin: [nets]})}, and the input ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in KEYWORDS:
            if words[0] == "input":
                body = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(body.strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",")]
            else:
                nets = [expression] if expression else []
            pins[pin] = [normal(net) for net in nets]
        instances[name] = (cell, pins)
    return instances, inputs


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    new_path, frozen_path, changed_path, out_path = sys.argv[1:5]
    new, new_inputs = parse(new_path)
    frozen, _ = parse(frozen_path)
    lines = [line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")]
    changed_ports = [line.split(None, 1)[1].strip() for line in lines if line.startswith("port ")]
    changed_patterns = [re.compile(line) for line in lines if not line.startswith("port ")]

    # drivers of the new netlist's nets: (instance, pin, bit counted from the bus's low end)
    driver = {}
    for name, (cell, pins) in new.items():
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for position, net in enumerate(nets):
                    driver[net] = (name, pin, len(nets) - 1 - position if len(nets) > 1 else None)

    registers = {name for name, (cell, _) in new.items() if SEQUENTIAL.match(cell) and not cell.startswith("ICG")}
    added = sorted(name for name in registers if name not in frozen)
    changed = sorted(name for name in registers if name in frozen
                     and any(pattern.search(name) for pattern in changed_patterns))
    if not added and not changed:
        sys.exit("eco_patch: no register is new or changed")
    for pattern in changed_patterns:
        if not any(pattern.search(name) for name in changed):
            sys.exit(f"eco_patch: {pattern.pattern} names no register of both netlists")

    # logic cones in front of the data pins, each cell copied once
    cells = {}
    leaves = {}
    order = []

    def net_source(net):
        """How the patch reaches a net: a copied cell's output, or an existing pin or port."""
        if net in driver:
            instance, pin, bit = driver[net]
            cell = new[instance][0]
            if SEQUENTIAL.match(cell):
                if instance in added:
                    return ("new", net)
                pin_name = pin if bit is None else f"{pin}[{bit}]"
                leaves[net] = ("pin", database_name(instance), pin_name)
                return ("leaf", net)
            if instance not in cells:
                cells[instance] = cell
                for input_pin, input_nets in new[instance][1].items():
                    if input_pin not in OUTPUTS:
                        for input_net in input_nets:
                            net_source(input_net)
                order.append(instance)
            return ("new", net)
        if net in new_inputs:
            leaves[net] = ("port", net)
            return ("leaf", net)
        sys.exit(f"eco_patch: net {net} has no driver in {new_path}")

    for register in added + changed:
        data = new[register][1].get("D")
        if not data:
            sys.exit(f"eco_patch: {register} has no data pin")
        net_source(data[0])
    for port in changed_ports:
        if port not in driver:
            sys.exit(f"eco_patch: no cell drives the output port {port} in {new_path}")
        net_source(port)

    # net names in the patch: every net that a copied cell or a new register drives is new
    new_nets = {}

    def patch_net(net):
        if net in leaves:
            return "leaf " + " ".join(leaves[net])
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
        return "new " + new_nets[net]

    with open(out_path, "w") as out:
        out.write(f"# generated by flow/eco_patch.py from {new_path} and {frozen_path}\n")
        out.write(f"# {len(added)} new registers, {len(changed)} changed registers, {len(order)} logic cells\n")
        out.write("set eco_cells {\n")
        for index, instance in enumerate(order):
            cell, pins = new[instance]
            connections = []
            for pin, nets in pins.items():
                if len(nets) != 1:
                    sys.exit(f"eco_patch: {instance} pin {pin} is a bus")
                connections.append(f"{{{pin} {{{patch_net(nets[0])}}}}}")
            out.write(f"  {{eco_cell_{index} {cell} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in added:
            cell, pins = new[register]
            clock = pins["CLK"][0]
            # registers only: a clock gate on the same net takes an earlier leaf of the tree
            siblings = [database_name(name) for name, (other, other_pins) in new.items()
                        if name in frozen and re.match(r"^(DFF|SDF)", other) and other_pins.get("CLK") == [clock]]
            if not siblings:
                sys.exit(f"eco_patch: no existing register shares the clock of {register}")
            out.write(f"  {{{{{database_name(register)}}} {cell} {{{patch_net(pins['D'][0])}}} "
                      f"{{{patch_net(pins['QN'][0])}}} {{{' '.join('{' + s + '}' for s in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_outputs {\n")
        for port in changed_ports:
            out.write(f"  {{{{{port}}} {{{patch_net(port)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for register in changed:
            out.write(f"  {{{{{database_name(register)}}} {{{patch_net(new[register][1]['D'][0])}}}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
