"""Copy a SPEF without the nets named in a list, one name a line, and with those nets' blocks from an estimate.

The ECO reads the extracted parasitics of the nets that it left alone and the placement estimate of the nets that it
changed; a changed net must not keep the parasitics of its old wires. A second read_spef replaces the first one's
parasitics, and a net missing from the only SPEF read has no wire at all, so both kinds go into one file: the
extraction with the listed nets dropped, then the listed nets' blocks from the SPEF that estimate_parasitics writes,
their values converted to the extraction's units. The name map stays whole, and the estimate's blocks keep the names
that it writes in full. Names are compared without their escapes, since the SPEF escapes the dots of a name that the
database writes with escaped brackets only. The script stops when a listed net that the extraction holds is not
dropped, when a listed net is in neither file, or when a net block has no end.

usage: spef_drop_nets.py EXTRACTED.spef NAMES.txt ESTIMATE.spef OUT.spef
"""

import sys

SCALE = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                found[key] = float(value) * SCALE[unit.upper()]
            if line.startswith("*D_NET") or len(found) == 2:
                break
    if len(found) != 2:
        sys.exit(f"spef_drop_nets: no *C_UNIT and *R_UNIT in the header of {path}")
    return found["*C_UNIT"], found["*R_UNIT"]


def blocks(spef, index_names=None):
    """Yield (net name, lines) for each net block; with index_names, fill the name map on the way."""
    in_map = False
    block = None
    name = None
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*D_NET"):
            in_map = False
        elif in_map and index_names is not None and line.startswith("*") and " " in line:
            index, mapped = line.rstrip("\n").split(" ", 1)
            index_names[index] = plain(mapped)
        if line.startswith("*D_NET"):
            if block is not None:
                sys.exit(f"spef_drop_nets: net block without *END before: {line.strip()}")
            key = line.split()[1]
            name = (index_names or {}).get(key, plain(key))
            block = []
        if block is None:
            if line.startswith("*END"):
                sys.exit("spef_drop_nets: *END outside a net block")
            yield None, [line]
            continue
        block.append(line)
        if line.startswith("*END"):
            yield name, block
            block = None
    if block is not None:
        sys.exit("spef_drop_nets: the last net block has no *END")


def converted(lines, cap_factor, res_factor):
    """The block's values in the extraction's units: the total on *D_NET and the last field of *CAP and *RES lines."""
    result = []
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * cap_factor:.6g}"
            line = " ".join(fields) + "\n"
        elif line.startswith("*"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            factor = cap_factor if section == "*CAP" else res_factor
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        result.append(line)
    return result


def main(extracted, names_file, estimate, target):
    with open(names_file) as names_input:
        names = {plain(line.strip()) for line in names_input if line.strip()}
    cap_extracted, res_extracted = units(extracted)
    cap_estimate, res_estimate = units(estimate)
    index_names = {}
    dropped = 0
    kept = 0
    with open(extracted) as spef, open(target, "w") as output:
        for name, lines in blocks(spef, index_names):
            if name is None:
                output.writelines(lines)
            elif name in names:
                dropped += 1
            else:
                kept += 1
                output.writelines(lines)
        present = names & set(index_names.values())
        if dropped != len(present):
            sys.exit(f"spef_drop_nets: {len(present)} listed nets in the name map, {dropped} dropped")
        estimated = set()
        with open(estimate) as spef:
            for name, lines in blocks(spef):
                if name is not None and name in names:
                    estimated.add(name)
                    output.writelines(converted(lines, cap_estimate / cap_extracted, res_estimate / res_extracted))
    missing = names - estimated - present
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} listed nets in neither file, such as {sorted(missing)[0]}")
    print(f"spef_drop_nets: {dropped} of {len(names)} listed nets dropped, {kept} kept, {len(estimated)} listed nets "
          f"from the estimate")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
