"""Writes the two-instance top flat, as one netlist and one SPEF, for the flat timing session.

Every net and cell of instance u_polN is renamed u_polN_<name>. Each port net of an
instance joins the top net wired to that port, and its wire joins the top's
wire at the instance pin, so the timer sees one net from the top's driver to
the block's loads.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCES = ("u_pol0", "u_pol1")


def fail(message):
    sys.exit(f"pair flatten: FAIL, {message}")


# Netlists

def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    return text


def block_netlist(path):
    """Ports with their widths, internal nets and cells of the block's netlist."""
    text = statements(path)
    body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    ports = {}
    nets = []
    cells = []
    for statement in re.split(r";\s*\n", body):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = name.strip()
            if kind == "wire":
                if high is not None:
                    fail(f"{path} has an internal bus {name}")
                nets.append(name)
            else:
                ports[name] = None if high is None else (int(high), int(low))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not cell:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = cell.groups()
        pins = re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+ |[^()\s]+)\s*\)", connections)
        if len(pins) != len(re.findall(r"(?:^|[\s,])\.\w+\(", connections)):
            fail(f"{path}: cannot read the pins of {name}")
        cells.append((master, name.strip(), pins))
    if not cells:
        fail(f"{path} holds no cells")
    return ports, nets, cells


def top_connections(path):
    """Header text up to the first instance, and each instance's port connections."""
    text = open(path).read()
    start = text.find("    tru u_pol0 (")
    if start < 0:
        fail(f"{path} has no instance u_pol0")
    connections = {}
    for instance in INSTANCES:
        match = re.search(r"\btru\s+" + instance + r"\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"{path} has no instance {instance}")
        connections[instance] = dict(re.findall(r"\.(\w+)\((\w+)\)", match.group(1)))
    return text[:start], connections


def renamed(instance, name):
    if name.startswith("\\"):
        return f"\\{instance}_{name[1:].strip()} "
    return f"{instance}_{name}"


def port_bits(ports):
    bits = {}
    for name, width in ports.items():
        if width is None:
            bits[name] = (name, None)
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = (name, bit)
    return bits


def write_netlist(top_path, block_path, out_path):
    ports, nets, cells = block_netlist(block_path)
    header, connections = top_connections(top_path)
    bits = port_bits(ports)
    lines = [header.rstrip(), ""]
    for instance in INSTANCES:
        wired = connections[instance]
        missing = [port for port in ports if port not in wired]
        if missing:
            fail(f"{instance} leaves {missing[0]} unwired")

        def net_of(expression):
            if expression in bits:
                port, bit = bits[expression]
                return wired[port] if bit is None else f"{wired[port]}[{bit}]"
            if expression in ports:
                fail(f"{instance}: the whole bus {expression} on one pin")
            return renamed(instance, expression)

        lines.append(f"    // {instance}")
        for net in nets:
            lines.append(f"    wire {renamed(instance, net)};")
        for master, name, pins in cells:
            def expression(net):
                if net.startswith("{"):
                    members = [member.strip() for member in net.strip("{} ").split(",")]
                    return "{" + ", ".join(net_of(member) for member in members) + "}"
                return net_of(net.strip())

            joined = ", ".join(f".{pin}({expression(net)})" for pin, net in pins)
            lines.append(f"    {master} {renamed(instance, name)} ({joined});")
    lines.append("endmodule")
    open(out_path, "w").write("\n".join(lines) + "\n")
    return sum(len(cells) for _ in INSTANCES)


# Parasitics

class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        section = "header"
        net = None
        part = None
        with open(path) as spef:
            for line in spef:
                line = line.rstrip("\n")
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "map"
                    elif line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        continue
                if section == "map":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    elif line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    else:
                        fields = line.split(" ", 1)
                        if len(fields) == 2 and fields[0].startswith("*"):
                            self.names[fields[0]] = fields[1]
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        continue
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = {"name": self.names.get(fields[1], fields[1]), "cap": float(fields[2]),
                           "conn": [], "cap_lines": [], "res_lines": []}
                    self.nets.append(net)
                    part = None
                elif line.startswith("*CONN"):
                    part = "conn"
                elif line.startswith("*CAP"):
                    part = "cap_lines"
                elif line.startswith("*RES"):
                    part = "res_lines"
                elif line.startswith("*END"):
                    net = None
                    part = None
                elif line.strip() and net is not None and part is not None:
                    net[part].append(line.split())
        if not self.nets:
            fail(f"{path} holds no nets")
        units = [line for line in self.header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT"))]
        self.units = tuple(units)

    def name(self, token):
        return self.names.get(token, token)


def node_parts(spef, node):
    """A node as (owner, suffix): a port ('', port), an instance pin or a net's node."""
    if ":" not in node:
        return "", node
    owner, suffix = node.rsplit(":", 1)
    return spef.name(owner), suffix


def write_parasitics(top_path, block_path, out_path):
    top = Spef(top_path)
    block = Spef(block_path)
    if top.units != block.units:
        fail(f"{top_path} and {block_path} differ in units")

    # Top nets by the instance pins they reach
    joins = {}
    instances = {name for name in INSTANCES}
    for net in top.nets:
        for entry in net["conn"]:
            if entry[0] == "*I":
                owner, pin = node_parts(top, entry[1])
                if owner in instances:
                    joins[(owner, pin)] = net["name"]

    # Block port nets by port, and every block net's new name per instance
    port_nets = {}
    for net in block.nets:
        ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            fail(f"{block_path}: net {net['name']} holds {len(ports)} ports")
        if ports:
            port_nets[net["name"]] = ports[0]

    def block_net_name(instance, name):
        if name in port_nets:
            key = (instance, port_nets[name])
            if key not in joins:
                fail(f"no top wire reaches {instance} pin {port_nets[name]}")
            return joins[key]
        return f"{instance}_{name}"

    def block_node(instance, node):
        owner, suffix = node_parts(block, node)
        if owner == "":
            key = (instance, suffix)
            if key not in joins:
                fail(f"no top wire reaches {instance} pin {suffix}")
            return f"{joins[key]}:{900000 + INSTANCES.index(instance)}"
        if suffix.isdigit():
            index = int(suffix)
            if owner in port_nets:
                return f"{block_net_name(instance, owner)}:{100000 * (INSTANCES.index(instance) + 1) + index}"
            return f"{instance}_{owner}:{index}"
        return f"{instance}_{owner}:{suffix}"

    def top_node(node):
        owner, suffix = node_parts(top, node)
        if owner in instances:
            return f"{joins[(owner, suffix)]}:{900000 + INSTANCES.index(owner)}"
        return node if owner == "" else f"{owner}:{suffix}"

    merged = defaultdict(lambda: {"cap": 0.0, "conn": [], "cap_lines": [], "res_lines": []})
    order = []

    def add(name, cap, conn, cap_lines, res_lines):
        if name not in merged:
            order.append(name)
        entry = merged[name]
        entry["cap"] += cap
        entry["conn"] += conn
        entry["cap_lines"] += cap_lines
        entry["res_lines"] += res_lines

    for net in top.nets:
        conn = [[entry[0], top_node(entry[1])] + entry[2:] for entry in net["conn"] if not
                (entry[0] == "*I" and node_parts(top, entry[1])[0] in instances)]
        caps = [[top_node(node) for node in line[1:-1]] + [line[-1]] for line in net["cap_lines"]]
        ress = [[top_node(line[1]), top_node(line[2]), line[3]] for line in net["res_lines"]]
        add(net["name"], net["cap"], conn, caps, ress)

    for instance in INSTANCES:
        for net in block.nets:
            name = block_net_name(instance, net["name"])
            conn = []
            for entry in net["conn"]:
                if entry[0] == "*P":
                    continue
                conn.append([entry[0], block_node(instance, entry[1])] + entry[2:])
            caps = [[block_node(instance, node) for node in line[1:-1]] + [line[-1]] for line in net["cap_lines"]]
            ress = [[block_node(instance, line[1]), block_node(instance, line[2]), line[3]] for line in net["res_lines"]]
            add(name, net["cap"], conn, caps, ress)

    with open(out_path, "w") as out:
        for line in top.header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "pair_top"'
            out.write(line + "\n")
        for name in order:
            net = merged[name]
            out.write(f"\n*D_NET {name} {net['cap']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, line in enumerate(net["cap_lines"], 1):
                out.write(f"{number} " + " ".join(line) + "\n")
            out.write("*RES\n")
            for number, line in enumerate(net["res_lines"], 1):
                out.write(f"{number} " + " ".join(line) + "\n")
            out.write("*END\n")
    return len(order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the pair top's netlist")
    parser.add_argument("--block", required=True, help="the block's netlist")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--netlist", help="flat netlist to write")
    parser.add_argument("--spef", required=True, help="flat SPEF to write")
    args = parser.parse_args()

    if args.netlist:
        cells = write_netlist(args.top, args.block, args.netlist)
        print(f"pair flatten: {args.netlist}, {cells} cells")
    nets = write_parasitics(args.top_spef, args.block_spef, args.spef)
    print(f"pair flatten: {args.spef}, {nets} nets")


if __name__ == "__main__":
    main()
