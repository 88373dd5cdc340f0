#!/usr/bin/env python3
"""Write an SDC file with every relative 'source' of another constraints file expanded in place.

The flow copies its SDC file into the results folder before reading it, and the hand-off views
are read from a folder of their own, so neither may depend on a file beside the original. Only
lines of the form 'source [file join [file dirname [info script]] NAME]' are expanded; any other
'source' stays as written. The output is rewritten only when its content changes, so that make
does not rebuild what depends on it.

Usage: flatten_sdc.py INPUT OUTPUT
"""

import pathlib
import re
import sys

RELATIVE_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def flatten(path, seen=()):
    """Return the text of path with its relative sources expanded."""
    path = path.resolve()
    if path in seen:
        raise SystemExit(f"flatten_sdc: FAIL {path} sources itself")
    if not path.is_file():
        raise SystemExit(f"flatten_sdc: FAIL {path} is missing")
    lines = []
    for line in path.read_text().splitlines():
        match = RELATIVE_SOURCE.match(line)
        if match:
            child = path.parent / match.group(1)
            lines.append(f"# from {child.name}")
            lines.append(flatten(child, seen + (path,)).rstrip("\n"))
            lines.append(f"# end of {child.name}")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = f"# Written by scripts/flatten_sdc.py from {source.name}; edit that file, not this one\n" + flatten(source)
    if target.is_file() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


if __name__ == "__main__":
    main()
