#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : cut points and new cells of the reserve ECO
# ==============================================================================

import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def read_instances(path):
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
    return instances


def read_ports(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# Yosys writes "\a[0]$_DFF_" where OpenDB keeps "a\[0\]$_DFF_".
def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def register_of(name):
    return name.lstrip("\\").split("$")[0]


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(expression, values):
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    python = python.replace("!", "~").replace("+", "|")
    return eval(python)


# ------------------------------------------------------------------------------
# Claim clear term
# ------------------------------------------------------------------------------

# The claim term of the read grant, !(claim_valid && claim_port != a1_port &&
# a1_pages != 0), has no name after mapping. It is found among the first gates
# after the claim_valid register as the net with exactly that function.
def find_claim_clear(instances, functions, registers):
    support = ["u_window.claim_valid", "u_window.claim_port[0]", "u_window.claim_port[1]",
               "a1_port[0]", "a1_port[1]", "a1_pages[0]", "a1_pages[1]", "a1_pages[2]"]
    size = 1 << len(support)
    mask = (1 << size) - 1
    tables = {}
    for index, register in enumerate(support):
        if register not in registers:
            fail(f"no register {register} in the base netlist")
        net = registers[register][1]["Q"]
        tables[net] = sum(1 << row for row in range(size) if row >> index & 1)

    bit = lambda register: tables[registers[register][1]["Q"]]
    claim_valid = bit(support[0])
    port_differs = (bit(support[1]) ^ bit(support[3])) | (bit(support[2]) ^ bit(support[4]))
    pages = bit(support[5]) | bit(support[6]) | bit(support[7])
    clear = ~(claim_valid & port_differs & pages) & mask

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def table(net, depth):
        if net in tables:
            return tables[net]
        if depth > 10 or net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        if FLOP.match(master) or (master, pin) not in functions:
            return None
        values = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            value = table(input_net, depth + 1)
            if value is None:
                return None
            values[input_pin] = value
        try:
            result = evaluate(functions[(master, pin)], values) & mask
        except KeyError:
            return None
        tables[net] = result
        return result

    frontier = [registers[support[0]][1]["Q"]]
    for level in range(4):
        following = []
        for net in frontier:
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if FLOP.match(master):
                    continue
                for output_pin, output_net in pins.items():
                    if output_pin not in OUTPUTS:
                        continue
                    value = table(output_net, 0)
                    if value == clear:
                        return drivers[output_net]
                    if value == (~clear & mask):
                        fail(f"the claim term is found inverted on {output_net}, which this patch does not take")
                    following.append(output_net)
        frontier = following
    fail("no net with the function of the claim clear term near u_window.claim_valid")


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Module ports of the new logic and the points of the base that they join:
# a register output (Q), a register's present next state (D, rewired to the
# port named after it) or the claim clear term. The reserve flag reads the
# read-ahead free count's registers, not their next state, which settles
# late in the cycle (run 36).
BINDINGS = {
    "reg_valid":               ("Q", "reg_valid"),
    "reg_write":               ("Q", "reg_write"),
    "reg_wdata_enable":        ("Q", "reg_wdata[16]"),
    "rdata_enable_next":       ("D", "reg_rdata[16]", "rdata_enable_eco"),
    "oldest_reply_valid":      ("Q", "oldest_reply_valid"),
    "claim_clear":             ("claim", None, "claim_clear_eco"),
}
for bit in range(2, 12):
    BINDINGS[f"reg_address[{bit}]"] = ("Q", f"reg_address[{bit}]")
for bit in range(6):
    BINDINGS[f"read_ahead_free[{bit}]"] = ("Q", f"read_ahead_free[{bit}]")
for bit in range(3):
    BINDINGS[f"a1_pages[{bit}]"] = ("Q", f"a1_pages[{bit}]")
for bit in range(2):
    BINDINGS[f"a1_port[{bit}]"] = ("Q", f"a1_port[{bit}]")
    BINDINGS[f"oldest_reply_port[{bit}]"] = ("Q", f"oldest_reply_port[{bit}]")

# New registers: the name that the patched RTL gives each, and an existing
# register whose clock leaf, reset net and scan enable it joins. The reserve's
# enable register loads cfg_read_reserve directly, so both start from the
# same template and take leaves near each other, for the hold of that input.
REGISTERS = {
    "cfg_read_reserve": ("cfg_read_reserve$_DFFE_PN1P_", "cfg_key[0]"),
    "reserve_armed":    ("u_pages.gen_list[1].gen_reserve.reserve_armed$_DFF_PN0_", "cfg_key[0]"),
}
SCAN_TWINS = {"dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfxtp": "sdfxtp"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--logic", required=True, help="synthesized new logic")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl edit list for eco_layout.tcl")
    args = parser.parse_args()

    base = read_instances(args.base)
    registers = {}
    for name, (master, pins) in base.items():
        if FLOP.match(master):
            registers[register_of(name)] = (name, pins)
    logic = read_instances(args.logic)
    ports = read_ports(args.logic)
    functions = read_functions(args.liberty)

    # points of the base
    points = {}
    replaced = {}
    for port, binding in BINDINGS.items():
        kind, register = binding[0], binding[1]
        if kind == "claim":
            driver, pin = find_claim_clear(base, functions, registers)
            points[port] = ("driver", odb_name(driver), pin)
            replaced[binding[2]] = ("loads", odb_name(driver), pin)
            print(f"eco_patch: claim clear term on {base[driver][1][pin]}, driven by {driver}/{pin}")
            continue
        if register not in registers:
            fail(f"no register {register} in the base netlist")
        name = odb_name(registers[register][0])
        points[port] = ("driver" if kind == "Q" else "pin", name, kind)
        if kind == "D" and binding[2]:
            replaced[binding[2]] = ("pin", name, "D")

    unbound = [name for name, (direction, width) in ports.items()
               if direction == "input" and not width and name not in BINDINGS and name not in ("clk", "rst_n")]
    if unbound:
        fail(f"new logic inputs without a base point: {unbound}")

    # cells of the new logic
    lines = ["# Generated by eco/eco_patch.py from the base netlist and the synthesized new logic", ""]
    cells = []
    flops = []
    for name, (master, pins) in sorted(logic.items()):
        cell = master.split("__", 1)[1]
        connections = []
        if FLOP.match(master):
            output = pins["Q"].lstrip("\\")
            register = output.split("[")[0]
            if register not in REGISTERS:
                fail(f"new register {output} has no name or template")
            flop_name, template = REGISTERS[register]
            kind, drive = cell.rsplit("_", 1)
            if kind not in SCAN_TWINS:
                fail(f"new flop {cell} has no scan twin")
            master = f"sky130_fd_sc_hd__{SCAN_TWINS[kind]}_{drive}"
            for pin in ("D", "Q"):
                connections.append((pin, pins[pin]))
            flops.append((odb_name("\\" + flop_name), master, connections,
                          odb_name(registers[template][0]), "SET_B" if "SET_B" in pins else "RESET_B"))
            continue
        for pin, net in pins.items():
            connections.append((pin, net))
        cells.append((f"eco_reserve{name.strip('_')}", master, connections))

    def net_word(net):
        net = net.lstrip("\\")
        if net in points:
            kind, inst, pin = points[net]
            return f"{{base {tcl_word(inst)} {pin}}}"
        if net in replaced:
            return f"{{new {tcl_word(net)}}}"
        if net in ("clk", "rst_n"):
            fail(f"gate on {net} in the new logic")
        return f"{{new {tcl_word(net)}}}"

    lines.append("set eco_cells {")
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {net_word(net)}" for pin, net in connections)
        lines.append(f"    {{{name} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_flops {")
    for name, master, connections, template, reset in flops:
        pins = " ".join(f"{pin} {net_word(net)}" for pin, net in connections)
        lines.append(f"    {{{tcl_word(name)} {master} {{{pins}}} {tcl_word(template)} {reset}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_replaced {")
    for net, (kind, inst, pin) in replaced.items():
        lines.append(f"    {{{net} {kind} {tcl_word(inst)} {pin}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(cells)} gates and {len(flops)} flops written to {args.out}")


if __name__ == "__main__":
    main()
