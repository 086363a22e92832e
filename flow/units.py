#!/usr/bin/env python3
"""Print "module instance" for each module instantiated in a top module's RTL."""

import argparse
import glob
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--find", help="list every instance path of this module instead")
    args = parser.parse_args()

    bodies = {}
    for path in glob.glob(f"{args.rtl_dir}/**/*.sv", recursive=True):
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    if args.top not in bodies:
        sys.exit(f"units: module {args.top} not found under {args.rtl_dir}")

    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    pattern = re.compile(r"\b(\w+)\s*" + parameters + r"(\w+)\s*\(")

    def children(module):
        for match in pattern.finditer(bodies[module]):
            child, instance = match.groups()
            if child in bodies and child != module:
                yield child, instance

    if not args.find:
        for module, instance in children(args.top):
            print(module, instance)
        return

    def walk(module, path):
        for child, instance in children(module):
            if child == args.find:
                print(child, ".".join(path + [instance]))
            else:
                walk(child, path + [instance])

    walk(args.top, [])


if __name__ == "__main__":
    main()
