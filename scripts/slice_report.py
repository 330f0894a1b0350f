#!/usr/bin/env python3
# Slice displacement report

import argparse
import re
import sys
from pathlib import Path

from repo_paths import shown

UNITS = ("u_stat_array", "u_window_unit")
LIMIT_ROWS = 1.0


def plain(name):
    return name.replace("\\", "")


def read_sites(path):
    sites = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected instance, x, y and row")
        sites[plain(words[0])] = (float(words[1]), float(words[2]))
    return sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.MULTILINE)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    rows = sorted({int(match) for match in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, flags=re.MULTILINE)})
    if len(rows) < 2:
        raise ValueError(f"{path}: fewer than two rows")
    row_height = (rows[1] - rows[0]) / dbu
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        position = None
        if location:
            position = (int(location.group(2)) / dbu, int(location.group(3)) / dbu)
        cells[name] = (master, position)
    return cells, row_height


def main():
    parser = argparse.ArgumentParser(description="Distance of each slice register from its scripted site.")
    parser.add_argument("--sites", required=True, help="sites written by the slice placement")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after detailed placement")
    parser.add_argument("--out", help="file for the full table")
    args = parser.parse_args()

    print(f"slice_report: reading {shown(args.sites)} and {shown(args.def_file)}")
    try:
        sites = read_sites(args.sites)
        cells, row_height = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"slice_report: FAIL, {error}")
        return 1

    # Every flip-flop of the two units must have a site
    registers = sorted(name for name, (master, _) in cells.items()
                       if name.startswith(tuple(unit + sep for unit in UNITS for sep in "./"))
                       and re.match(r"(SDF|DFF)", master))
    problems = []
    if not sites:
        problems.append("the sites file is empty")
    if not registers:
        problems.append("the DEF has no flip-flops under " + " or ".join(UNITS))
    for name in registers:
        if name not in sites:
            problems.append(f"{name} has no scripted site")

    # Measure each register against its site
    table = []
    for name, (site_x, site_y) in sites.items():
        if name not in cells:
            problems.append(f"{name} is missing from the DEF")
            continue
        position = cells[name][1]
        if position is None:
            problems.append(f"{name} is not placed")
            continue
        rows_off = (abs(position[0] - site_x) + abs(position[1] - site_y)) / row_height
        table.append((rows_off, name, site_x, site_y, position[0], position[1]))
    table.sort(key=lambda row: (-row[0], row[1]))

    lines = [f"{'instance':<64} {'site x':>9} {'site y':>9} {'x':>9} {'y':>9} {'rows':>6}"]
    for rows_off, name, site_x, site_y, x, y in table:
        lines.append(f"{name:<64} {site_x:9.3f} {site_y:9.3f} {x:9.3f} {y:9.3f} {rows_off:6.2f}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"slice_report: table of {len(table)} register bits in {shown(args.out)}")
    else:
        print("\n".join(lines))

    # Judge
    over = [row for row in table if row[0] > LIMIT_ROWS]
    for rows_off, name, *_ in over[:20]:
        problems.append(f"{name} is {rows_off:.2f} rows from its site")
    if len(over) > 20:
        problems.append(f"and {len(over) - 20} more over {LIMIT_ROWS:g} row")
    if table:
        print(f"slice_report: {len(table)} register bits, worst {table[0][0]:.2f} rows ({table[0][1]}), "
              f"{len(over)} over {LIMIT_ROWS:g} row")
    for problem in problems:
        print(f"slice_report: {problem}")
    print("slice_report: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
