import argparse
import fnmatch
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# The final stage writes one slack table for each corner and side, in this order.
TABLES = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]
MODE = "func"


class Unparsed(Exception):
    pass


def read_pending(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise Unparsed(f"{path}:{number}: a row needs a key and a reason: {text}")
        rows[parts[0]] = parts[1]
    return rows


# ROUTER DRC
# An empty report means that the last iteration of the router left no violation. Each violation is a
# heading line followed by indented lines (sources, box, layer).
def count_violations(path):
    count = 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            count += 1
        elif not (count and line[0].isspace()):
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    return count


# SLACK TABLES
def read_slack(path):
    lines = [line.rstrip() for line in open(path).read().splitlines()]
    position = 0

    def next_line():
        nonlocal position
        while position < len(lines) and not lines[position].strip():
            position += 1
        if position == len(lines):
            return None
        position += 1
        return lines[position - 1]

    line = next_line()
    if line is None or not re.fullmatch(rf"tns max {NUMBER}", line.strip()):
        raise Unparsed(f"{path}: expected the total negative slack first, found {line!r}")

    tables = []
    line = next_line()
    while line is not None and re.fullmatch(r"Group\s+Slack", line.strip()):
        rule = next_line()
        if rule is None or not re.fullmatch(r"-+", rule.strip()):
            raise Unparsed(f"{path}: expected a rule under the table heading, found {rule!r}")
        groups = {}
        while position < len(lines) and lines[position].strip():
            row = re.fullmatch(rf"(\S.*?)\s+({NUMBER})", lines[position].strip())
            if not row:
                raise Unparsed(f"{path}:{position + 1}: {lines[position].strip()}")
            groups[row.group(1)] = float(row.group(2))
            position += 1
        if not groups:
            raise Unparsed(f"{path}: a slack table has no rows")
        tables.append(groups)
        line = next_line()

    if line is None or not line.startswith("Design area"):
        raise Unparsed(f"{path}: expected the design area after the slack tables, found {line!r}")
    if len(tables) != len(TABLES):
        raise Unparsed(f"{path}: {len(tables)} slack tables, expected {len(TABLES)}")

    # The ECO stages add what they changed and the router's count.
    router_count = None
    line = next_line()
    while line is not None:
        count = re.fullmatch(r"router violations: (\d+)", line.strip())
        if count:
            router_count = int(count.group(1))
        elif not re.match(r"(functional |metal )?ECO: ", line):
            raise Unparsed(f"{path}: {line.strip()}")
        line = next_line()
    return tables, router_count


def listed(key, pending):
    return next((pattern for pattern in pending if fnmatch.fnmatchcase(key, pattern)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", action="append", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--design", default="trsv")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        violations = {path: count_violations(path) for path in args.drc}
        tables, router_count = read_slack(args.summary)
        if router_count is not None:
            report = os.path.join(os.path.dirname(args.summary), "drc.rpt")
            if violations.get(report) != router_count:
                raise Unparsed(f"{args.summary} gives {router_count} router violations, and {report} "
                               f"{violations.get(report, 'was not given')}")
    except (OSError, Unparsed) as error:
        print(f"check_route: FAIL, report not read: {error}")
        return 1

    results = []
    for path, count in violations.items():
        stage = os.path.basename(os.path.dirname(os.path.abspath(path)))
        results.append((f"route_drc/{stage}", f"router DRC violations in {path}: {count}", count == 0))
    for (side, corner), groups in zip(TABLES, tables):
        group, slack = min(groups.items(), key=lambda item: item[1])
        text = f"{side}/{MODE}/{corner} worst slack {slack:.1f} ps ({group}) in {args.summary}"
        results.append((f"{args.design}:slack:{side}/{MODE}/{corner}", text, slack >= 0))

    failed = 0
    for key, text, good in results:
        if good:
            print(f"check_route: {text}: ok")
            continue
        pattern = listed(key, pending)
        if pattern:
            print(f"check_route: {text}: pending as {pattern} ({pending[pattern]})")
        else:
            print(f"check_route: {text}: FAIL, {key} is not listed in {args.pending}")
            failed += 1
    print("check_route: the shift mode is not timed by the flow")
    print(f"check_route: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
