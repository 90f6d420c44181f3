#!/usr/bin/env python3
"""Writes revision B's design description from revision A's, for the patched copy of the sources."""

import argparse
import json

# runs that only revision B's bench has
RUNS = ["+test=spacing", "+test=alpha"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/, model/ and tb/")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    def moved(path):
        if path.split("/")[0] in ("rtl", "model", "tb"):
            return f"{args.root}/{path}"
        return path

    with open(args.source) as file:
        design = json.load(file)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    bench["plusargs"] += [run for run in RUNS if run not in bench["plusargs"]]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
