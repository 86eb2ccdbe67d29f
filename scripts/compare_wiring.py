#!/usr/bin/env python3
"""Cells, nets and layers that differ between two DEFs of one layout."""
import re
import sys


def sections(path):
    """COMPONENTS lines by instance, and NETS statements by net name."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = text.split()[0].lower()
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            name = joined.split()[1]
            if section == "components":
                components[name] = joined
            else:
                nets[(section, name)] = joined
    return components, nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_wiring.py BEFORE.def AFTER.def BIT_NET")
    before_cells, before_nets = sections(sys.argv[1])
    after_cells, after_nets = sections(sys.argv[2])
    bit_net = sys.argv[3]
    if not before_cells or not after_cells or not before_nets or not after_nets:
        sys.exit("FAIL compare_wiring: a DEF without components or nets")
    cells = sorted(name for name in set(before_cells) | set(after_cells)
                   if before_cells.get(name) != after_cells.get(name))
    nets = sorted(key for key in set(before_nets) | set(after_nets)
                  if before_nets.get(key) != after_nets.get(key))
    layers = set()
    for key in nets:
        for statement in (before_nets.get(key, ""), after_nets.get(key, "")):
            layers.update(re.findall(r"\b(M\d+)\b", statement))
            layers.update(re.findall(r"\b(V\d+|VIA\d+\w*)\b", statement))
    print(f"cells changed: {len(cells)}")
    for name in cells[:20]:
        print(f"  {name}")
    print(f"nets changed: {len(nets)}")
    for section, name in nets[:20]:
        print(f"  {name} ({section})")
    print(f"layers and vias in the changed nets: {' '.join(sorted(layers))}")
    failed = []
    if cells:
        failed.append(f"{len(cells)} cells changed")
    if ("nets", bit_net) not in nets:
        failed.append(f"the bit net {bit_net} did not change")
    if any(section != "nets" for section, _ in nets):
        failed.append("the supply nets changed")
    if failed:
        print("FAIL the bit change is not in metal alone: " + ", ".join(failed))
        return 1
    print("PASS the bit change moved no cell and changed only routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
