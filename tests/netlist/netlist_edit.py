#!/usr/bin/env python3
# Faults for the netlist checks' bad cases

import argparse
import re
import sys

from scan_chains import read_chain_file
from netlist_reader import NetlistError


def instance_span(text, name):
    for written in ("\\" + name + " ", name + " "):
        found = re.search(r"^[ \t]*\w+[ \t]+" + re.escape(written) + r"\s*\(", text, re.M)
        if found:
            return found.start(), text.index(";", found.end()) + 1
    raise NetlistError(f"no instance {name}")


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise NetlistError(f"{name} has no pin {pin}")
    return found.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{name} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-link", "break-chain"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--index", type=int, required=True)
    args = parser.parse_args()
    try:
        chains = read_chain_file(args.chains)
        names = chains.get(args.chain)
        if names is None or args.index + 1 >= len(names):
            raise NetlistError(f"{args.chains} has no element {args.index + 1} in chain {args.chain}")
        with open(args.netlist) as handle:
            text = handle.read()
        first, second = names[args.index], names[args.index + 1]

        # Swapping the scan inputs of neighbours closes the first flop on itself and takes
        # it out of the chain.
        if args.fault == "swap-link":
            first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
            text = set_pin(text, first, "SI", second_net)
            text = set_pin(text, second, "SI", first_net)
            print(f"edit: chain {args.chain} flops {args.index} and {args.index + 1} swap their scan inputs "
                  f"({first}, {second})")
        else:
            text = set_pin(text, first, "SI", "1'b0")
            print(f"edit: chain {args.chain} flop {args.index} takes 0 on its scan input ({first})")

        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"edit: wrote {args.out}")
        return 0
    except (NetlistError, OSError) as error:
        print(f"edit: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
