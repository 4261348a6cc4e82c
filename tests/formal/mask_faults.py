#!/usr/bin/env python3
"""Planted faults in the wait masks"""

import pathlib
import sys

# A new AR head that keeps waiting for a write granted at its load, and
# master 6's offered AW group read with bit 2 set against an offered AR
FAULTS = {
    "mask_fault": (
        "write_mask[m] <= aw_valid & ~aw_pop & ar_next_match[m];",
        "write_mask[m] <= aw_valid & ar_next_match[m];",
    ),
    "mask_survivor": (
        "aw_next_slave[j], aw_next_line[j], aw_next_group[j], aw_next_window[j], m == j);\n"
        "      assign aw_next_match",
        "aw_next_slave[j], aw_next_line[j], (j == 6) ? (aw_next_group[j] | 4'b0100) : aw_next_group[j],\n"
        "                                                aw_next_window[j], m == j);\n"
        "      assign aw_next_match",
    ),
}


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    build = pathlib.Path(sys.argv[2])
    for name, (original, planted) in FAULTS.items():
        if source.count(original) != 1:
            sys.exit(f"mask_faults: the text for {name} is not found exactly once in {sys.argv[1]}")
        folder = build / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "xbar_alias_masks.sv").write_text(source.replace(original, planted))
        print(f"mask_faults: wrote {folder / 'xbar_alias_masks.sv'}")


if __name__ == "__main__":
    main()
