#!/usr/bin/env python3
"""Port buffers of ports that reach a hardened block straight.

Sign-off asks for a buffer or pad at each switching port, and reads a hardened block by
its abstract, so a top port wired straight to a block pin counts as meeting logic. This
check stands in for those ports: on the top's routed netlist, each such port's net must
join the port and one block pin and nothing else, and on the block's routed netlist
that pin's net must join the block port and a single buffer (its input for an input,
its output for an output) and nothing else.

    block_port_buffers.py --top final.v --top-module mlp_top --block final.v --block-module mlp_lane

Exit 0 when every such port passes, 1 when one fails or a netlist can't be read.
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ]+|[().,;={}]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def module(text, name):
    """Ports ({name: direction}), instances [(cell, name, {pin: net})] and assigns."""
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(name), text)
    if not start:
        raise ValueError("module %s not found" % name)
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError("module %s has no end" % name)
    body = tokens(text[start.end():end])
    ports, instances, assigns = {}, [], []
    i = 0
    # skip the port list
    while i < len(body) and body[i] != ";":
        i += 1
    i += 1
    while i < len(body):
        word = body[i]
        if word in ("input", "output", "inout", "wire"):
            j = i + 1
            width = None
            names = []
            while body[j] != ";":
                if body[j].startswith("["):
                    width = body[j]
                elif body[j] != ",":
                    names.append(body[j])
                j += 1
            if word != "wire":
                for port in names:
                    if width:
                        high, low = (int(x) for x in width.strip("[]").split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (port, bit)] = word
                    else:
                        ports[port] = word
            i = j + 1
        elif word == "assign":
            j = i + 1
            left = body[j]
            if body[j + 1] != "=":
                raise ValueError("unread assign near %s" % left)
            right = body[j + 2]
            if body[j + 3] != ";":
                raise ValueError("unread assign near %s" % left)
            assigns.append((left, right))
            i = j + 4
        else:
            cell, name = word, body[i + 1]
            if body[i + 2] != "(":
                raise ValueError("unread statement near %s %s" % (cell, name))
            pins = {}
            j = i + 3
            while body[j] != ")" or body[j + 1] != ";":
                if body[j] == ".":
                    pin = body[j + 1]
                    if body[j + 2] != "(":
                        raise ValueError("unread pin %s of %s" % (pin, name))
                    if body[j + 3] == ")":
                        j += 4
                        continue
                    if body[j + 3] == "{":
                        # a concatenation, its first element the highest bit
                        k = j + 4
                        elements = [[]]
                        while body[k] != "}":
                            if body[k] == ",":
                                elements.append([])
                            else:
                                elements[-1].append(body[k])
                            k += 1
                        for bit, element in enumerate(reversed(elements)):
                            pins["%s[%d]" % (pin, bit)] = "".join(element)
                        if body[k + 1] != ")":
                            raise ValueError("unread connection of %s/%s" % (name, pin))
                        j = k + 2
                        continue
                    pins[pin] = body[j + 3]
                    if body[j + 4] != ")":
                        raise ValueError("unread connection of %s/%s" % (name, pin))
                    j += 5
                else:
                    j += 1
            instances.append((cell, name, pins))
            i = j + 2
    return ports, instances, assigns


def clean(name):
    return name[1:] if name.startswith("\\") else name


def net_map(ports, instances, assigns):
    """Each net's joined names (through assigns) and its instance pins."""
    parent = {}

    def find(x):
        parent.setdefault(x, x)
        while parent[x] != x:
            parent[x] = parent[parent[x]]
            x = parent[x]
        return x

    for left, right in assigns:
        parent[find(clean(left))] = find(clean(right))
    pins = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            pins.setdefault(find(clean(net)), []).append((cell, clean(name), pin))
    return find, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-module", required=True)
    args = parser.parse_args()
    try:
        top = module(open(args.top).read(), args.top_module)
        block = module(open(args.block).read(), args.block_module)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL netlist: %s" % error)
        return 1

    block_ports, block_instances, block_assigns = block
    block_find, block_pins = net_map(*block)
    block_verdict = {}
    for port, direction in block_ports.items():
        joined = block_pins.get(block_find(port), [])
        others = [p for p in block_ports if p != port and block_find(p) == block_find(port)]
        if len(joined) != 1 or others:
            block_verdict[port] = "joins %s" % (", ".join("%s/%s (%s)" % (n, p, c) for c, n, p in joined) + "".join(" port " + o for o in others) or "nothing")
            continue
        cell, name, pin = joined[0]
        wanted = "A" if direction == "input" else "Y"
        if not BUFFER.match(cell) or pin != wanted:
            block_verdict[port] = "meets %s/%s (%s), not a buffer's %s" % (name, pin, cell, wanted)
        else:
            block_verdict[port] = None

    top_ports, top_instances, top_assigns = top
    top_find, top_pins = net_map(*top)
    checked = failed = 0
    for port in sorted(top_ports):
        joined = top_pins.get(top_find(port), [])
        blocks = [(c, n, p) for c, n, p in joined if c == args.block_module]
        if not blocks:
            continue
        checked += 1
        if len(joined) != 1:
            failed += 1
            print("FAIL %s: joins %s" % (port, ", ".join("%s/%s (%s)" % (n, p, c) for c, n, p in joined)))
            continue
        cell, name, pin = blocks[0]
        key = clean(pin)
        if key not in block_verdict:
            failed += 1
            print("FAIL %s: %s/%s is no port of %s" % (port, name, pin, args.block_module))
        elif block_verdict[key]:
            failed += 1
            print("FAIL %s: inside %s, %s %s" % (port, name, key, block_verdict[key]))
    if checked == 0:
        print("FAIL no port of %s reaches %s" % (args.top_module, args.block_module))
        return 1
    print("%s: %d ports reach %s straight, %d fail" % ("PASS" if failed == 0 else "FAIL", checked, args.block_module, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
