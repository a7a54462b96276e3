#!/usr/bin/env python3
"""Copy a SPEF with the ECO skew stage's moves spliced into its routed parasitics.

The skew stage takes a delay stage R out of the clock tree and moves its one load L to R's input net. This copy keeps
the routed parasitics of that input net, with R's input pin replaced by L's pin at the same node, and leaves out the
net that R drove, which is empty now. The input net's other loads so keep their routed arrivals, and L gets the
routed wire up to where R stood; the few microns of wire from R to L are left out. A move whose nets or pins the
SPEF does not hold is an error, so a name that does not match is never passed over.

usage: spef_splice.py IN.spef OUT.spef MOVES
MOVES: one move a line, "kept_net removed_net removed_cell removed_pin load_cell load_pin load_master".
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, target, moves_file):
    moves = []
    with open(moves_file) as handle:
        for line in handle:
            if line.strip():
                fields = line.split()
                if len(fields) != 7:
                    sys.exit(f"spef_splice: a move needs 7 fields: {line.strip()}")
                moves.append([plain(field) for field in fields])
    with open(source) as handle:
        lines = handle.readlines()
    index = {}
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
                index.setdefault(plain(parts[1].strip()), parts[0])

    def key(name):
        if name not in index:
            sys.exit(f"spef_splice: {name} is not in the name map of {source}")
        return index[name]

    # For each kept net, the pin tokens to replace and the cell names that go with them.
    splices = {}
    dropped = set()
    for kept, removed, cell, pin, load, load_pin, load_master in moves:
        old = f"{key(cell)}:{pin}"
        new = f"{key(load)}:{load_pin}"
        splices.setdefault(key(kept), []).append((old, new, load_master))
        dropped.add(key(removed))

    output = []
    done = set()
    removed_seen = set()
    current = None
    skipping = False
    for line in lines:
        if line.startswith("*D_NET "):
            net = line.split()[1]
            skipping = net in dropped
            if skipping:
                removed_seen.add(net)
                continue
            current = net if net in splices else None
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if current is not None:
            for old, new, master in splices[current]:
                tokens = line.split()
                if old in tokens:
                    if line.startswith("*I "):
                        tokens = [new if token == old else token for token in tokens]
                        if "*D" in tokens:
                            tokens[tokens.index("*D") + 1] = master
                        line = " ".join(tokens) + "\n"
                        done.add((current, old))
                    else:
                        line = " ".join(new if token == old else token for token in tokens) + "\n"
            if line.startswith("*END"):
                current = None
        output.append(line)
    missing = [f"{net} {old}" for net, items in splices.items() for old, _, _ in items if (net, old) not in done]
    if missing:
        sys.exit(f"spef_splice: {len(missing)} moved pins are not on their input nets in {source}: {' '.join(missing[:5])}")
    if removed_seen != dropped:
        sys.exit(f"spef_splice: {len(dropped - removed_seen)} removed nets have no parasitics in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"spef_splice: {len(moves)} moves spliced into {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
