#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the nets listed in a file (one name a line).

The ECO's skew stage moves clock loads to other nets, whose routed parasitics in the SPEF then miss those pins. The
ECO sessions time such nets on placement estimates until the nets are routed again. A listed net that the SPEF does
not hold is an error, so a name that does not match is never passed over.
usage: spef_drop.py IN.spef OUT.spef NETS
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, target, listed):
    with open(listed) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(source) as handle:
        lines = handle.readlines()
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0]] = plain(parts[1].strip())
    keys = set()
    for key, name in names.items():
        if name in wanted:
            keys.add(key)
    dropped = set()
    kept = []
    skipping = False
    for line in lines:
        if line.startswith("*D_NET "):
            key = line.split()[1]
            name = names.get(key, plain(key))
            if key in keys or name in wanted:
                skipping = True
                dropped.add(name)
                continue
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        kept.append(line)
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_drop: {len(missing)} listed nets have no parasitics in {source}: {' '.join(missing[:10])}")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"spef_drop: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
