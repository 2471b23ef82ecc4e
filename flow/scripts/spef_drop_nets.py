"""Copy a SPEF without the nets named in a list, one name a line.

The ECO reads the extracted parasitics of the nets that it left alone and the global router's estimate of the nets
that it changed; a changed net must not keep the parasitics of its old wires. The name map stays whole. Names are
compared without their escapes, since the SPEF escapes the dots of a name that the database writes with escaped
brackets only. The script stops when a listed net that the SPEF holds is not dropped, or when a net block has no end.

usage: spef_drop_nets.py IN.spef NAMES.txt OUT.spef
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(source, names_file, target):
    with open(names_file) as names_input:
        names = {plain(line.strip()) for line in names_input if line.strip()}
    index_names = {}
    dropped = 0
    kept = 0
    with open(source) as spef, open(target, "w") as output:
        in_map = False
        skipping = False
        in_net = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.rstrip("\n").split(" ", 1)
                index_names[index] = plain(name)
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"spef_drop_nets: net block without *END before: {line.strip()}")
                in_net = True
                key = line.split()[1]
                skipping = index_names.get(key, plain(key)) in names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                output.write(line)
            if line.startswith("*END"):
                if not in_net:
                    sys.exit("spef_drop_nets: *END outside a net block")
                in_net = False
                skipping = False
        if in_net:
            sys.exit("spef_drop_nets: the last net block has no *END")
    present = names & set(index_names.values())
    if dropped != len(present):
        sys.exit(f"spef_drop_nets: {len(present)} listed nets in the name map, {dropped} dropped")
    print(f"spef_drop_nets: {dropped} of {len(names)} listed nets dropped ({len(names) - len(present)} not in the "
          f"SPEF), {kept} kept")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
