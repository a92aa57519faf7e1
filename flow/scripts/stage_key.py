#!/usr/bin/env python3
"""Write a stage's input key, touching the file only when the key changes.

Arguments after the key file are files, FILE:SECTION for one section of a
settings file (the lines from '# SECTION' to the next capitalised section
comment), or =TEXT for a literal setting. Paths are named relative to the
folder that the caller runs in (the checkout), and a key changes only when a
named input's content changes.
"""
import hashlib
import os
import re
import sys

SECTION = re.compile(r"^# [A-Z][A-Z0-9 ]*$")


def section(path, name):
    lines, inside = [], False
    with open(path) as handle:
        for line in handle:
            if SECTION.match(line.rstrip("\n")):
                inside = line.strip() == f"# {name}"
            if inside:
                lines.append(line)
    if not lines:
        sys.exit(f"stage_key: no section '{name}' in {path}")
    return "".join(lines).rstrip("\n").encode()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_key.py KEY_FILE INPUT...")
    key_file, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for item in inputs:
        if item.startswith("="):
            data = item.encode()
        elif ":" in item and not os.path.exists(item):
            path, name = item.rsplit(":", 1)
            data = section(path, name)
        else:
            with open(item, "rb") as handle:
                data = handle.read()
        # A path is named from the checkout (the caller's folder), so that a
        # key does not change when the checkout or its build folder moves.
        name = item if item.startswith("=") else os.path.relpath(item)
        digest.update(name.encode() + b"\0" + hashlib.sha256(data).digest())
    key = digest.hexdigest() + "\n"
    try:
        with open(key_file) as handle:
            if handle.read() == key:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(os.path.abspath(key_file)), exist_ok=True)
    with open(key_file, "w") as handle:
        handle.write(key)


if __name__ == "__main__":
    main()
