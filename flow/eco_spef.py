"""Parasitics of the frozen nets that an ECO leaves alone.

The ECO stage times its new logic on placement estimates, but the frozen nets keep their extracted wires, so it
reads the frozen level's SPEF again without the nets whose pins the patch changed (those keep their estimates).

usage: eco_spef.py FROZEN_SPEF TOUCHED_NETS OUT_SPEF
TOUCHED_NETS holds one net name a line, as the database spells it.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    spef_path, touched_path, out_path = sys.argv[1:4]
    touched = {plain(line.strip()) for line in open(touched_path) if line.strip()}
    names = {}
    kept = dropped = 0
    with open(spef_path) as spef, open(out_path, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                name = names.get(token, plain(token))
                skipping = name in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = touched - set(names.values())
    print(f"eco_spef: {kept} nets kept, {dropped} touched nets left to estimates, {len(missing)} touched nets not in the SPEF")
    if kept == 0:
        sys.exit("eco_spef: no net kept")


if __name__ == "__main__":
    main()
