import argparse
import json
import sys


def fail(message):
    sys.exit(f"eqcheck_difference: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"no readable report: {error}")

    # A time-out, a crash or a refused input leaves no difference in the report, and fails here too.
    verdict = report.get("verdict")
    exit_code = report.get("exit_code")
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    if verdict != "NOT-EQUIVALENT" or exit_code != 1:
        fail(f"verdict {verdict}, exit {exit_code}: {report.get('why', '')}")
    if comparison.get("differences_found", 0) < 1 or not differences:
        fail("the report lists no difference")

    first = differences[0]
    witness = first.get("witness") or {}
    if not witness:
        fail(f"the difference at {first.get('candidate')} has no witness")

    # Single-bit inputs only, to keep the line short
    controls = " ".join(f"{name}={value}" for name, value in sorted(witness.items())
                        if "[" not in name and not name.startswith("$"))
    print(f"eqcheck_difference: {report.get('why')}")
    print(f"eqcheck_difference: {comparison.get('difference_kind')} at {first.get('candidate')} "
          f"in frame {first.get('frames')}, {len(witness)} inputs in the witness")
    print(f"eqcheck_difference: {controls}")


if __name__ == "__main__":
    main()
