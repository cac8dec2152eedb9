#!/usr/bin/env python3
"""Copy a gate netlist with one instance pin tied to a constant, as a bad input for the netlist checks.

Usage: netlist_tie.py NETLIST.v INSTANCE PIN 0|1 OUT.v
"""
import re
import sys

from gate_netlist import Parser


def main():
    netlist, instance, pin, value, out = sys.argv[1:]
    with open(netlist) as text:
        source = text.read()
    for module in Parser(source).modules().values():
        for inst in module.instances:
            name = inst.name[1:] if inst.name.startswith("\\") else inst.name
            if name != instance:
                continue
            if pin not in inst.pins:
                sys.exit(f"{instance} has no connection on {pin}")
            statement = source[inst.start:inst.end]
            tied, count = re.subn(r"\.%s\s*\((?:[^()]|\\\S+)*\)" % re.escape(pin), f".{pin}(1'b{value})", statement)
            if count != 1:
                sys.exit(f"{instance}: {count} connections of {pin} in its text")
            with open(out, "w") as text:
                text.write(source[:inst.start] + tied + source[inst.end:])
            print(f"{out}: {module.name} {instance} {pin} tied to {value}")
            return
    sys.exit(f"no instance {instance} in {netlist}")


if __name__ == "__main__":
    main()
