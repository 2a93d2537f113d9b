# ===========================================================================
# stitch_spef.py : parasitics of nets that cross into the partitions
# ===========================================================================
"""Join each top net that reaches a partition pin with the partition's own part of it."""

import re
from pathlib import Path

# Internal nodes of a partition's part are numbered from here up, one block
# for each pin that the top net reaches, clear of the top's own numbers.
NODE_BLOCK = 10_000_000


class SpefError(Exception):
    pass


# Partition inputs that nothing inside reads, as its sign-off configuration
# allows them
UNREAD_PORTS = {"scan_mode"}


def read_spef(path, keep):
    """Header units, the name map and the nets for which keep(conns, names) holds."""
    header = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
                header[key] = " ".join(words[1:])
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif key == "*D_NET":
                section = "*CONN"
                net = {"name": words[1], "total": float(words[2]), "conns": [], "caps": [], "res": []}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if keep(net["conns"], names):
                    nets[resolve(net["name"], names)] = net
                net = None
                section = None
            elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CONN" and key in ("*P", "*I"):
                net["conns"].append(words)
            elif net is not None and section == "*CAP" and len(words) == 3:
                net["caps"].append((words[1], float(words[2])))

            # A coupling capacitor is grounded at this net's own node, as the
            # timer does when it reads parasitics without coupling.
            # Either node of the line may be this net's, whichever comes first.
            elif net is not None and section == "*CAP" and len(words) == 4:
                own = [node for node in words[1:3]
                       if node.startswith(net["name"] + ":") or node in (conn[1] for conn in net["conns"])]
                if not own:
                    raise SpefError(f"{path}:{number}: neither node of the coupling is on net {net['name']}")
                net["caps"].append((own[0], float(words[3])))
            elif net is not None and section == "*RES" and len(words) == 4:
                net["res"].append((words[1], words[2], words[3]))
            elif net is not None or section not in ("*PORTS", None):
                raise SpefError(f"{path}:{number}: line not understood: {line.strip()}")
    if header.get("*DIVIDER", "/") != "/" or header.get("*DELIMITER", ":") != ":":
        raise SpefError(f"{path}: only the divider / and the delimiter : are read")
    return header, names, nets


def resolve(name, names):
    """A name with its map index replaced, in both its instance and pin parts."""
    if ":" in name:
        head, tail = name.rsplit(":", 1)
        return f"{names.get(head, head)}:{tail}"
    return names.get(name, name)


def stitch(top_path, part_path, instances, output):
    """Write the joined nets; return how many nets and partition pins were joined."""
    prefixes = tuple(f"{instance}:" for instance in instances)

    def crosses(conns, names):
        return any(resolve(conn[1], names).startswith(prefixes) for conn in conns if conn[0] == "*I")

    def has_port(conns, names):
        return any(conn[0] == "*P" for conn in conns)

    top_header, top_names, top_nets = read_spef(top_path, crosses)
    part_header, part_names, part_nets = read_spef(part_path, has_port)
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top_header.get(unit) != part_header.get(unit):
            raise SpefError(f"{unit} differs: {top_header.get(unit)} at the top, {part_header.get(unit)} in the partition")

    # The partition's part of each port's net, by port name
    port_nets = {}
    for net in part_nets.values():
        for conn in net["conns"]:
            if conn[0] == "*P":
                port_nets[resolve(conn[1], part_names)] = net

    joined_pins = 0
    with open(output, "w") as spef:
        spef.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n*DATE ""\n*VENDOR ""\n*PROGRAM "stitch_spef.py"\n'
                   '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                   '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            spef.write(f"{unit} {top_header[unit]}\n")
        spef.write("*L_UNIT 1 HENRY\n")

        for net_name, net in top_nets.items():
            rename = {}
            caps = {}
            conns = []
            resistors = []
            total = net["total"]
            junctions = 0

            for conn in net["conns"]:
                pin = resolve(conn[1], top_names)
                if conn[0] != "*I" or not pin.startswith(prefixes):
                    conns.append([conn[0], pin, *conn[2:]])
                    continue

                # The partition pin becomes an inner node of the joined net
                joined_pins += 1
                junctions += 1
                instance, port = pin.split(":", 1)
                junction = f"{net_name}:{NODE_BLOCK * junctions}"
                rename[conn[1]] = junction
                # A port that nothing inside reads (scan_mode) has no net in the
                # partition's parasitics, and its pin ends the top's wire.
                inner = port_nets.get(port)
                if inner is None and port in UNREAD_PORTS:
                    continue
                if inner is None:
                    raise SpefError(f"the partition's parasitics have no net on port {port}")
                total += inner["total"]
                inner_name = resolve(inner["name"], part_names)

                inner_rename = {}
                for inner_conn in inner["conns"]:
                    if inner_conn[0] == "*P":
                        inner_rename[inner_conn[1]] = junction
                    else:
                        full = f"{instance}/{resolve(inner_conn[1], part_names)}"
                        inner_rename[inner_conn[1]] = full
                        conns.append(["*I", full, *inner_conn[2:]])

                def inner_node(name):
                    if name in inner_rename:
                        return inner_rename[name]
                    full = resolve(name, part_names)
                    if full.startswith(f"{inner_name}:"):
                        return f"{net_name}:{NODE_BLOCK * junctions + int(full.rsplit(':', 1)[1])}"
                    raise SpefError(f"partition net {inner_name} names an unknown node {full}")

                for name, value in inner["caps"]:
                    caps[inner_node(name)] = caps.get(inner_node(name), 0.0) + value
                resistors += [(inner_node(first), inner_node(second), value) for first, second, value in inner["res"]]

            for name, value in net["caps"]:
                full = rename.get(name) or resolve(name, top_names)
                caps[full] = caps.get(full, 0.0) + value
            resistors += [(rename.get(first) or resolve(first, top_names), rename.get(second) or resolve(second, top_names),
                           value) for first, second, value in net["res"]]

            spef.write(f"\n*D_NET {net_name} {total:.6g}\n*CONN\n")
            for conn in conns:
                spef.write(" ".join(conn) + "\n")
            spef.write("*CAP\n")
            for index, (name, value) in enumerate(caps.items(), 1):
                spef.write(f"{index} {name} {value:.6g}\n")
            spef.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                spef.write(f"{index} {first} {second} {value}\n")
            spef.write("*END\n")

    return len(top_nets), joined_pins


def main():
    import argparse
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_spef")
    parser.add_argument("part_spef")
    parser.add_argument("output")
    parser.add_argument("--instances", nargs="+", default=["u_part0", "u_part1", "u_part2", "u_part3"])
    arguments = parser.parse_args()
    nets, pins = stitch(arguments.top_spef, arguments.part_spef, arguments.instances, arguments.output)
    print(f"{nets} nets joined at {pins} partition pins in {Path(arguments.output)}")


if __name__ == "__main__":
    main()
