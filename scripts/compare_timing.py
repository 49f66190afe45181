#!/usr/bin/env python3
"""Compare the worst port-group slacks of the hand-off timing models with those of the routed blocks.

Exit status: 0 when every model agrees with its layout, 1 when one does not, 2 when a result cannot be read.
"""
import argparse
import filecmp
import os
import sys

TOP_GROUPS = ["lanes", "crossing", "seeds_in", "seeds_out", "ahb_in", "ahb_out"]
ENGINE_GROUPS = ["hits", "crossing", "seeds", "config_in", "config_out"]
CHECKS = [("setup", "SS"), ("hold", "FF")]
SESSIONS = {"routed", "model", "flat"}
LEFT_OUT = [
    "The top's model folds the clock insertion into its arcs and gives the tree only as its shortest and longest "
    "paths, not the mean arrival that the budgets count from, so the wrapper takes the routed top's reference "
    "register (the reference lines above).",
    "An output path of the model keeps the pessimism that the routed top removes on the clock path it shares "
    "with the reference register.",
    "An input's wire is a lumped capacitance on the model's pin, without its resistance.",
    "Both sides of the top's table take the engines from their own models; the engine's table compares those "
    "models, with the list RAM's doubled derate inside their arcs, against the flat netlist.",
]


class Unreadable(Exception):
    pass


def read_results(paths):
    slacks = {}
    references = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        if not lines:
            raise Unreadable(f"{path}: empty")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                if fields[0] == "reference" and len(fields) == 7 and fields[1] == "routed":
                    references.append((fields[2], fields[3], float(fields[4]), float(fields[5]), fields[6]))
                    continue
                if fields[0] != "slack" or len(fields) != 10 or fields[1] not in SESSIONS:
                    raise ValueError
                key = tuple(fields[1:7])
                if key in slacks:
                    raise Unreadable(f"{path}:{number}: a second slack for {' '.join(key)}")
                slacks[key] = (float(fields[7]), fields[8], fields[9])
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    return slacks, references


def lookup(slacks, session, level, instance, group, check, corner):
    key = (session, level, instance, group, check, corner)
    if key not in slacks:
        raise Unreadable(f"no {session} slack for {level} {instance} {group} {check} {corner}")
    return slacks[key]


def verdict(difference, tolerance):
    if difference > tolerance:
        return "FAIL optimistic"
    if difference < -tolerance:
        return "pessimistic"
    return ""


def top_report(slacks, references, tolerance):
    lines = ["spoleto_tsu: top timing model in a wrapper against the routed top (engines as their views)", ""]
    for clock, corner, early, late, pin in sorted(references):
        lines.append(f"reference {clock} {corner}: early {early:.1f} ps, late {late:.1f} ps at {pin}")
    lines += ["", f"{'group':<11}{'check':<7}{'corner':<8}{'model':>9}{'routed':>9}{'difference':>12}  verdict"]
    failures = []
    paths = []
    for group in TOP_GROUPS:
        for check, corner in CHECKS:
            model = lookup(slacks, "model", "spoleto_tsu", "-", group, check, corner)
            routed = lookup(slacks, "routed", "spoleto_tsu", "-", group, check, corner)
            difference = model[0] - routed[0]
            mark = verdict(difference, tolerance)
            lines.append(f"{group:<11}{check:<7}{corner:<8}{model[0]:>9.2f}{routed[0]:>9.2f}{difference:>12.2f}  {mark}")
            paths.append(f"{group} {check}: model {model[1]} to {model[2]}; routed {routed[1]} to {routed[2]}")
            if mark.startswith("FAIL"):
                failures.append(f"spoleto_tsu {group} {check}")
    lines += ["", "slack in ps, difference = model - routed", ""] + paths + ["", "left out by the model:"]
    lines += [f"- {text}" for text in LEFT_OUT]
    return lines, failures


def engine_report(slacks, tolerance):
    instances = sorted({key[2] for key in slacks if key[1] == "tsu_engine"}, key=lambda name: (len(name), name))
    if not instances:
        raise Unreadable("no engine slacks")
    title = ["tsu_engine: engine timing model in the routed top against the engines timed flat", ""]
    lines = [f"{'group':<11}{'check':<7}{'corner':<8}{'instance':<12}{'model':>9}{'flat':>9}{'difference':>12}  verdict"]
    summary = ["worst instance of each group (by flat slack), and the largest difference over the instances", "",
               f"{'group':<11}{'check':<7}{'corner':<8}{'worst':<12}{'model':>9}{'flat':>9}{'difference':>12}"
               f"{'largest':>10}  at"]
    failures = []
    for group in ENGINE_GROUPS:
        for check, corner in CHECKS:
            rows = []
            for instance in instances:
                model = lookup(slacks, "routed", "tsu_engine", instance, group, check, corner)
                flat = lookup(slacks, "flat", "tsu_engine", instance, group, check, corner)
                difference = model[0] - flat[0]
                mark = verdict(difference, tolerance)
                rows.append((instance, model[0], flat[0], difference))
                lines.append(f"{group:<11}{check:<7}{corner:<8}{instance:<12}{model[0]:>9.2f}{flat[0]:>9.2f}"
                             f"{difference:>12.2f}  {mark}")
                if mark.startswith("FAIL"):
                    failures.append(f"tsu_engine {instance} {group} {check}")
            worst = min(rows, key=lambda row: row[2])
            largest = max(rows, key=lambda row: abs(row[3]))
            summary.append(f"{group:<11}{check:<7}{corner:<8}{worst[0]:<12}{worst[1]:>9.2f}{worst[2]:>9.2f}"
                           f"{worst[3]:>12.2f}{largest[3]:>10.2f}  {largest[0]}")
    lines += ["", "slack in ps, difference = model - flat"]
    return title + summary + ["", "every instance", ""] + lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--results", nargs="+", required=True, help="result files of the timing sessions")
    parser.add_argument("--top-copy", nargs=2, action="append", default=[], metavar=("VIEW", "FINAL"),
                        help="a file of the top's hand-off that must equal the final file it was copied from")
    parser.add_argument("--engine-copy", nargs=2, action="append", default=[], metavar=("VIEW", "FINAL"),
                        help="the same for the engine")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--tolerance", type=float, default=20.0, help="ps a model may be optimistic (default 20)")
    args = parser.parse_args()
    try:
        slacks, references = read_results(args.results)
        if {(clock, corner) for clock, corner, *_ in references} != {
                (clock, corner) for clock in ("clk", "fabric_clk") for _, corner in CHECKS}:
            raise Unreadable("the routed sessions give no reference register for every clock and corner")
        top_lines, top_failures = top_report(slacks, references, args.tolerance)
        engine_lines, engine_failures = engine_report(slacks, args.tolerance)
        stale = {"top": [], "engine": []}
        for level, pairs in (("top", args.top_copy), ("engine", args.engine_copy)):
            for view, final in pairs:
                for path in (view, final):
                    if not os.path.isfile(path):
                        raise Unreadable(f"missing {path}")
                if not filecmp.cmp(view, final, shallow=False):
                    stale[level].append(f"FAIL {view} differs from {final}: the views were not written from this layout")
    except Unreadable as error:
        print(f"ERROR cannot compare the timing models: {error}")
        return 2
    misses = 0
    for path, lines, failures, level in ((args.top_report, top_lines, top_failures, "top"),
                                         (args.engine_report, engine_lines, engine_failures, "engine")):
        verdicts = stale[level] + [f"FAIL model optimistic by more than {args.tolerance:.0f} ps: {name}"
                                   for name in failures]
        misses += len(verdicts)
        text = "\n".join(lines + [""] + (verdicts or ["PASS the model is within its tolerance and written from this layout"])) + "\n"
        with open(path, "w") as handle:
            handle.write(text)
        print(text)
    print(f"timing models: {misses} check(s) failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
