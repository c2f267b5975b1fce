#!/usr/bin/env python3
import argparse
import csv
import math
import statistics
import sys

STAGES = {
    "place": ("4_place.odb", "placement estimate", "ideal"),
    "cts": ("5_1_cts.odb", "placement estimate", "propagated"),
    "global_route": ("5_2_global_route.odb", "global-route estimate", "propagated"),
    "route": ("5_3_route.odb", "global-route estimate", "propagated"),
}

PARTS = ["launch_ps", "launch_wire_ps", "capture_ps", "capture_wire_ps", "crpr_ps", "setup_ps", "data_ps", "data_wire_ps"]

# each part is written to 0.01 ps, so the parts of an excess add up to it within a few hundredths (0.03 ps on flow_j)
PARTS_TOLERANCE_PS = 0.1


def read_slack(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        absent = [name for name in ["endpoint", "slack_ps", "startpoint", *PARTS] if name not in (reader.fieldnames or [])]
        if absent:
            sys.exit(f"stage_margins: {path} has no column {absent[0]}")
        rows = {}
        for row in reader:
            if row["slack_ps"] == "missing":
                rows[row["endpoint"]] = None
                continue
            try:
                rows[row["endpoint"]] = {name: float(row[name]) for name in ["slack_ps", *PARTS]} | {"startpoint": row["startpoint"]}
            except ValueError:
                sys.exit(f"stage_margins: unparsed line in {path}: {row}")
        return rows


# positive parts mean the stage saw more slack than the final views
def split(stage, final):
    clock = (stage["capture_ps"] + stage["crpr_ps"] - stage["launch_ps"]) - (final["capture_ps"] + final["crpr_ps"] - final["launch_ps"])
    data = (final["data_ps"] + final["setup_ps"]) - (stage["data_ps"] + stage["setup_ps"])
    return {
        "excess_ps": stage["slack_ps"] - final["slack_ps"],
        "clock_ps": clock,
        "launch_ps": final["launch_ps"] - stage["launch_ps"],
        "launch_wire_ps": final["launch_wire_ps"] - stage["launch_wire_ps"],
        "capture_ps": stage["capture_ps"] - final["capture_ps"],
        "capture_wire_ps": stage["capture_wire_ps"] - final["capture_wire_ps"],
        "crpr_ps": stage["crpr_ps"] - final["crpr_ps"],
        "data_ps": data,
        "data_wire_ps": final["data_wire_ps"] - stage["data_wire_ps"],
        "setup_ps": final["setup_ps"] - stage["setup_ps"],
        "same_start": stage["startpoint"] == final["startpoint"],
    }


def spread(values):
    values = sorted(values)
    p95 = statistics.quantiles(values, n=20, method="inclusive")[18] if len(values) > 1 else values[0]
    return statistics.median(values), p95, values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="slack of the routed, extracted database at its worst endpoints")
    parser.add_argument("stages", nargs="+", help="STAGE=CSV, the same endpoints timed on each stage's database")
    parser.add_argument("--table", required=True, help="margin table to check, or to write with --write")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--parts", help="write each endpoint's clock and data parts at every stage to this file")
    parser.add_argument("--before-eco", help="with --write, the same endpoints on the routed database extracted ahead of the ECO stage")
    parser.add_argument("--eco-allowance", type=float, help="with --before-eco, what the ECO stage may take from an endpoint, in ps")
    args = parser.parse_args()
    if (args.before_eco is None) != (args.eco_allowance is None) or (args.before_eco and not args.write):
        sys.exit("stage_margins: --before-eco and --eco-allowance go together, and only with --write")

    final = read_slack(args.final)
    if not final or any(value is None for value in final.values()):
        sys.exit(f"stage_margins: no usable endpoint slack in {args.final}")

    parts = {}
    missing = {}
    for item in args.stages:
        stage, path = item.split("=", 1)
        if stage not in STAGES:
            sys.exit(f"stage_margins: unknown stage {stage}")
        slack = read_slack(path)
        missing[stage] = [name for name in final if slack.get(name) is None]
        parts[stage] = {name: split(slack[name], final[name]) for name in final if name not in missing[stage]}

    if args.parts:
        columns = ["excess_ps", "clock_ps", "launch_ps", "launch_wire_ps", "capture_ps", "capture_wire_ps", "crpr_ps",
                   "data_ps", "data_wire_ps", "setup_ps"]
        with open(args.parts, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["stage", "endpoint", *columns, "same_start"])
            for stage, values in parts.items():
                for name, split_values in values.items():
                    writer.writerow([stage, name, *(f"{split_values[column]:.2f}" for column in columns), int(split_values["same_start"])])

    # a stage's margin is its largest estimate error, taken against the view ahead of the ECO stage, plus the ECO's
    # allowance; without that view it is the largest excess over the final views, which holds whatever the ECO cost
    if args.write and args.before_eco:
        before = read_slack(args.before_eco)
        absent = [name for name in final if before.get(name) is None]
        if absent:
            sys.exit(f"stage_margins: {len(absent)} endpoints missing in {args.before_eco}, such as {absent[0]}")
        derived = {}
        for stage, path in (item.split("=", 1) for item in args.stages):
            slack = read_slack(path)
            derived[stage] = max(slack[name]["slack_ps"] - before[name]["slack_ps"] for name in final if slack.get(name) is not None)
            derived[stage] = max(0, math.ceil(derived[stage] + args.eco_allowance))

    if args.write:
        with open(args.table, "w", newline="") as file:
            file.write("# generated by scripts/stage_margins/margins.py (make stage-margins-table) from the stage databases; do not edit\n")
            file.write(f"# a stage's setup slack may exceed the routed, extracted slack by at most its margin, on the {len(final)} endpoints "
                       "with the least routed, extracted slack at ss\n")
            if args.before_eco:
                file.write(f"# margin: the largest excess over the routed database extracted ahead of the ECO stage, "
                           f"plus {args.eco_allowance:g} ps for the ECO stage\n")
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["stage", "database", "parasitics", "clocks", "margin_ps", "median_excess_ps"])
            for stage in STAGES:
                if stage not in parts:
                    continue
                if missing[stage]:
                    sys.exit(f"stage_margins: {len(missing[stage])} endpoints missing at {stage}, such as {missing[stage][0]}")
                values = [value["excess_ps"] for value in parts[stage].values()]
                margin = derived[stage] if args.before_eco else max(0, math.ceil(max(values)))
                writer.writerow([stage, *STAGES[stage], margin, f"{statistics.median(values):.1f}"])
        with open(args.table) as file:
            print(file.read(), end="")
        return

    with open(args.table, newline="") as file:
        table = {row["stage"]: row for row in csv.DictReader(line for line in file if not line.startswith("#"))}

    failures = 0
    if not table:
        print(f"FAIL  stages: {args.table} holds no margin")
        failures += 1
    for stage in STAGES:
        name = f"stage_{stage}"
        if stage not in table and stage not in parts:
            continue
        if stage not in table:
            print(f"FAIL  {name}: no margin in {args.table}")
            failures += 1
            continue
        margin = float(table[stage]["margin_ps"])
        if stage not in parts:
            print(f"FAIL  {name}: not timed")
            failures += 1
            continue
        if missing[stage]:
            print(f"FAIL  {name}: {len(missing[stage])} of {len(final)} endpoints missing, such as {missing[stage][0]}")
            failures += 1
            continue
        values = {endpoint: value["excess_ps"] for endpoint, value in parts[stage].items()}
        over = [endpoint for endpoint, value in values.items() if value > margin]
        worst = max(values, key=values.get)
        verdict = "pass" if not over else "FAIL"
        failures += bool(over)
        print(f"{verdict}  {name}: worst excess {values[worst]:+.1f} ps over the routed, extracted slack (margin {margin:.0f} ps) at {worst}, "
              f"median {statistics.median(values.values()):+.1f} ps, {len(over)} of {len(values)} endpoints over")

        # the parts must add up to the excess, or the two paths were not timed against the same clock edge
        unexplained = [endpoint for endpoint, value in parts[stage].items()
                       if abs(value["excess_ps"] - value["clock_ps"] - value["data_ps"]) > PARTS_TOLERANCE_PS]
        if unexplained:
            print(f"FAIL  {name}_parts: clock and data parts miss the excess by more than {PARTS_TOLERANCE_PS} ps on "
                  f"{len(unexplained)} of {len(values)} endpoints, such as {unexplained[0]}")
            failures += 1
            continue
        summary = []
        for part in ["clock_ps", "data_ps"]:
            median, p95, largest = spread([value[part] for value in parts[stage].values()])
            summary.append(f"{part[:-3]} part {median:+.1f} / {p95:+.1f} / {largest:+.1f} ps")
        worst_parts = parts[stage][worst]
        print(f"      {name}: {', '.join(summary)} (median / 95th percentile / largest); at {worst} clock "
              f"{worst_parts['clock_ps']:+.1f} ps and data {worst_parts['data_ps']:+.1f} ps")

    if failures:
        print(f"stage_margins: {failures} failed")
        sys.exit(1)
    print("stage_margins: all passed")


if __name__ == "__main__":
    main()
