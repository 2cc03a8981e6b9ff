#!/usr/bin/env python3
# Scan chain expectations and netlist trace

import argparse
import glob
import re
import sys

from netlist_reader import Connectivity, NetlistError, kit_directions, read_netlist, read_port_directions

PARTITION = "dipper_channel"
PARTITION_CHAINS = 4
TOP_OWN_CHAINS = range(16, 20)
LOCKUP_PREFIX = "scan_lockup_"


def read_chain_file(path):
    chains = {}
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chain, index, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            entries = chains.setdefault(chain, [])
            if index != len(entries):
                raise NetlistError(f"{path}:{number}: chain {chain} index {index}, expected {len(entries)}")
            entries.append(name)
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


# Expected chains of a level as {port: (instance prefix, names)}. Top chains 4C to 4C+3 run
# through u_chanC's chains 0 to 3.
def expected_chains(level, partition_file, top_file):
    partition = read_chain_file(partition_file)
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        raise NetlistError(f"{partition_file}: chains {sorted(partition)}, expected 0 to 3")
    if level == "channel":
        return {chain: ("", names) for chain, names in partition.items()}
    top = read_chain_file(top_file)
    if sorted(top) != list(TOP_OWN_CHAINS):
        raise NetlistError(f"{top_file}: chains {sorted(top)}, expected 16 to 19")
    chains = {}
    for port in range(16):
        channel, chain = divmod(port, PARTITION_CHAINS)
        chains[port] = (f"u_chan{channel}/", partition[chain])
    for port in TOP_OWN_CHAINS:
        chains[port] = ("", top[port])
    return chains


def flop_count(names):
    return sum(1 for name in names if not name.startswith(LOCKUP_PREFIX))


def write_expectation(args):
    chains = expected_chains(args.level, args.partition_chains, args.top_chains)
    ports = sorted(chains)
    lengths = [flop_count(chains[port][1]) for port in ports]
    inverting = [length % 2 for length in lengths]
    with open(args.out, "w") as handle:
        handle.write("// Scan chain expectation from the flow's chain lists\n\n`timescale 1ns/1ps\n\n")
        handle.write("package scan_expect_pkg;\n\n")
        handle.write(f"  localparam int CHAINS = {len(ports)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(map(str, inverting))}}};\n\n")
        handle.write("endpackage\n")
    for port, length, invert in zip(ports, lengths, inverting):
        latches = len(chains[port][1]) - length
        extra = f", {latches} lockup latches" if latches else ""
        print(f"expect: chain {port} length {length}{extra}, {'inverting' if invert else 'non-inverting'}")
    print(f"expect: wrote {args.out}")


class Tracer:
    def __init__(self, level, netlist, partition_netlist):
        self.kit = kit_directions()
        for model in glob.glob("models/*.sv"):
            self.kit.update(read_port_directions(model))
        if not self.kit:
            raise NetlistError("no cell or macro models found")
        partition_modules = read_netlist(partition_netlist) if partition_netlist else read_netlist(netlist)
        if PARTITION not in partition_modules:
            raise NetlistError(f"no module {PARTITION} in {partition_netlist or netlist}")
        self.partition = Connectivity(partition_modules[PARTITION], self.kit)
        if level == "channel":
            self.level = self.partition
        else:
            top_modules = read_netlist(netlist)
            if "dipper_siel" not in top_modules:
                raise NetlistError(f"no module dipper_siel in {netlist}")
            directions = dict(self.kit)
            directions[PARTITION] = self.partition.module.ports
            self.level = Connectivity(top_modules["dipper_siel"], directions)
        self.partition_traces = {}

    # Walk from a scan output back to a scan input, one driver at a time, and return the
    # elements in shift order.
    def trace(self, connectivity, port, prefix):
        net = f"scan_out[{port}]"
        elements = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loops at net {net}")
            seen.add(net)
            driver = connectivity.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            kind, name, pin = driver
            if kind == "port":
                if pin != f"scan_in[{port}]":
                    raise NetlistError(f"starts at {pin}")
                elements.reverse()
                return elements
            cell = connectivity.module.instances[name][0]
            pins = connectivity.pins[name]
            if cell == PARTITION:
                found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not found:
                    raise NetlistError(f"reaches {name}/{pin}")
                chain = int(found.group(1))
                elements += list(reversed(self.partition_chain(chain, f"{prefix}{name}/")))
                net = pins.get(f"scan_in[{chain}]")
            elif re.match(r"(BUF|HB)", cell):
                elements.append(("buffer", prefix + name))
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                elements.append(("inverter", prefix + name))
                net = pins.get("A")
            elif re.match(r"SDFH", cell) and pin == "QN":
                elements.append(("flop", prefix + name))
                net = pins.get("SI")
            elif re.match(r"DLL", cell) and pin == "Q":
                elements.append(("latch", prefix + name))
                net = pins.get("D")
            else:
                raise NetlistError(f"reaches {cell} {prefix}{name} pin {pin}")
            if net is None:
                raise NetlistError(f"{prefix}{name} has its input open")

    def partition_chain(self, chain, prefix):
        if chain not in self.partition_traces:
            self.partition_traces[chain] = self.trace(self.partition, chain, "")
        return [(kind, prefix + name) for kind, name in self.partition_traces[chain]]

    def scan_flops(self, connectivity):
        return sum(1 for cell, _ in connectivity.module.instances.values() if cell.startswith("SDFH"))


def trace_netlist(args):
    chains = expected_chains(args.level, args.partition_chains, args.top_chains)
    print(f"trace: reading {args.netlist}")
    tracer = Tracer(args.level, args.netlist, args.partition_netlist)
    failures = 0
    own_flops = 0
    for port in sorted(chains):
        prefix, names = chains[port]
        try:
            elements = tracer.trace(tracer.level, port, "")
        except NetlistError as error:
            print(f"trace: chain {port} FAIL, {error}")
            failures += 1
            continue
        counts = {kind: 0 for kind in ("flop", "latch", "buffer", "inverter")}
        for kind, _ in elements:
            counts[kind] += 1
        if not prefix:
            own_flops += counts["flop"]
        order = [name for kind, name in elements if kind in ("flop", "latch")]
        expected = [prefix + name for name in names]
        inverting = (counts["flop"] + counts["inverter"]) % 2
        problems = []
        if order != expected:
            first = next((index for index, (seen, wanted) in enumerate(zip(order, expected)) if seen != wanted),
                         min(len(order), len(expected)))
            problems.append(f"order differs from the flow's list at element {first}")
        if inverting != flop_count(names) % 2:
            problems.append("polarity differs from the flow's list")
        status = "FAIL: " + ", ".join(problems) if problems else "PASS"
        print(f"trace: chain {port} length {counts['flop']}, {counts['latch']} latches, {counts['buffer']} buffers, "
              f"{counts['inverter']} inverters, {'inverting' if inverting else 'non-inverting'}, {status}")
        failures += bool(problems)
    total = tracer.scan_flops(tracer.level)
    if total != own_flops:
        print(f"trace: {total} scan flops in {tracer.level.module.name}, {own_flops} of them in the chains traced, FAIL")
        failures += 1
    else:
        print(f"trace: all {total} scan flops of {tracer.level.module.name} are in its chains")
    print(f"trace: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["expect", "trace"])
    parser.add_argument("--level", choices=["channel", "top"], required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.level == "top" and not args.top_chains:
        parser.error("--top-chains is needed at the top")
    try:
        if args.command == "expect":
            if not args.out:
                parser.error("expect needs --out")
            write_expectation(args)
            return 0
        if not args.netlist:
            parser.error("trace needs --netlist")
        return trace_netlist(args)
    except NetlistError as error:
        print(f"{args.command}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
