#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("gold")
parser.add_argument("gate")
parser.add_argument("--top", required=True)
parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R")
parser.add_argument("--differ", help="registers that may differ (a regular expression); all others must stay equal")
parser.add_argument("--lemma", help="module whose output holds must stay 1 after the reset")
parser.add_argument("--product", required=True)
parser.add_argument("--miter", required=True)
args = parser.parse_args()


def load(path):
    with open(path) as f:
        return json.load(f)["modules"][args.top]


gold = load(args.gold)
gate = load(args.gate)


def last_bit(module):
    bits = [b for c in module["cells"].values() for v in c["connections"].values() for b in v if isinstance(b, int)]
    bits += [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
    return max(bits)


# the gold keeps its bit numbers and the gate's move above them
offset = last_bit(gold) + 1
counter = [offset + last_bit(gate) + 1]
alias = {}


def fresh():
    counter[0] += 1
    return counter[0]


def gold_bit(b):
    return b


def gate_bit(b):
    if not isinstance(b, int):
        return b
    return alias.get(b, b + offset)


ports = {}
cells = {}


def add_cell(name, kind, parameters, inputs, outputs):
    cells[name] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {**{p: "input" for p in inputs}, **{p: "output" for p in outputs}},
        "connections": {**inputs, **outputs},
    }


def gate_2(kind, a, b):
    y = fresh()
    add_cell(f"{kind}${y}", kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [a], "B": [b]}, {"Y": [y]})
    return y


# inputs
if set(gold["ports"]) != set(gate["ports"]):
    raise SystemExit("the two designs have different ports")
for name, port in gold["ports"].items():
    if port["direction"] == "input":
        ports[name] = {"direction": "input", "bits": port["bits"]}
        for g, m in zip(port["bits"], gate["ports"][name]["bits"]):
            alias[m] = g

# outputs
for prefix, module, remap in (("g_", gold, gold_bit), ("m_", gate, gate_bit)):
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            ports[prefix + name] = {"direction": "output", "bits": [remap(b) for b in port["bits"]]}

# macros
# every other cell that is no word cell of Yosys is a macro, compared at its pins
boxes = sorted(n for n, c in gold["cells"].items() if not c["type"].startswith("$") and c["type"] != args.clock_gate)
for name in boxes:
    gold_cell = gold["cells"][name]
    gate_cell = gate["cells"].get(name)
    if gate_cell is None or gate_cell["type"] != gold_cell["type"]:
        raise SystemExit(f"macro {name} has no partner")
    label = "box_" + re.sub(r"\W", "_", name)
    for pin, direction in gold_cell["port_directions"].items():
        if direction == "output":
            ports[f"{label}_{pin}"] = {"direction": "input", "bits": gold_cell["connections"][pin]}
            for g, m in zip(gold_cell["connections"][pin], gate_cell["connections"][pin]):
                alias[m] = g
        else:
            ports[f"g_{label}_{pin}"] = {"direction": "output", "bits": gold_cell["connections"][pin]}
            ports[f"m_{label}_{pin}"] = {"direction": "output", "bits": [gate_bit(b) for b in gate_cell["connections"][pin]]}

started = fresh()
ports["started"] = {"direction": "input", "bits": [started]}


# clock gates
# a flop behind a clock gate becomes a flop on the gate's clock with the gate's enable, as the gate's latch
# holds the enable while the clock is low
def copy(prefix, module, remap):
    gated = {}
    for name, c in module["cells"].items():
        if c["type"] == args.clock_gate:
            pins = c["connections"]
            enable = gate_2("$or", remap(pins["ENA"][0]), remap(pins["SE"][0]))
            gated[remap(pins["GCLK"][0])] = (remap(pins["CLK"][0]), enable)
    for name, c in module["cells"].items():
        if c["type"] == args.clock_gate or name in boxes:
            continue
        new = json.loads(json.dumps(c))
        new["connections"] = {p: [remap(b) for b in bits] for p, bits in c["connections"].items()}
        if new["type"] == "$dff":
            clock = new["connections"]["CLK"][0]
            if clock in gated:
                new["type"] = "$dffe"
                new["parameters"]["EN_POLARITY"] = 1
                new["port_directions"]["EN"] = "input"
                new["connections"]["CLK"] = [gated[clock][0]]
                new["connections"]["EN"] = [gated[clock][1]]
        elif "CLK" in new["connections"]:
            raise SystemExit(f"register {name} of type {new['type']} is not read")
        for pin, bits in new["connections"].items():
            if pin != "CLK" and new["port_directions"].get(pin) == "input" and set(bits) & set(gated):
                raise SystemExit(f"gated clock read by {name} at {pin}")
        cells[prefix + name] = new


copy("g.", gold, gold_bit)
copy("m.", gate, gate_bit)


def register_bits(prefix):
    found = {}
    for name, c in cells.items():
        if name.startswith(prefix) and c["type"] in ("$dff", "$dffe"):
            for b in c["connections"]["Q"]:
                found[b] = name
    return found


def names_of(module, remap, registers):
    found = {}
    for name, net in module["netnames"].items():
        for index, b in enumerate(net["bits"]):
            if remap(b) in registers:
                found.setdefault(remap(b), []).append((name, index))
    return found


# registers of the two paired by any name that they share
gold_registers = register_bits("g.")
gate_registers = register_bits("m.")
gold_by_name = {key: b for b, keys in names_of(gold, gold_bit, gold_registers).items() for key in keys}
pairs = []
taken = set()
for b, keys in names_of(gate, gate_bit, gate_registers).items():
    for key in sorted(keys, key=lambda k: (k[0].startswith("$"), k)):
        g = gold_by_name.get(key)
        if g is not None and g not in taken:
            taken.add(g)
            pairs.append((key[0], g, b))
            break
unpaired = len(gold_registers) + len(gate_registers) - 2 * len(pairs)

# same power-up
# in the first cycle each register of the gate shows its partner's value, and one that holds keeps it,
# so the gate's enables move onto the data
for name in sorted(set(gate_registers.values())):
    c = cells[name]
    if c["type"] == "$dffe":
        data = [fresh() for _ in c["connections"]["D"]]
        add_cell(name + "$hold", "$mux", {"WIDTH": len(data)},
                 {"A": list(c["connections"]["Q"]), "B": c["connections"]["D"], "S": c["connections"]["EN"]}, {"Y": data})
        c["type"] = "$dff"
        del c["parameters"]["EN_POLARITY"]
        del c["port_directions"]["EN"]
        del c["connections"]["EN"]
        c["connections"]["D"] = data
for key, g, m in pairs:
    stored = fresh()
    q = cells[gate_registers[m]]["connections"]["Q"]
    q[q.index(m)] = stored
    add_cell(f"$power_up${stored}", "$mux", {"WIDTH": 1}, {"A": [g], "B": [stored], "S": [started]}, {"Y": [m]})

# registers that must stay equal, one output for each register
equal = None
if args.differ is not None:
    free = re.compile(args.differ)
    groups = {}
    for name, g, m in pairs:
        if not free.search(name):
            groups.setdefault(re.sub(r"\[\d+\]", "", name), []).append(gate_2("$xor", g, m))
    apart = []
    for stem, bits in sorted(groups.items()):
        y = fresh()
        add_cell(f"$equal${y}", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1}, {"A": bits}, {"Y": [y]})
        apart.append(y)
    ports["registers_apart"] = {"direction": "output", "bits": apart}
    equal = sum(len(bits) for bits in groups.values())

# nets that the lemma reads
# each port is written as (* net = "NAME" *) input logic [N:0] g_LABEL or m_LABEL, for the gold or the gate,
# and a NAME that ends in [*] joins NAME[0], NAME[1] and so on, with NAME[0] lowest
lemma_ports = []
lemma_module = None
if args.lemma:
    with open(args.lemma) as f:
        text = f.read()
    lemma_module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    rules = re.search(r"output\s+logic\s+(?:\[(\d+):0\]\s+)?holds", text)
    rule_count = int(rules.group(1) or 0) + 1
    pattern = r'\(\*\s*net\s*=\s*"([^"]+)"\s*\*\)\s*input\s+logic\s+(?:\[(\d+):0\]\s+)?([gm])_(\w+)'
    for net, msb, side, label in re.findall(pattern, text):
        module, remap = (gold, gold_bit) if side == "g" else (gate, gate_bit)
        names = [net]
        if net.endswith("[*]"):
            names = []
            while f"{net[:-3]}[{len(names)}]" in module["netnames"]:
                names.append(f"{net[:-3]}[{len(names)}]")
        if not names or any(n not in module["netnames"] for n in names):
            raise SystemExit(f"the lemma reads {net}, which the design lacks")
        bits = [remap(b) for n in names for b in module["netnames"][n]["bits"]]
        if len(bits) != (int(msb) + 1 if msb else 1):
            raise SystemExit(f"the lemma reads {net} as {int(msb or 0) + 1} bits, not {len(bits)}")
        ports[f"{side}_{label}"] = {"direction": "output", "bits": bits}
        lemma_ports.append(f"{side}_{label}")

netnames = {}
for prefix, module, remap in (("g.", gold, gold_bit), ("m.", gate, gate_bit)):
    for name, net in module["netnames"].items():
        netnames[prefix + name] = {"hide_name": net.get("hide_name", 0), "bits": [remap(b) for b in net["bits"]], "attributes": {}}

with open(args.product, "w") as f:
    json.dump({"modules": {"product": {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}}}, f)

# miter
# both designs start from a reset in the first cycle with scan_en low, the outputs are compared from the second
# cycle on, and the macros' input pins in every cycle
held = {"rst": "rst_in | !started", "scan_en": "1'b0", "started": "started"}
inputs = [n for n, p in ports.items() if p["direction"] == "input" and n not in held]
outputs = [n for n, p in ports.items() if p["direction"] == "output"]


def declaration(name):
    return f"[{len(ports[name]['bits']) - 1}:0] {name}"


after_reset = []
always = []
for name in outputs:
    if name.startswith("g_") and name not in lemma_ports:
        (always if name[2:].startswith("box_") else after_reset).append(f"({name} != m_{name[2:]})")
bad_width = 1 + (len(ports["registers_apart"]["bits"]) if equal is not None else 0) + (rule_count if lemma_module else 0)
lines = ["module miter ("]
lines.append(",\n".join([f"  input logic {declaration(n)}" for n in inputs] + ["  input logic rst_in", f"  output logic [{bad_width - 1}:0] bad"]))
lines += [");", "", "  logic started = 1'b0;", "", "  always_ff @(posedge clk) begin", "    started <= 1'b1;", "  end", ""]
lines += [f"  logic {declaration(n)};" for n in outputs]
connections = [f".{n}({n})" for n in inputs] + [f".{n}({v})" for n, v in held.items()] + [f".{n}({n})" for n in outputs]
lines += ["", "  product u_product (", "    " + ",\n    ".join(connections), "  );", ""]
# one output for the ports and the macro pins, one for each register that must stay equal, one for each rule
# of the lemma, which ABC joins after it has merged the registers that stay equal
terms = ["(started && (" + " || ".join(after_reset or ["1'b0"]) + ")) || " + " || ".join(always or ["1'b0"])]
if equal is not None:
    terms.insert(0, f"{{{len(ports['registers_apart']['bits'])}{{started}}}} & registers_apart")
if lemma_module:
    lines += [f"  logic [{rule_count - 1}:0] holds;", "", f"  {lemma_module} u_lemma (",
              "    " + ",\n    ".join(f".{n}({n})" for n in lemma_ports + ["holds"]), "  );", ""]
    terms.insert(0, f"{{{rule_count}{{started}}}} & ~holds")
lines.append("  assign bad = {" + ",\n    ".join(terms) + "};")
lines += ["", "endmodule", ""]
with open(args.miter, "w") as f:
    f.write("\n".join(lines))

summary = f"{args.top}: {len(boxes)} macros at their pins, {len(pairs)} register bits paired, {unpaired} unpaired"
if equal is not None:
    summary += f", {equal} held equal"
print(summary)
