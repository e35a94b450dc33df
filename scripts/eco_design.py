#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Points the paths of a design description that was copied with its sources into "
                    "the build folder at that copy. Paths stay relative to the project root.")
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    prefix = args.prefix.rstrip("/") + "/"
    copy = os.path.dirname(os.path.abspath(args.design))
    moved = []

    def rebase(path):
        if os.path.isabs(path) or path.startswith("$"):
            sys.exit(f"{args.design}: {path} does not lie in the project")
        moved.append(path)
        return prefix + path

    # PATHS
    for key in ("files", "inc"):
        design[key] = [rebase(path) for path in design.get(key, [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = rebase(design[key])
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [rebase(path) for path in bench[key]]

    # A path that names nothing in the copy fails here, so that no check falls back on the base
    # files. The copy may still lie in a folder of its own until it is moved to the prefix.
    missing = [path for path in moved if not glob.glob(os.path.join(copy, path))]
    if missing:
        sys.exit(f"{args.design}: not in the copy: {' '.join(missing)}")

    with open(args.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{args.design}: {len(moved)} paths under {prefix}")


if __name__ == "__main__":
    main()
