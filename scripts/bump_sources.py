"""Supply points of the [power] table in signoff/lahore_iommu.toml.

The die's bumps stand on a 50 um grid for each rail (the first VDD bump centred at 25, 25 um, the first VSS bump at
50, 50 um) and are 16 um wide. Each bump feeds the M9 straps of its rail whose centre lies under it, at the bump's
centre and 8 um either side along the strap, inside the die. The straps' first centres and pitch follow
flow/pdn.tcl's M9 stripes.

    python3 scripts/bump_sources.py VSS_FIRST VDD_FIRST PITCH            prints the table's lines
    python3 scripts/bump_sources.py VSS_FIRST VDD_FIRST PITCH --check TOML   exits 1 unless the table matches
"""
import argparse
import sys
import tomllib

DIE = (241.056, 151.470)
FIRST_BUMP = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
BUMP_PITCH = 50.0
HALF_BUMP = 8.0


def strap_centres(first, pitch):
    centres = []
    x = first
    while x < DIE[0]:
        centres.append(round(x, 3))
        x += pitch
    return centres


def points(rail, centres):
    result = []
    bump_x, first_y = FIRST_BUMP[rail]
    while bump_x < DIE[0]:
        bump_y = first_y
        while bump_y < DIE[1]:
            for x in centres:
                if bump_x - HALF_BUMP <= x <= bump_x + HALF_BUMP:
                    for y in (bump_y - HALF_BUMP, bump_y, bump_y + HALF_BUMP):
                        if 0.0 <= y <= DIE[1]:
                            result.append(["M9", x, y])
            bump_y += BUMP_PITCH
        bump_x += BUMP_PITCH
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("vss_first", type=float, help="centre of the first VSS strap on M9, um")
    parser.add_argument("vdd_first", type=float, help="centre of the first VDD strap on M9, um")
    parser.add_argument("pitch", type=float, help="M9 strap pitch, um")
    parser.add_argument("--check", help="configuration whose [power] table must match")
    arguments = parser.parse_args()
    table = {
        "VDD": points("VDD", strap_centres(arguments.vdd_first, arguments.pitch)),
        "VSS": points("VSS", strap_centres(arguments.vss_first, arguments.pitch)),
    }
    if arguments.check:
        with open(arguments.check, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        status = 0
        for rail in ("VDD", "VSS"):
            same = sorted(map(tuple, table[rail])) == sorted(map(tuple, sources[rail]))
            print(f"{rail}: {len(table[rail])} points, table {len(sources[rail])}, {'match' if same else 'MISMATCH'}")
            status |= 0 if same else 1
        sys.exit(status)
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        line = " "
        for layer, x, y in table[rail]:
            item = f' ["{layer}", {x}, {y}],'
            if len(line) + len(item) > 116:
                print(line)
                line = " "
            line += item
        print(line)
        print("]")


if __name__ == "__main__":
    main()
