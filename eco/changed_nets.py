#!/usr/bin/env python3
"""Print the nets whose routing differs between two DEF files.

Usage: changed_nets.py BEFORE.def AFTER.def

A net counts as changed when its routing statements differ or when it is
missing from BEFORE. The names are printed one a line, sorted. The script
fails when either file has no NETS section.
"""
import hashlib
import sys


def routing_by_net(path):
    nets = {}
    name = None
    lines = []
    in_nets = False
    found = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                found = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = []
            if name is not None and ("ROUTED" in stripped or "NEW" in stripped
                                     or "FIXED" in stripped):
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[name] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
                name = None
    if not found:
        sys.exit(f"changed_nets.py: {path} has no NETS section")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = routing_by_net(sys.argv[1])
    after = routing_by_net(sys.argv[2])
    for name in sorted(n for n in after if before.get(n) != after[n]):
        print(name)


if __name__ == "__main__":
    main()
