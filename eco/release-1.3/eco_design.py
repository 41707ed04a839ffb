#!/usr/bin/env python3
"""Design description of the patched copy of the sources."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--rtl-from", help="take the RTL from this folder instead, and print the result")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Lead every source path into the copy
    def moved(path, folder):
        if path.startswith(args.copy + "/"):
            path = path[len(args.copy) + 1:]
        return path if folder == "." else f"{folder}/{path}"

    rtl_folder = args.rtl_from or args.copy
    design["files"] = [moved(path, rtl_folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], args.copy)

    text = json.dumps(design, indent=2) + "\n"
    if args.rtl_from:
        sys.stdout.write(text)
    else:
        with open(args.design, "w") as handle:
            handle.write(text)
        print(f"eco: {args.design} reads {len(design['files'])} RTL files and "
              f"{len(design['bench']['files'])} bench files from {args.copy}")


if __name__ == "__main__":
    main()
