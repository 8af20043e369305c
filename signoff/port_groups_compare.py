#!/usr/bin/env python3
import sys
from pathlib import Path


def read_groups(folder):
    # {(position, ports): {side: slack}} from the SS and FF tables of one flat run
    slacks = {}
    for corner in ("SS", "FF"):
        path = Path(folder) / corner / "port_groups.tsv"
        if not path.is_file():
            raise SystemExit(f"port groups: no {path}")
        lines = path.read_text().splitlines()
        sides = lines[0].lstrip("# ").split()[3:]
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 3 + len(sides):
                raise SystemExit(f"port groups: unreadable line in {path}: {line}")
            row = slacks.setdefault((fields[0], fields[1]), {"direction": fields[2]})
            for side, value in zip(sides, fields[3:]):
                row[f"{side} {corner}"] = value
    return slacks


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: port_groups_compare.py BEFORE_FOLDER BEFORE_NAME AFTER_FOLDER AFTER_NAME")
    before, after = read_groups(sys.argv[1]), read_groups(sys.argv[3])
    if set(before) != set(after):
        raise SystemExit("port groups: the two runs have different groups or positions")
    columns = ("setup SS", "hold SS", "hold FF")
    worst = {}
    print(f"Worst slack in ps through each bank port group at each position, flat: {sys.argv[2]} -> {sys.argv[4]}")
    print(f"{'position':8s} {'ports':45s} {'dir':3s} " + " ".join(f"{column:>17s}" for column in columns))
    for key in sorted(before, key=lambda item: (item[0], list(before).index(item))):
        cells = []
        for column in columns:
            old, new = before[key].get(column, "-"), after[key].get(column, "-")
            cells.append(f"{old:>7s} -> {new:>7s}")
            if new != "-":
                value = float(new)
                if column not in worst or value < worst[column][0]:
                    worst[column] = (value, key)
        print(f"{key[0]:8s} {key[1][:45]:45s} {before[key]['direction'][:3]:3s} " + " ".join(cells))
    for column in columns:
        if column in worst:
            value, (position, ports) = worst[column]
            print(f"worst {column} after: {value:.1f} ps at {position} {ports}")
    if any(value < 0 for value, _ in worst.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
