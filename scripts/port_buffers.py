#!/usr/bin/env python3
"""Port buffers behind partition pins.

Sign-off's electrical check asks for a buffer or pad at every top port that
switches. A top port wired only to a partition pin, by abutment or by a
routed wire, meets the partition's Liberty cell, whose buffer the check
cannot see. This check
reads both final netlists and passes when every such port's net has exactly
one connection, the partition pin, and the partition's netlist puts one
buffer at that pin (an input's single load, an output's driver), a tie cell
(an output that never switches), or nothing (an input that the partition
does not read). Any other top port is left to sign-off.

Usage: port_buffers.py TOP_NETLIST PARTITION_NETLIST PARTITION_MODULE
"""

import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_module(path, wanted):
    """Ports (name -> direction, bits MSB first) and instances of one module."""
    stream = list(tokens(open(path).read()))
    i = 0
    while i < len(stream):
        if stream[i] == "module" and stream[i + 1] == wanted:
            break
        i += 1
    else:
        raise SystemExit(f"port_buffers: no module {wanted} in {path}")
    while stream[i] != ";":
        i += 1
    i += 1
    ports, instances = {}, []
    while stream[i] != "endmodule":
        word = stream[i]
        if word in ("input", "output", "inout", "wire"):
            j = i + 1
            msb = lsb = None
            if stream[j] == "[":
                msb, lsb = int(stream[j + 1]), int(stream[j + 3])
                j += 5
            while stream[j] != ";":
                if stream[j] != ",":
                    if word != "wire":
                        ports[stream[j]] = (word, bits(stream[j], msb, lsb) if msb is not None else [stream[j]])
                j += 1
            i = j + 1
        elif word == "assign":
            while stream[i] != ";":
                i += 1
            i += 1
        else:
            cell, name = stream[i], stream[i + 1]
            j = i + 2
            if stream[j] != "(":
                raise SystemExit(f"port_buffers: unparsed text at {cell} {name} in {path}")
            j += 1
            pins = {}
            while stream[j] != ")":
                if stream[j] == ".":
                    pin = stream[j + 1]
                    j += 3
                    nets = []
                    depth = 0
                    while not (stream[j] == ")" and depth == 0):
                        if stream[j] == "{":
                            depth += 1
                        elif stream[j] == "}":
                            depth -= 1
                        elif stream[j] != ",":
                            nets.append(stream[j])
                        j += 1
                    pins[pin] = nets
                j += 1
            if stream[j + 1] != ";":
                raise SystemExit(f"port_buffers: unparsed text after {cell} {name} in {path}")
            instances.append((cell, name, pins))
            i = j + 2
    return ports, instances


def connections(ports, instances):
    """Net -> list of (cell, instance, pin bit)."""
    found = defaultdict(list)
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if len(nets) == 1:
                found[nets[0]].append((cell, name, pin))
            else:
                for index, net in enumerate(nets):
                    found[net].append((cell, name, f"{pin}[{len(nets) - 1 - index}]"))
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    top_path, part_path, part_module = sys.argv[1:]
    top_ports, top_instances = read_module(top_path, "windsock")
    part_ports, part_instances = read_module(part_path, part_module)
    top_nets = connections(top_ports, top_instances)
    part_nets = connections(part_ports, part_instances)

    # What the partition puts at each of its pins.
    inside = {}
    for direction, names in part_ports.values():
        for pin in names:
            conns = part_nets.get(pin, [])
            cells = [cell for cell, _, _ in conns]
            if direction == "input":
                if not conns:
                    inside[pin] = "unread"
                elif len(conns) == 1 and BUFFER.match(cells[0]):
                    inside[pin] = "buffer " + cells[0]
                else:
                    inside[pin] = None
            else:
                drivers = [c for c in cells if BUFFER.match(c) or TIE.match(c)]
                if len(conns) == 1 and drivers:
                    inside[pin] = ("tie " if TIE.match(drivers[0]) else "buffer ") + drivers[0]
                else:
                    inside[pin] = None

    abutting = failed = 0
    kinds = defaultdict(int)
    for direction, names in top_ports.values():
        for port in names:
            conns = top_nets.get(port, [])
            partition = [c for c in conns if c[0] == part_module]
            if not partition:
                continue
            abutting += 1
            if len(conns) != 1:
                failed += 1
                print(f"FAIL {port}: {len(conns)} connections, a partition pin among them")
                continue
            _, instance, pin = partition[0]
            verdict = inside.get(pin)
            if verdict is None:
                failed += 1
                print(f"FAIL {port}: {instance}/{pin} has no single buffer behind it")
                continue
            kinds[verdict.split()[0]] += 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"port buffers: {abutting} top ports wired only to partition pins ({summary}), {failed} failed")
    if abutting == 0:
        print("FAIL no top port reaches a partition pin")
        return 1
    print("PORT BUFFERS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
