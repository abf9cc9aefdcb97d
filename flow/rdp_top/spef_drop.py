"""Copies a SPEF without the D_NET sections of the nets listed in a file, one name a line.

The post-route ECO (eco.tcl) reads sign-off's SPEF of the routed top in every session. A net whose pins have
changed since then keeps its old RC network there, which does not reach a new pin: such a pin then reads no
wire at all (run 017: a clock leaf buffer 74 um away). Dropped from the SPEF, those nets keep the placement
estimate that the session made before reading it.

usage: spef_drop.py IN.spef OUT.spef NETS.txt
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, target, listing):
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    indices = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                if plain(name) in wanted:
                    indices.add(index)
            elif line.startswith("*D_NET "):
                net = line.split()[1]
                if net in indices or plain(net) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            out.write(line)
    if skipping:
        sys.exit(f"spef_drop.py: {source} ends inside a dropped D_NET section")
    missing = len(wanted) - dropped
    print(f"spef_drop.py: {dropped} of {len(wanted)} listed nets dropped from {source}"
          + (f", {missing} not in it" if missing else ""))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
