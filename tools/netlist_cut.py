#!/usr/bin/env python3
"""Netlist cut for equivalence jobs"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule\b[^\n]*\n?", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy one module of a structural netlist, less some output ports.")
    parser.add_argument("--module", required=True, help="module to copy")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    modules = {match.group(1).lstrip("\\"): match for match in MODULE.finditer(text)}
    match = modules.get(args.module)
    if match is None:
        sys.exit(f"netlist_cut: no module {args.module} in {args.source} (found {', '.join(sorted(modules)) or 'none'})")

    # Drop each port from the header and declare it as a wire, so that the cells which drive it
    # stay as they are.
    ports = [port.strip() for port in match.group(2).split(",")]
    body = match.group(3)
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"netlist_cut: {args.module} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_cut: no output declaration of {port} in {args.module}")

    # keep the generator line of the source
    head = text[:text.find("module")] if text.find("module") > 0 else ""
    with open(args.target, "w") as out:
        out.write(head)
        out.write(f"module {match.group(1)}({', '.join(ports)});{body}endmodule\n")
    print(f"netlist_cut: {args.module} of {args.source} to {args.target}, ports removed: {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
