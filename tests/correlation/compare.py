#!/usr/bin/env python3
import argparse
import fnmatch
import math
import sys

OPTIMISM_LIMIT = 2.0     # ps
PESSIMISM_LISTED = 10.0  # ps
ANALYSES = ("setup", "hold")

# PORT GROUPS
GROUPS = (
    ("lane buses", ("lane[0-3]_*", "rd_*")),
    ("ft", ("ft_*",)),
    ("bc", ("bc_*",)),
    ("smp", ("smp_*",)),
    ("cof", ("cof_*",)),
    ("cmd", ("cmd_*",)),
    ("res", ("res_*",)),
    ("reg", ("reg_*",)),
    ("scan", ("scan_*",)),
)


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def read_slacks(path, problems):
    """({'level', 'corner', 'mode', 'side', 'seconds'}, {port: (direction, role, setup, hold)})"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None, {}
    if not lines or not lines[0].startswith("# "):
        problems.append(f"{path}: no header")
        return None, {}
    words = lines[0][2:].split()
    header = dict(zip(("level", "corner", "mode", "side", "seconds"), words))
    ports = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            problems.append(f"{path}: unreadable line {line!r}")
            continue
        port, direction, role, setup, hold = fields
        ports[port] = (direction, role, *(None if value == "none" else float(value) for value in (setup, hold)))
    if not ports:
        problems.append(f"{path}: no ports")
    return header, ports


def compare(prefix, rows, problems, outside):
    """Appends one row a timed port and analysis; returns the run's header."""
    flat_header, flat = read_slacks(prefix + ".flat.tsv", problems)
    model_header, model = read_slacks(prefix + ".model.tsv", problems)
    if flat_header is None or model_header is None:
        return None
    run = tuple(flat_header[key] for key in ("level", "corner", "mode"))
    if run != tuple(model_header[key] for key in ("level", "corner", "mode")):
        problems.append(f"{prefix}: the flat and model slacks are of different runs")
        return None
    if set(flat) != set(model):
        missing = sorted(set(flat) - set(model)) + sorted(set(model) - set(flat))
        problems.append(f"{' '.join(run)}: {len(missing)} ports on one side only, the first {missing[0]}")
    timed = 0
    for port, (direction, role, *flat_slacks) in sorted(flat.items()):
        if role in ("clock", "constant") or port not in model:
            continue
        if role == "unconnected":
            flat_slacks = [None, None]
        model_slacks = model[port][2:]
        for analysis, flat_slack, model_slack in zip(ANALYSES, flat_slacks, model_slacks):
            if flat_slack is None and model_slack is None:
                continue
            timed += 1
            if model_slack is None and port in outside:
                verdict, difference = "bounded outside the views", None
            elif model_slack is None:
                verdict, difference = "untimed in model", None
            elif flat_slack is None:
                verdict, difference = "model only", None
            else:
                difference = model_slack - flat_slack
                verdict = "optimistic" if difference > OPTIMISM_LIMIT else "ok"
            rows.append(dict(level=run[0], corner=run[1], mode=run[2], analysis=analysis, port=port,
                             group=group_of(port), direction=direction, flat=flat_slack, model=model_slack,
                             difference=difference, verdict=verdict))
    if not timed:
        problems.append(f"{' '.join(run)}: no port is timed")
    return dict(run=run, flat_seconds=flat_header["seconds"], model_seconds=model_header["seconds"])


def number(value):
    return "none" if value is None else f"{value:.2f}"


def worst(rows, key):
    candidates = [row for row in rows if row["difference"] is not None]
    return max(candidates, key=key) if candidates else None


def main():
    parser = argparse.ArgumentParser(description="Per-port slacks of timing models against flat timing")
    parser.add_argument("--out", required=True, help="prefix of the TSV, summary and pessimism list")
    parser.add_argument("--outside", action="append", default=[], metavar="PORT",
                        help="a port whose only bound is a set_max_delay, which the views leave to the constraints")
    parser.add_argument("runs", nargs="+", help="prefix of each run's .flat.tsv and .model.tsv")
    args = parser.parse_args()

    problems = []
    rows = []
    runs = [compare(prefix, rows, problems, set(args.outside)) for prefix in args.runs]

    # TABLE
    with open(args.out + ".tsv", "w") as stream:
        columns = ("level", "corner", "mode", "analysis", "port", "group", "direction", "flat", "model",
                   "difference", "verdict")
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(number(row[c]) if c in ("flat", "model", "difference") else row[c]
                                   for c in columns) + "\n")

    # SUMMARY
    summary = []
    failures = list(problems)
    for run in runs:
        if run is None:
            continue
        for analysis in ANALYSES:
            mine = [row for row in rows if (row["level"], row["corner"], row["mode"]) == run["run"]
                    and row["analysis"] == analysis]
            optimistic = worst(mine, key=lambda row: row["difference"])
            pessimistic = worst(mine, key=lambda row: -row["difference"])
            untimed = [row["port"] for row in mine if row["verdict"] == "untimed in model"]
            model_only = [row["port"] for row in mine if row["verdict"] == "model only"]
            bounded = [row["port"] for row in mine if row["verdict"] == "bounded outside the views"]
            label = f"{' '.join(run['run'])} {analysis}"
            line = f"{label}: {len(mine)} ports"
            if optimistic is not None:
                line += (f", worst optimism {optimistic['difference']:.2f} ps ({optimistic['port']}),"
                         f" worst pessimism {-pessimistic['difference']:.2f} ps ({pessimistic['port']})")
            if untimed:
                line += f", {len(untimed)} untimed in the model ({untimed[0]} ...)"
            if model_only:
                line += f", {len(model_only)} timed in the model only ({model_only[0]} ...)"
            if bounded:
                line += f", bounded by the constraints alone: {' '.join(bounded)}"
            summary.append(line)
            groups = {}
            for row in mine:
                if row["difference"] is not None:
                    name = row["group"]
                    if name not in groups or row["difference"] < groups[name]["difference"]:
                        groups[name] = row
            order = [name for name, _ in GROUPS] + ["other"]
            summary.append("  worst flat minus model by group: " + ", ".join(
                f"{name} {-groups[name]['difference']:.2f} ({groups[name]['port']})" for name in order if name in groups))
            bad = [row for row in mine if row["verdict"] == "optimistic"]
            if bad:
                failures.append(f"{label}: {len(bad)} ports optimistic by more than {OPTIMISM_LIMIT:g} ps, "
                                f"worst {optimistic['difference']:.2f} ps at {optimistic['port']}")
            if untimed:
                failures.append(f"{label}: {len(untimed)} ports timed flat are untimed in the model, "
                                f"the first {untimed[0]}")
        summary.append(f"{' '.join(run['run'])}: flat session {run['flat_seconds']} s, "
                       f"model session {run['model_seconds']} s")

    # PESSIMISM OVER 10 PS
    listed = sorted((row for row in rows if row["difference"] is not None and -row["difference"] > PESSIMISM_LISTED),
                    key=lambda row: row["difference"])
    with open(args.out + ".pessimism.txt", "w") as stream:
        for row in listed:
            stream.write(f"{row['level']} {row['corner']} {row['mode']} {row['analysis']} {row['port']} "
                         f"{-row['difference']:.2f} ps (flat {row['flat']:.2f}, model {row['model']:.2f})\n")
    summary.append(f"{len(listed)} port checks pessimistic by more than {PESSIMISM_LISTED:g} ps, "
                   f"listed in {args.out}.pessimism.txt")

    verdict = "FAIL" if failures else "PASS"
    text = "\n".join(summary + [f"{verdict}: {message}" for message in failures] + [verdict]) + "\n"
    with open(args.out + ".summary.txt", "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
