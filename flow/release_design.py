"""Writes the design description of a release's source copy with paths from the project's root.

Sign-off runs from the project's root, so every source, bench file and data folder of the copy gets the
copy's folder in front, and each bench run reads its cases from the copy.
"""

import json
import sys


def main():
    arguments = sys.argv[1:]
    bench_from = None
    if len(arguments) == 3 and arguments[1] == "--bench-from":
        bench_from = arguments[2]
        arguments = arguments[:1]
    if len(arguments) != 1:
        sys.exit("usage: release_design.py SOURCE_FOLDER [--bench-from DESIGN_JSON]")
    folder = arguments[0].rstrip("/")
    with open(f"{folder}/design.json") as file:
        design = json.load(file)

    def moved(paths):
        return [f"{folder}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    if any("+cases=" in run for run in bench["plusargs"]):
        sys.exit("release_design: a bench run already names its cases")
    bench["plusargs"] = [f"{run} +cases={folder}/tests/cases" for run in bench["plusargs"]]

    # A release that runs an earlier release's testbench takes that release's bench entry whole.
    if bench_from is not None:
        with open(bench_from) as file:
            design["bench"] = json.load(file)["bench"]
    design["model"] = f"{folder}/{design['model']}"
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
