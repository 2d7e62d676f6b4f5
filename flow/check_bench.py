"""Holds the bench that a release's sign-off reads to release 1.2's, built from locked files alone.

The bench entry of the release's design description must equal that of release 1.2's, and every file that
it names (sources, include folders, data folders and the cases of each run) must equal the same file in a
copy made from the locked testbench, model and tests with the ECO test patches applied.
"""

import argparse
import filecmp
import json
import os
import re
import sys


def named_paths(bench):
    paths = list(bench["files"]) + list(bench["inc"]) + list(bench["data"])
    for run in bench["plusargs"]:
        paths += re.findall(r"\+cases=(\S+)", run)
    return paths


def files_under(path):
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        return None
    found = []
    for folder, _, names in os.walk(path):
        found += [os.path.join(folder, name) for name in names]
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description whose bench is checked")
    parser.add_argument("--reference", required=True, help="release 1.2's design description")
    parser.add_argument("--source", required=True, help="release 1.2's source copy, which the paths name")
    parser.add_argument("--locked", required=True, help="copy made from the locked files alone")
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        bench = json.load(file)["bench"]
    with open(arguments.reference) as file:
        reference = json.load(file)["bench"]

    failures = []
    for key in sorted(set(bench) | set(reference)):
        if bench.get(key) != reference.get(key):
            failures.append(f"bench entry '{key}' differs from release 1.2's")

    source = arguments.source.rstrip("/") + "/"
    checked = 0
    for path in named_paths(bench):
        if not path.startswith(source):
            failures.append(f"{path} lies outside {source}")
            continue
        files = files_under(path)
        if files is None:
            failures.append(f"{path} does not exist")
            continue
        for name in files:
            locked = os.path.join(arguments.locked, name[len(source):])
            if not os.path.isfile(locked):
                failures.append(f"{name} has no locked counterpart")
            elif not filecmp.cmp(name, locked, shallow=False):
                failures.append(f"{name} differs from the locked copy")
            checked += 1

    for failure in failures:
        print(f"check-bench: {failure}")
    if failures or checked == 0:
        print(f"check-bench: FAIL, {len(failures)} faults in {checked} files")
        sys.exit(1)
    print(f"check-bench: PASS, {checked} files equal to the locked copy")


if __name__ == "__main__":
    main()
