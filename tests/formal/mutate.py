#!/usr/bin/env python3
# Mutant copy of one RTL module

import argparse
import pathlib
import re
import sys


def read_mutation(path):
    fields = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        key, _, value = text.partition(" ")
        if key not in ("file", "module", "line", "from", "to") or key in fields:
            sys.exit(f"mutate: {path}:{number}: unexpected '{key}'")
        fields[key] = value.strip()
    missing = {"file", "module", "line", "from", "to"} - fields.keys()
    if missing:
        sys.exit(f"mutate: {path}: missing {', '.join(sorted(missing))}")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    arguments = parser.parse_args()

    # Read the mutation and the RTL file
    mutation = read_mutation(arguments.mutation)
    source = arguments.root / mutation["file"]
    lines = source.read_text().splitlines(keepends=True)

    # Check the mutated line against the expected text
    index = int(mutation["line"]) - 1
    if index >= len(lines) or lines[index].strip() != mutation["from"]:
        found = lines[index].strip() if index < len(lines) else "end of file"
        sys.exit(f"mutate: {source}:{index + 1} reads '{found}', expected '{mutation['from']}'")
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutation["to"] + "\n"

    # Rename the module so that both copies can be read together
    module = mutation["module"]
    pattern = re.compile(rf"^module\s+{re.escape(module)}\b")
    headers = [n for n, text in enumerate(lines) if pattern.match(text)]
    if len(headers) != 1:
        sys.exit(f"mutate: {source} declares module {module} {len(headers)} times")
    lines[headers[0]] = pattern.sub(f"module {module}_mutant", lines[headers[0]])

    # Write the copy
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))
    print(f"mutate: {module}_mutant from {mutation['file']}:{index + 1}: "
          f"'{mutation['from']}' -> '{mutation['to']}'")


if __name__ == "__main__":
    main()
