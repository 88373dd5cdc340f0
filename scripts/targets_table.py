#!/usr/bin/env python3
"""Print the Vt mix and TT leakage of release 1.0 beside a build's closed and recovered databases.

Usage: targets_table.py RELEASE_FIGURES BUILD_FIGURES [GRADE]

Both files are the key = value output of scripts/targets.tcl on a recovered database, which
also holds the closed database's figures under keys ending in _closed.
"""

import sys

ROWS = [
    ("Logic cells", "cells", "{:,.0f}"),
    ("RVT (% of logic cells)", "rvt_pct", "{:.2f}"),
    ("LVT (%)", "lvt_pct", "{:.2f}"),
    ("SLVT (%)", "slvt_pct", "{:.2f}"),
    ("Cell leakage at TT (uW)", "leakage_tt_cells_uw", "{:.3f}"),
    ("SRAM leakage at TT (uW)", "leakage_tt_macros_uw", "{:.3f}"),
    ("Total leakage at TT (uW)", "leakage_tt_uw", "{:.3f}"),
]


def read_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            if "=" not in line or line.startswith("#"):
                continue
            key, value = (part.strip() for part in line.split("=", 1))
            figures[key] = value
    return figures


def figure(figures, key, form, path):
    if key not in figures:
        raise SystemExit(f"targets_table: FAIL {key} is missing from {path}")
    return form.format(float(figures[key]))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    release_path, build_path = sys.argv[1], sys.argv[2]
    grade = sys.argv[3] if len(sys.argv) == 4 else "this build"
    release, build = read_figures(release_path), read_figures(build_path)
    columns = ["release 1.0 closed", "release 1.0 recovered", f"{grade} closed", f"{grade} recovered"]
    print(f"targets: {'figure':<26}" + "".join(f"{name:>24}" for name in columns))
    for label, key, form in ROWS:
        values = [
            figure(release, key + "_closed", form, release_path),
            figure(release, key, form, release_path),
            figure(build, key + "_closed", form, build_path),
            figure(build, key, form, build_path),
        ]
        print(f"targets: {label:<26}" + "".join(f"{value:>24}" for value in values))


if __name__ == "__main__":
    main()
