# ============================================================================
# compare_leaves.py
# Clock leaf tables of several databases side by side
# ============================================================================
"""Reads the tables of flow/clock_leaves.tcl, given as NAME=FILE, and prints
leaves, sinks a leaf and the share of leaves above the slew aim for each
class of leaf: all, by tile, gated or not, near an SRAM, a signal pin or a
spare flop, and by row use around the driver."""

import csv
import sys

SLEW_AIM_PS = 32.6
NEAR_UM = 10.0
ROW_USE_BINS = [(0.0, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 9.9)]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"compare_leaves: {path} holds no leaf")
    return rows


def near(row, column):
    return row[column] != "" and float(row[column]) <= NEAR_UM


def classes(rows):
    tiles = sorted({row["tile"] for row in rows})
    result = [("all", lambda row: True)]
    result += [(f"tile {tile}", lambda row, tile=tile: row["tile"] == tile) for tile in tiles]
    result += [
        ("gated", lambda row: row["gated"] == "1"),
        ("ungated", lambda row: row["gated"] == "0"),
        (f"SRAM within {NEAR_UM:g} um", lambda row: near(row, "sram_um")),
        (f"pin within {NEAR_UM:g} um", lambda row: near(row, "pin_um")),
        (f"spare flop within {NEAR_UM:g} um", lambda row: near(row, "spare_um")),
    ]
    for low, high in ROW_USE_BINS:
        result.append((f"row use {low:.1f} to {high:.1f}",
                       lambda row, low=low, high=high: low <= float(row["row_use"]) < high))
    return result


def figures(rows):
    if not rows:
        return "-", "-", "-"
    sinks = sum(int(row["sinks"]) for row in rows)
    eased = sum(float(row["slew_ps"]) > SLEW_AIM_PS + 0.5 for row in rows)
    return str(len(rows)), f"{sinks / len(rows):.1f}", f"{100.0 * eased / len(rows):.0f}%"


def main(arguments):
    if len(arguments) < 1 or any("=" not in argument for argument in arguments):
        sys.exit("usage: compare_leaves.py NAME=TABLE ...")
    tables = [(name, read_table(path)) for name, path in (a.split("=", 1) for a in arguments)]
    names = set()
    for _, rows in tables:
        names.update(label for label, _ in classes(rows))
    order = [label for label, _ in classes(tables[0][1])]
    order += sorted(names - set(order))
    header = f"{'class':<28}" + "".join(f"{name + ' leaves':>14}{'sinks/leaf':>11}{'eased':>7}" for name, _ in tables)
    print(f"Leaves above the slew aim of {SLEW_AIM_PS} ps count as eased.")
    print(header)
    for label in order:
        line = f"{label:<28}"
        for _, rows in tables:
            test = dict(classes(rows)).get(label, lambda row: False)
            count, per_leaf, eased = figures([row for row in rows if test(row)])
            line += f"{count:>14}{per_leaf:>11}{eased:>7}"
        print(line)


if __name__ == "__main__":
    main(sys.argv[1:])
