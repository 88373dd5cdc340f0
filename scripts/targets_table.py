#!/usr/bin/env python3
"""Print the Vt mix and TT leakage of earlier releases beside a build's closed and recovered databases.

Usage: targets_table.py BUILD_FIGURES GRADE RELEASE_FIGURES...

Every file is the key = value output of scripts/targets.tcl on a recovered database, which
also holds the closed database's figures under keys ending in _closed. A release file names
its release in its first comment line ("# Release 1.0 (run 12): ..."). Releases before the
spare cells have no spare figures, so those rows show a dash for them.
"""

import re
import sys

ROWS = [
    ("Logic cells, no spares", "cells", "{:,.0f}", True),
    ("RVT (% of logic cells)", "rvt_pct", "{:.2f}", True),
    ("LVT (%)", "lvt_pct", "{:.2f}", True),
    ("SLVT (%)", "slvt_pct", "{:.2f}", True),
    ("Cell leakage at TT (uW)", "leakage_tt_cells_uw", "{:.3f}", True),
    ("SRAM leakage at TT (uW)", "leakage_tt_macros_uw", "{:.3f}", True),
    ("Total leakage at TT (uW)", "leakage_tt_uw", "{:.3f}", True),
    ("Spare cells", "spare_cells", "{:,.0f}", False),
    ("Spare RVT cells", "spare_rvt_cells", "{:,.0f}", False),
    ("Spare leakage at TT (uW)", "spare_leakage_tt_uw", "{:.3f}", False),
    ("Leakage with spares (uW)", "leakage_tt_with_spares_uw", "{:.3f}", False),
]
WIDTH = 14


def read_figures(path):
    figures = {}
    label = None
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                match = re.match(r"#\s*Release (\S+)", line)
                if label is None and match:
                    label = "release " + match.group(1)
                continue
            if "=" not in line:
                continue
            key, value = (part.strip() for part in line.split("=", 1))
            figures[key] = value
    return label, figures


def figure(figures, key, form, path, required):
    if key not in figures:
        if required:
            raise SystemExit(f"targets_table: FAIL {key} is missing from {path}")
        return "-"
    return form.format(float(figures[key]))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    build_path, grade, release_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sources = []
    for path in release_paths:
        label, figures = read_figures(path)
        if label is None:
            raise SystemExit(f"targets_table: FAIL {path} names no release in its first comment line")
        sources.append((label, figures, path, False))
    sources.append((grade, read_figures(build_path)[1], build_path, True))

    header = "".join(f"{label:^{2 * WIDTH}}" for label, _, _, _ in sources)
    print(f"targets: {'':<26}{header}".rstrip())
    print(f"targets: {'figure':<26}" + f"{'closed':>{WIDTH}}{'recovered':>{WIDTH}}" * len(sources))
    for label, key, form, always in ROWS:
        values = []
        for _, figures, path, build in sources:
            required = always or build
            values.append(figure(figures, key + "_closed", form, path, required))
            values.append(figure(figures, key, form, path, required))
        print(f"targets: {label:<26}" + "".join(f"{value:>{WIDTH}}" for value in values))


if __name__ == "__main__":
    main()
