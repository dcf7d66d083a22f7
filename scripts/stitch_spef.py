#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def settings(text, path):
    found = {}
    for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
        match = re.search(rf"^\*{key} (\S+)", text, re.M)
        if not match:
            fail(f"{path} has no *{key}")
        found[key] = match.group(1)
    return found


# each line outside a D_NET, and each D_NET whole, filling in the name map
def read_spef(handle, path, names):
    in_names = False
    net = None
    for number, line in enumerate(handle, 1):
        if net is not None:
            net.append(line)
            if line.startswith("*END"):
                yield "net", net
                net = None
            continue
        if line.startswith("*D_NET"):
            in_names = False
            net = [line]
            continue
        if line.startswith("*NAME_MAP"):
            in_names = True
        elif line.startswith("*PORTS"):
            in_names = False
        elif in_names and line.strip():
            fields = line.split()
            if len(fields) != 2 or not fields[0].startswith("*"):
                fail(f"{path}:{number}: unparsed name map line: {line.strip()}")
            names[fields[0]] = fields[1]
        yield "line", line
    if net is not None:
        fail(f"{path} ends inside a D_NET")


def sections(net):
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in net[1:-1]:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in parts:
            current = parts[word]
        elif word == "":
            continue
        elif current is None:
            fail(f"line outside CONN, CAP or RES: {line.strip()}")
        else:
            current.append(line.split())
    return parts


# header settings, name map and port nets by port name
def read_partition(path):
    names = {}
    head = []
    ports = {}
    with open(path) as handle:
        for kind, item in read_spef(handle, path, names):
            if kind == "line":
                if len(head) < 100:
                    head.append(item)
                continue
            if not any(line.startswith("*P ") for line in item):
                continue
            fields = item[0].split()
            parts = sections(item)
            port_names = [conn[1] for conn in parts["*CONN"] if conn[0] == "*P"]
            if len(port_names) != 1:
                fail(f"{path}: net {fields[1]} reaches {len(port_names)} ports")
            ports[port_names[0]] = (fields[1], float(fields[2]), parts)
    return settings("".join(head), path), names, ports


# Each level's SPEF holds only its own side of a net on a partition pin, and OpenSTA does not join
# them, so the far loads stay without parasitics. The top's copy gets each such net whole: the
# partition's port net is added, its pins named from the top and its nodes numbered apart.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports-out", help="the nets on the top's ports alone, to read again after set_load")
    arguments = parser.parse_args()

    partitions = {}
    loaded = {}
    for item in arguments.partition:
        instance, _, path = item.partition("=")
        if not path:
            fail(f"--partition {item} is not INSTANCE=SPEF")
        if path not in loaded:
            loaded[path] = read_partition(path)
        partitions[instance] = loaded[path]

    with open(arguments.top) as handle:
        top_settings = settings("".join(handle.readline() for _ in range(100)), arguments.top)
    for instance, (found, names, ports) in partitions.items():
        if found != top_settings:
            fail(f"{instance}'s SPEF has {found}, the top's {top_settings}")
    divider = top_settings["DIVIDER"]
    delimiter = top_settings["DELIMITER"]

    # The copy is written with the divider '/', since OpenSTA finds a partition's net whose name holds a
    # '/' from the top only by its escaped name (u_lane0/u_gather\/_01000_), and a file with another
    # divider cannot carry that escape.
    def hierarchical(name):
        if divider == "/":
            return name
        result = []
        characters = iter(name)
        for character in characters:
            if character == "\\":
                escaped = next(characters, "")
                result.append(escaped if escaped == divider else character + escaped)
            elif character == "/":
                result.append("\\/")
            elif character == divider:
                result.append("/")
            else:
                result.append(character)
        return "".join(result)

    top_names = {}
    tokens = {}
    stitched = 0
    joins = 0
    unmatched = []
    offset_step = 1000000
    output = open(arguments.out, "w")
    ports_output = open(arguments.ports_out, "w") if arguments.ports_out else None

    # a partition's node as the top names it
    def rename(token, instance, net_token, base, port_net):
        names = partitions[instance][1]
        if not token.startswith("*"):
            return f"{tokens[instance]}{delimiter}{token}"
        key, _, suffix = token.partition(delimiter)
        if key == port_net:
            if not suffix.isdigit():
                fail(f"{instance}: node {token} of net {port_net} is not numbered")
            if int(suffix) >= offset_step:
                fail(f"{instance}: node {token} is numbered past {offset_step}")
            return f"{net_token}{delimiter}{base + int(suffix)}"
        if key not in names:
            fail(f"{instance}: {key} is not in the name map")
        full = f"{instance}/{hierarchical(names[key])}"
        return f"{full}{delimiter}{suffix}" if suffix else full

    def stitch(net):
        nonlocal stitched, joins
        fields = net[0].split()
        net_token = fields[1]
        parts = sections(net)
        pins = []
        for conn in parts["*CONN"]:
            if conn[0] != "*I":
                continue
            key, _, pin = conn[1].partition(delimiter)
            instance = top_names.get(key)
            if instance in partitions:
                pins.append((instance, pin))
        on_port = any(conn[0] == "*P" for conn in parts["*CONN"])
        if not pins:
            output.writelines(net)
            if on_port and ports_output:
                ports_output.writelines(net)
            return
        for node in (item for line in parts["*CAP"] + parts["*RES"] for item in line[1:3]):
            key, _, suffix = node.partition(delimiter)
            if key == net_token and suffix.isdigit() and int(suffix) >= offset_step:
                fail(f"node {node} of the top is numbered past {offset_step}")
        total = float(fields[2])
        conns = [" ".join(conn) for conn in parts["*CONN"]]
        caps = [conn[1:] for conn in parts["*CAP"]]
        resistors = [conn[1:] for conn in parts["*RES"]]
        for count, (instance, pin) in enumerate(pins, 1):
            port = partitions[instance][2].get(pin)
            if port is None:
                unmatched.append(f"{instance}/{pin}")
                continue
            port_net, port_total, port_parts = port
            base = count * offset_step
            total += port_total
            for conn in port_parts["*CONN"]:
                if conn[0] == "*P":
                    continue
                if conn[0] != "*I":
                    fail(f"{instance}: connection {' '.join(conn)}")
                conns.append(" ".join(["*I", rename(conn[1], instance, net_token, base, port_net)] + conn[2:]))
            for cap in port_parts["*CAP"]:
                nodes = [rename(node, instance, net_token, base, port_net) for node in cap[1:-1]]
                caps.append(nodes + [cap[-1]])
            for resistor in port_parts["*RES"]:
                nodes = [rename(node, instance, net_token, base, port_net) for node in resistor[1:3]]
                resistors.append(nodes + resistor[3:])
            joins += 1
        stitched += 1
        text = [f"*D_NET {net_token} {total:.6g}\n*CONN\n"]
        text.extend(f"{conn}\n" for conn in conns)
        text.append("*CAP\n")
        text.extend(f"{index} {' '.join(cap)}\n" for index, cap in enumerate(caps, 1))
        text.append("*RES\n")
        text.extend(f"{index} {' '.join(resistor)}\n" for index, resistor in enumerate(resistors, 1))
        text.append("*END\n")
        output.writelines(text)
        if on_port and ports_output:
            ports_output.writelines(text)

    in_ports = False
    in_nets = False
    with open(arguments.top) as handle:
        for kind, item in read_spef(handle, arguments.top, top_names):
            if kind == "line":
                fields = item.split()
                if item.startswith("*DIVIDER"):
                    item = "*DIVIDER /\n"
                elif item.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and fields and ("/" in fields[0] or divider in fields[0]):
                    fail(f"port {fields[0]} of the top holds a divider")
                elif not in_ports and len(fields) == 2 and fields[0] in top_names:
                    item = f"{fields[0]} {hierarchical(fields[1])}\n"
                output.write(item)
                if ports_output:
                    ports_output.write(item)
                continue
            if not in_nets:
                in_nets = True
                tokens.update({name: key for key, name in top_names.items() if name in partitions})
            stitch(item)
    output.close()
    if ports_output:
        ports_output.close()

    print(f"stitch_spef: {stitched} nets joined at {joins} partition pins, {len(unmatched)} pins without a port net")
    for pin in unmatched[:10]:
        print(f"stitch_spef: no port net inside for {pin}")


if __name__ == "__main__":
    main()
