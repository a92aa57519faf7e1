#!/usr/bin/env python3
"""Print a level's RTL files: those of its design JSON, else the globs given.

With --hardened BLOCK.json, the files that only the hardened block needs are
left out: its own top, and every file of it that the remaining files neither
include nor name a module or package of. The block then comes from its Liberty
view.
"""
import argparse
import glob
import json
import os
import re
import sys

DEFINITION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.M)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)


def names_defined(path):
    with open(path) as handle:
        return DEFINITION.findall(handle.read())


def without_block(files, block_json):
    with open(block_json) as handle:
        block = json.load(handle)
    block_files = set(block["files"])
    own = [path for path in files if path not in block_files]
    text = ""
    for path in own:
        with open(path) as handle:
            text += handle.read()
    included = {os.path.basename(name) for name in INCLUDE.findall(text)}
    kept = []
    for path in files:
        if path in block_files and os.path.basename(path) not in included:
            names = names_defined(path)
            if block["top"] in names:
                continue
            if not any(re.search(rf"\b{name}\b", text) for name in names):
                continue
        kept.append(path)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("patterns", nargs="*")
    parser.add_argument("--hardened")
    args = parser.parse_args()
    if os.path.exists(args.design):
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    else:
        files = []
        for pattern in args.patterns:
            for path in sorted(glob.glob(pattern)):
                if path not in files:
                    files.append(path)
    if args.hardened:
        files = without_block(files, args.hardened)
    if not files:
        sys.exit(f"rtl_files: no RTL for {args.design}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
