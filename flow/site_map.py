#!/usr/bin/env python3
"""Site-table map of the register ring."""

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import ora_model  # noqa: E402

FIELDS = ["site", "row", "column", "threshold_word", "sum_word", "bits", "target_map_word", "occ_map_word", "occ_bit"]
HALF_BITS = ["15:0", "31:16"]


def register_bases(package):
    """Word addresses of the register map, as the RTL's package declares them."""
    text = package.read_text()
    bases = {name: int(value.replace("_", ""), 16)
             for name, value in re.findall(r"ADDR_(\w+)\s*=\s*16'h([0-9A-Fa-f_]+)", text)}
    missing = {"THRESHOLD", "SUM", "TARGET_MAP", "OCC_MAP"} - set(bases)
    if missing:
        sys.exit(f"site map: {package} declares no address for {', '.join(sorted(missing))}")
    return bases


def site_registers(row, column, bases):
    """Words and bits of one site."""
    # Number the site as the model numbers its sums and thresholds
    site = row * ora_model.GRID + column
    word, half = divmod(site, 2)

    # Find the map word and bit from the model's own map of the one site
    site_map = ora_model.map_from_sites([(row, column)])
    map_word = next(index for index, value in enumerate(site_map) if value)
    map_bit = site_map[map_word].bit_length() - 1
    assert ora_model.map_bit(site_map, row, column) == 1

    return {
        "site": site, "row": row, "column": column,
        "threshold_word": f"0x{bases['THRESHOLD'] + word:04X}", "sum_word": f"0x{bases['SUM'] + word:04X}",
        "bits": HALF_BITS[half],
        "target_map_word": f"0x{bases['TARGET_MAP'] + map_word:04X}", "occ_map_word": f"0x{bases['OCC_MAP'] + map_word:04X}",
        "occ_bit": map_bit,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--package", default=str(ROOT / "rtl" / "ora_pkg.sv"))
    args = parser.parse_args()
    bases = register_bases(Path(args.package))
    rows = [site_registers(row, column, bases) for row in range(ora_model.GRID) for column in range(ora_model.GRID)]

    # Keep each table inside its own range, one half word a site
    table_words = (bases["SUM"] - bases["THRESHOLD"])
    halves = {(row["threshold_word"], row["bits"]) for row in rows}
    if len(halves) != ora_model.SITES or max(int(row["threshold_word"], 16) for row in rows) >= bases["THRESHOLD"] + table_words:
        sys.exit("site map: the sites do not fill the THRESHOLD table one half word each")

    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    last = rows[-1]
    print(f"site map: {len(rows)} sites, THRESHOLD {rows[0]['threshold_word']} to {last['threshold_word']}, "
          f"SUM {rows[0]['sum_word']} to {last['sum_word']}, OCC_MAP {rows[0]['occ_map_word']} to {last['occ_map_word']}")


if __name__ == "__main__":
    main()
