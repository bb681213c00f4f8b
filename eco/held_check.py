"""Held-route check: every net that the metal-only route held keeps exactly its wire.

The held route (metal_route_held.tcl) turns every net but the changed ones into a special net, and the
detailed router writes each of them back as an ordinary wire. In its near-marker rounds the router can
rip up and reroute such a net all the same (r31: 163 held nets rerouted around one marker). The changed
nets were then routed against wires that the real block does not have. This check compares each held
net's written-back wire, shape by shape, with its wire in the held route's input, and fails on any
difference, on a net missing from either database, and on an empty comparison. The one difference let
through is a patch that the router added to a held net and nothing else: the real block does not take it
(only the changed nets are spliced back), and the layout's rules check judges the block without it. Such
nets are listed.

    openroad -python -exit eco/held_check.py START.odb ROUTED.odb NETS.txt
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from collections import Counter  # noqa: E402

from metal_compare import load, wire_shapes  # noqa: E402

LISTED = 10


def main():
    if len(sys.argv) != 4:
        print("HELD CHECK FAIL: usage: held_check.py START.odb ROUTED.odb NETS.txt")
        sys.exit(1)
    start_path, routed_path, nets_path = sys.argv[1:]
    with open(nets_path) as names:
        changed = {line.strip() for line in names if line.strip()}
    if not changed:
        print(f"HELD CHECK FAIL: {nets_path} names no changed net")
        sys.exit(1)

    start = load(start_path)
    routed = load(routed_path)
    decoder = odb.dbWireDecoder()
    compared = 0
    differing = []
    patched = []
    missing = []
    for net in start.getNets():
        name = net.getName()
        if name in changed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        other = routed.findNet(name)
        if other is None:
            missing.append(name)
            continue
        before = wire_shapes(net.getWire(), decoder) if net.getWire() else Counter()
        patches = Counter()
        after = wire_shapes(other.getWire(), decoder, patches) if other.getWire() else Counter()
        compared += 1
        if before == after:
            continue
        added = after - before
        if not before - after and not added - patches:
            patched.append(f"{name} {' '.join(f'{shape[0]}:{shape[1]},{shape[2]},{shape[3]},{shape[4]}' for shape in added)}")
        else:
            differing.append(name)

    print(f"Held check: {compared} held nets compared, {len(differing)} with a changed wire, "
          f"{len(patched)} with patches added and nothing else, {len(missing)} missing from the routed copy")
    for line in sorted(patched):
        print(f"  patch added: {line}")
    for name in sorted(differing)[:LISTED]:
        print(f"  changed wire: {name}")
    for name in sorted(missing)[:LISTED]:
        print(f"  missing: {name}")
    if compared == 0 or differing or missing:
        print("HELD CHECK FAIL")
        sys.exit(1)
    print("HELD CHECK PASS")


main()
