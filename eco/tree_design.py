#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched copy, relative to the repository root")
    args = parser.parse_args()

    tree = pathlib.PurePosixPath(args.tree)
    path = pathlib.Path(args.tree) / "design.json"
    if tree.is_absolute() or not path.is_file():
        sys.exit(f"tree_design: {args.tree} is not a copy below the repository root")
    design = json.loads(path.read_text())

    # prefix every file of the design, the bench and the model with the copy's folder
    design["files"] = [str(tree / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(tree / name) for name in bench["files"]]
    bench["data"] = [str(tree / name) for name in bench["data"]]
    design["model"] = str(tree / design["model"])

    # the bench opens its cases relative to the repository root
    cases = f"+cases={tree / 'tests' / 'cases'}/"
    bench["plusargs"] = [f"{line} {cases}" for line in bench["plusargs"]]

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"tree_design: {path} points at {tree}")


if __name__ == "__main__":
    main()
