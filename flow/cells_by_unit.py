#!/usr/bin/env python3

import re
import sys


def main(path):
    text = open(path).read()

    # Each module's own cells, excluding submodules
    local = {}
    for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== )", text, re.M | re.S):
        count = re.search(r"^\s*(\d+)(?: +[\d.E+-]+)? +cells$", body, re.M)
        macros = re.findall(r"^\s*(\d+)(?: +[\d.E+-]+)? +fakeram\S*$", body, re.M)
        if count:
            local[name] = int(count.group(1)) - sum(int(number) for number in macros)

    # The instance tree: depth follows the indentation of each module name
    section = text[text.index("=== design hierarchy ==="):]
    tree = section.split("Count including submodules.")[1].split("+----")[0]
    rows = re.findall(r"^\s*\d+(?: +[\d.E+-]+)?( +)(\S+)\s*$", tree, re.M)
    top = rows[0][1]
    units = {}
    instances = {}
    unit = None
    for spaces, name in rows[1:]:
        if len(spaces) == 1:
            unit = name.split("$")[0]
            instances[unit] = instances.get(unit, 0) + 1
        units[unit] = units.get(unit, 0) + local.get(name, 0)

    total = local.get(top, 0) + sum(units.values())
    print(f"{'unit':24} {'instances':>9} {'cells':>8}")
    for name, cells in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{name:24} {instances[name]:9d} {cells:8d}")
    print(f"{top + ' (top level)':24} {1:9d} {local.get(top, 0):8d}")
    print(f"{'total, macros left out':24} {'':9} {total:8d}")


if __name__ == "__main__":
    main(sys.argv[1])
