#!/usr/bin/env python3
# ==============================================================================
# merge_spef.py : one flat SPEF of the top and its slices
# ==============================================================================
import argparse
import os
import sys

SECTIONS = ("*CONN", "*CAP", "*RES")
UNIT_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
             "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
# The sections of the header that each part may open, in file order
OPENINGS = {"header": {"*NAME_MAP": "names", "*PORTS": "ports"},
            "names":  {"*PORTS": "ports"},
            "ports":  {}}
LABELS = {"names": "name map", "ports": "port"}
# Sub-node numbers of a joined slice side start at a multiple of this.
NODE_STRIDE = 10 ** 6


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = float(total)
        self.conn = []
        self.caps = []
        self.res = []
        self.ports = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.design = ""
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def fail(self, number, text):
        raise SpefError(f"{self.path}:{number}: {text}")

    def read(self):
        state = "header"
        net = None
        section = None
        with open(self.path, encoding="ascii", errors="strict") as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]

                # Header, name map and ports
                if state != "nets":
                    if key in OPENINGS[state]:
                        state = OPENINGS[state][key]
                        continue
                    if key == "*D_NET":
                        state = "nets"
                    elif state == "header":
                        self.header.append(line.rstrip("\n"))
                        if key in UNIT_KEYS:
                            self.units[key] = " ".join(fields[1:])
                        elif key == "*DESIGN":
                            self.design = fields[1].strip('"')
                        continue
                    elif state == "names" and len(fields) == 2 and key[0] == "*" and key[1:].isdigit():
                        self.names[int(key[1:])] = fields[1]
                        continue
                    elif state == "ports" and len(fields) >= 2:
                        self.ports.append(line.rstrip("\n"))
                        continue
                    else:
                        self.fail(number, f"unexpected {LABELS[state]} line: {line.strip()}")

                # Nets
                if key == "*D_NET":
                    if net is not None or len(fields) != 3:
                        self.fail(number, "D_NET without its END, or malformed")
                    net = Net(fields[1], fields[2])
                    section = None
                elif net is None:
                    self.fail(number, f"line outside a D_NET: {line.strip()}")
                elif key in SECTIONS:
                    section = key
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                elif section == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                    net.conn.append(fields)
                    if key == "*P":
                        net.ports.append(fields[1])
                elif section == "*CAP" and len(fields) in (3, 4):
                    net.caps.append(fields[1:])
                elif section == "*RES" and len(fields) == 4:
                    net.res.append(fields[1:])
                else:
                    self.fail(number, f"unexpected line: {line.strip()}")
        if net is not None:
            self.fail("end", f"D_NET {net.name} without its END")
        if not self.nets:
            self.fail("end", "no D_NET")

    def resolve(self, token):
        if token.startswith("*"):
            index = int(token[1:])
            if index not in self.names:
                raise SpefError(f"{self.path}: no name map entry for {token}")
            return self.names[index]
        return token


def escape_divider(name, divider):
    """Escape each divider of a flat block's name, which belongs to the leaf."""
    out = []
    escaped = False
    for char in name:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == divider:
            out.append("\\")
        out.append(char)
    return "".join(out)


def split_node(token, delimiter):
    position = token.rfind(delimiter)
    if position < 0:
        return token, None
    return token[:position], token[position + 1:]


class SliceCopy:
    """Names of one slice instance's parasitics in the top's name space."""

    def __init__(self, block, instance, base, divider, delimiter, pin_nodes):
        self.block = block
        self.instance = instance
        self.base = base
        self.divider = divider
        self.delimiter = delimiter
        self.pin_nodes = pin_nodes
        # slice net token -> (top net token, first node number)
        self.joined = {}

    def name(self, prefix):
        if prefix.startswith("*"):
            return f"*{self.base + int(prefix[1:])}"
        return f"{self.instance}{self.divider}{escape_divider(prefix, self.divider)}"

    def node(self, token):
        prefix, suffix = split_node(token, self.delimiter)
        if suffix is None:
            port = self.block.resolve(prefix)
            if (self.instance, port) not in self.pin_nodes:
                raise SpefError(f"{self.instance}: port {port} is on no top net")
            net, offset = self.pin_nodes[(self.instance, port)]
            return f"{net}{self.delimiter}{offset}"
        if suffix.isdigit() and prefix in self.joined:
            net, offset = self.joined[prefix]
            number = int(suffix)
            if number >= NODE_STRIDE - 1:
                raise SpefError(f"node {token} of {self.instance} is numbered past {NODE_STRIDE - 1}")
            return f"{net}{self.delimiter}{offset + 1 + number}"
        return f"{self.name(prefix)}{self.delimiter}{suffix}"


def write_net(write, name, total, conn, caps, res):
    write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for fields in conn:
        write(" ".join(fields) + "\n")
    write("*CAP\n")
    for count, fields in enumerate(caps, 1):
        write(f"{count} {' '.join(fields)}\n")
    write("*RES\n")
    for count, fields in enumerate(res, 1):
        write(f"{count} {' '.join(fields)}\n")
    write("*END\n")


def merge(top, block, output):
    for key in UNIT_KEYS:
        if top.units.get(key) != block.units.get(key):
            raise SpefError(f"{key} differs: {top.units.get(key)} in the top, "
                            f"{block.units.get(key)} in {block.design}")
    divider = top.units["*DIVIDER"]
    delimiter = top.units["*DELIMITER"]

    # Slice pins on the top's nets
    # The flat netlist has no pin at the slice edge, so each such pin node
    # becomes a numbered node of its top net, where both sides meet.
    copies = {}
    pin_nodes = {}
    top_tokens = {}
    base = max(top.names, default=0) + 1
    stride = max(block.names, default=0) + 1
    for net in top.nets:
        count = 0
        for fields in net.conn:
            if fields[0] != "*I" or "*D" not in fields:
                continue
            if fields[fields.index("*D") + 1] != block.design:
                continue
            prefix, pin = split_node(fields[1], delimiter)
            instance = top.resolve(prefix)
            if instance not in copies:
                copies[instance] = SliceCopy(block, instance, base, divider, delimiter, pin_nodes)
                base += stride
            count += 1
            pin_nodes[(instance, pin)] = (net.name, count * NODE_STRIDE)
            top_tokens[fields[1]] = f"{net.name}{delimiter}{count * NODE_STRIDE}"
        if count:
            for fields in net.caps + net.res:
                for token in fields[:-1]:
                    prefix, suffix = split_node(token, delimiter)
                    if prefix == net.name and suffix.isdigit() and int(suffix) >= NODE_STRIDE:
                        raise SpefError(f"top node {token} is numbered past {NODE_STRIDE}")
    if not copies:
        raise SpefError(f"no instance of {block.design} in {top.path}")

    # Slice port nets, each joined to its top net
    sides = {}
    for instance, copy in sorted(copies.items()):
        for net in block.nets:
            if not net.ports:
                continue
            targets = set()
            for port in net.ports:
                name = block.resolve(port)
                if (instance, name) not in pin_nodes:
                    raise SpefError(f"{instance}: port {name} is on no top net")
                targets.add(pin_nodes[(instance, name)])
            if len({target for target, _ in targets}) > 1:
                raise SpefError(f"{instance}: slice net {block.resolve(net.name)} joins "
                                f"{len(targets)} top nets")
            target, offset = min(targets)
            copy.joined[net.name] = (target, offset)
            sides.setdefault(target, []).append((copy, net))

    def top_node(token):
        return top_tokens.get(token, token)

    partial = output + ".part"
    with open(partial, "w", encoding="ascii") as spef:
        write = spef.write

        # Header, names and ports
        for line in top.header:
            write(line + "\n")
        write("\n*NAME_MAP\n")
        for index in sorted(top.names):
            write(f"*{index} {top.names[index]}\n")
        for instance, copy in sorted(copies.items()):
            for index in sorted(block.names):
                write(f"*{copy.base + index} {instance}{divider}"
                      f"{escape_divider(block.names[index], divider)}\n")
        write("\n*PORTS\n")
        for line in top.ports:
            write(line + "\n")

        # Top nets, with their slice sides
        for net in top.nets:
            joined = sides.get(net.name, [])
            total = net.total + sum(side.total for _, side in joined)
            conn = [fields for fields in net.conn if fields[1] not in top_tokens]
            caps = [[top_node(token) for token in fields[:-1]] + fields[-1:] for fields in net.caps]
            res = [[top_node(fields[0]), top_node(fields[1]), fields[2]] for fields in net.res]
            for copy, side in joined:
                conn += [["*I", copy.node(fields[1])] + fields[2:]
                         for fields in side.conn if fields[0] == "*I"]
                caps += [[copy.node(token) for token in fields[:-1]] + fields[-1:]
                         for fields in side.caps]
                res += [[copy.node(fields[0]), copy.node(fields[1]), fields[2]]
                        for fields in side.res]
            write_net(write, net.name, total, conn, caps, res)

        # Slice nets inside each instance
        for instance, copy in sorted(copies.items()):
            for net in block.nets:
                if net.name in copy.joined:
                    continue
                conn = [["*I", copy.node(fields[1])] + fields[2:] for fields in net.conn]
                caps = [[copy.node(token) for token in fields[:-1]] + fields[-1:]
                        for fields in net.caps]
                res = [[copy.node(fields[0]), copy.node(fields[1]), fields[2]]
                       for fields in net.res]
                write_net(write, copy.name(net.name), net.total, conn, caps, res)

    os.replace(partial, output)

    joined_sides = sum(len(side) for side in sides.values())
    print(f"merge_spef: {len(copies)} instances of {block.design} "
          f"({' '.join(sorted(copies))}), {len(pin_nodes)} slice pins on "
          f"{len({net for net, _ in pin_nodes.values()})} top nets, "
          f"{joined_sides} slice port nets joined to {len(sides)} of them")


def main():
    parser = argparse.ArgumentParser(
        description="Merge the top's SPEF and its slices' into one flat SPEF.")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--block", required=True, help="SPEF of the hardened slice")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    arguments = parser.parse_args()
    try:
        top = Spef(arguments.top)
        block = Spef(arguments.block)
        merge(top, block, arguments.output)
    except (OSError, SpefError, ValueError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
