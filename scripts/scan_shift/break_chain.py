#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


# escaped names keep their closing space in "raw", so that they can be written back
def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        raw = dict(CONNECTION.findall(match.group(3)))
        pins = {pin: net.strip() for pin, net in raw.items()}
        instances.append({"cell": match.group(1), "name": match.group(2), "pins": pins, "raw": raw,
                          "span": match.span(3)})
    return instances


def trace(instances, chain):
    # each scan input is followed back through the buffers that repair put in, to the flop or
    # port that shifts into it
    drivers = {}
    for index, instance in enumerate(instances):
        for pin in ("QN", "Y"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin]] = index
    following = {}
    for index, instance in enumerate(instances):
        if not instance["cell"].startswith("SDFH"):
            continue
        net = instance["pins"].get("SI", "")
        while net in drivers and re.match(r"(BUF|HB\d)", instances[drivers[net]]["cell"]):
            net = instances[drivers[net]]["pins"].get("A", "")
        if net in drivers:
            net = drivers[net]
        following[net] = index
    flops = []
    step = f"scan_in[{chain}]"
    while step in following and len(flops) < len(instances):
        step = following[step]
        flops.append(step)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["constant", "cross", "skip", "bypass"])
    parser.add_argument("chain", type=int)
    parser.add_argument("--other", type=int, default=0, help="source chain of a cross fault")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances = parse(text)
    chain = trace(instances, arguments.chain)
    if len(chain) < 3:
        sys.exit(f"break_chain: chain {arguments.chain} has {len(chain)} flops")
    middle = len(chain) // 2
    target = instances[chain[middle]]
    pin = "SI"
    if arguments.fault == "constant":
        source_net = "1'b0"
    elif arguments.fault == "skip":
        source_net = instances[chain[middle - 1]]["raw"]["SI"]
    elif arguments.fault == "cross":
        other = trace(instances, arguments.other)
        if not other:
            sys.exit(f"break_chain: chain {arguments.other} has no flops")
        source_net = instances[other[len(other) // 2]]["raw"]["QN"]
    else:
        port = f"scan_out[{arguments.chain}]"
        buffers = [instance for instance in instances if instance["pins"].get("Y") == port]
        if not buffers:
            sys.exit(f"break_chain: no buffer drives {port}")
        target = buffers[0]
        pin = "A"
        source_net = instances[chain[0]]["raw"]["SI"]

    start, end = target["span"]
    connections = text[start:end]
    connection = re.compile(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    changed = connection.sub(lambda match: f".{pin}({source_net})", connections)
    if changed == connections:
        sys.exit(f"break_chain: no {pin} connection changed")
    with open(arguments.output, "w") as output:
        output.write(text[:start] + changed + text[end:])
    print(f"break_chain: chain {arguments.chain} of {len(chain)} flops, {target['name'].strip()} {pin} "
          f"now connected to {source_net.strip()}")


if __name__ == "__main__":
    main()
