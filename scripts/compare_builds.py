"""Usage: python3 scripts/compare_builds.py BUILD_A BUILD_B [LEVEL ...]

Compares every stage's output of two build folders by SHA-256 and fails on
any file that differs or is missing in either."""

import hashlib
import os
import sys

STAGES = {
    "periyar_slice": [
        "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_scan.odb", "5_place.odb", "6_cts.odb",
        "7_groute.odb", "8_route.odb", "9_eco.odb", "6_final.odb", "6_final.def", "6_final.v",
        "6_final.spef", "6_final.gds", "periyar_slice.lef", "periyar_slice_ss.lib",
        "periyar_slice_tt.lib", "periyar_slice_ff.lib", "reports/clock_ss.txt", "reports/clock_ff.txt",
    ],
    "periyar_top": [
        "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_scan.odb", "5_place.odb", "6_cts.odb",
        "7_groute.odb", "8_route.odb", "9_eco.odb", "6_final.odb", "6_final.def", "6_final.v",
        "6_final.spef", "6_final.gds",
    ],
}


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    first, second = sys.argv[1:3]
    levels = sys.argv[3:] or list(STAGES)
    differ = 0
    print(f"{'file':36} {'first':16} {'second':16} result")
    for level in levels:
        if level not in STAGES:
            print(f"unknown level {level}")
            sys.exit(2)
        for name in STAGES[level]:
            sums = []
            for root in (first, second):
                path = os.path.join(root, level, name)
                sums.append(digest(path)[:16] if os.path.isfile(path) else "missing")
            result = "equal" if sums[0] == sums[1] and "missing" not in sums else "DIFFERS"
            differ += result != "equal"
            print(f"{level + '/' + name:36} {sums[0]:16} {sums[1]:16} {result}")
    print(f"{differ} files differ or are missing")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
