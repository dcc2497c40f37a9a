#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Every run gives "RUN <arguments>" and then the probe's lines
# "LATENCY <name> <min> <max> <count>". The runs are merged by quantity.

QUANTITIES = [
    "hit", "fill_slice0", "fill_slice1", "fill_slice2", "fill_slice3", "forward",
    "dist_path", "dist_spacing", "dist_held", "ready_fall", "ready_quads", "ready_last", "ready_rise",
]


# {run: {name: (low, high, count)}}, with every problem noted
def read(path, problems):
    runs = {}
    run = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return runs
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if fields[:1] == ["RUN"] and len(fields) > 1:
            run = " ".join(fields[1:])
            if run in runs:
                problems.append(f"{where}: run '{run}' given twice")
            runs[run] = {}
        elif fields[:2] == ["LATENCY", "ERROR"]:
            problems.append(f"{where}: probe error: {' '.join(fields[2:])}")
        elif fields[:1] == ["LATENCY"] and len(fields) == 5 and run is not None:
            name, low, high, count = fields[1:]
            if name not in QUANTITIES:
                problems.append(f"{where}: unknown quantity '{name}'")
                continue
            if name in runs[run]:
                problems.append(f"{where}: {name} given twice in run '{run}'")
                continue
            try:
                count = int(count)
                if count == 0 and low == "none" and high == "none":
                    runs[run][name] = (None, None, 0)
                else:
                    runs[run][name] = (int(low), int(high), count)
            except ValueError:
                problems.append(f"{where}: unparsed line: {line}")
        else:
            problems.append(f"{where}: unparsed line: {line}")
    if not runs:
        problems.append(f"{path}: no runs")
    for run, figures in runs.items():
        for name in QUANTITIES:
            if name not in figures:
                problems.append(f"{path}: {name} missing from run '{run}'")
    return runs


def merge(runs):
    merged = {}
    for figures in runs.values():
        for name, (low, high, count) in figures.items():
            if count == 0:
                low, high = None, None
            old_low, old_high, old_count = merged.get(name, (None, None, 0))
            merged[name] = (
                low if old_low is None else old_low if low is None else min(low, old_low),
                high if old_high is None else old_high if high is None else max(high, old_high),
                old_count + count,
            )
    return merged


def text(figure):
    low, high, count = figure
    if count == 0:
        return "none"
    return f"{low} {high} ({count})"


def main():
    parser = argparse.ArgumentParser(description="Compare the pipeline latencies measured on two designs.")
    parser.add_argument("reference", help="figures of the reference design")
    parser.add_argument("result", help="figures of the design under comparison")
    arguments = parser.parse_args()

    problems = []
    reference_runs = read(arguments.reference, problems)
    result_runs = read(arguments.result, problems)
    if reference_runs and result_runs and set(reference_runs) != set(result_runs):
        problems.append(f"the files hold other runs: {sorted(reference_runs)} and {sorted(result_runs)}")
    reference = merge(reference_runs)
    result = merge(result_runs)

    reference_name = pathlib.Path(arguments.reference).stem
    result_name = pathlib.Path(arguments.result).stem
    differences = []
    print(f"{'quantity':14s} {reference_name:>20s} {result_name:>20s}")
    for name in QUANTITIES:
        left = reference.get(name, (None, None, 0))
        right = result.get(name, (None, None, 0))
        verdict = ""
        if left[2] == 0 or right[2] == 0:
            verdict = "never measured"
        elif left[:2] != right[:2]:
            verdict = "DIFFERS"
        if verdict:
            differences.append(f"{name}: {verdict}, {text(left)} against {text(right)}")
        print(f"{name:14s} {text(left):>20s} {text(right):>20s}  {verdict}".rstrip())

    # differences first, since a broken design also breaks its runs
    for problem in differences + problems:
        print(f"FAIL {problem}")
    if differences or problems:
        print(f"latency: {len(differences)} quantities differ or are missing, {len(problems)} other problems")
        return 1
    print(f"latency: all {len(QUANTITIES)} quantities equal over {len(reference_runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
