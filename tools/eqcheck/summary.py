"""One line from an eqcheck report: verdict, compare points proven and time."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", required=True)
    parser.add_argument("--status", type=int, required=True, help="eqcheck's exit status")
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--expect", default="EQUIVALENT", choices=["EQUIVALENT", "NOT-EQUIVALENT"])
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        golden, candidate = report["designs"]
        points = golden["compare_points"]
        netlist = candidate["compare_points"]
        compared = report["comparison"]["compare_points_compared"]
        counted = report["counted"]
        # A pass counts only where every point of both designs was compared
        open_points = sum(design["compare_points"][key] for design in (golden, candidate)
                          for key in ("open", "broken", "agreed_open"))
        whole = (verdict == "EQUIVALENT" and report["exit_code"] == 0 and open_points == 0
                 and compared == points["collected"] and points["one_sided"] == 0
                 and netlist["one_sided"] == 0)
        detail = (f"{compared if whole else 0} of {points['collected']} compare points proven "
                  f"({netlist['collected']} in the netlist: {counted['outputs_compared']} outputs, "
                  f"{counted['box_pins_compared']} box pins, {netlist['sequential_inputs']} register pins), "
                  f"{open_points} open")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{args.label}: FAILED, no readable report ({error}), exit {args.status}, {args.seconds} s")
        return 1

    if args.expect == "EQUIVALENT":
        passed = args.status == 0 and whole
    else:
        passed = args.status == 1 and verdict == args.expect
    if args.expect == "EQUIVALENT":
        outcome = "passed" if passed else "FAILED"
    else:
        outcome = "failed, as it must" if passed else f"FAILED to end {args.expect}"
    why = "" if whole or not report.get("why") else f": {report['why']}"
    print(f"{args.label}: {outcome}, {verdict}, {detail}, "
          f"exit {args.status}, {args.seconds} s{why}")
    return 0 if passed else 1


sys.exit(main())
