#!/usr/bin/env python3
"""Tables of hold slack by endpoint class from scripts/hold_classes.tcl sessions.

    python3 scripts/hold_classes.py summary LABEL=PREFIX ...
    python3 scripts/hold_classes.py gap BEFORE_PREFIX AFTER_PREFIX [--near PS]

Each PREFIX names the sessions' files PREFIX_SS.tsv, PREFIX_TT.tsv and PREFIX_FF.tsv; a corner
whose file is missing is left out of the table, and a file with an unread line stops the script.

'summary' prints, for each label, corner and state of scan_en, the hold WNS, TNS and failing count
of each endpoint class, and the hold buffers and hold cells by master and class.

'gap' prints, for each corner and endpoint class, how much hold slack each endpoint lost from BEFORE
to AFTER (BEFORE minus AFTER, so a loss is positive): the worst loss, the 99th and 90th percentile
and the median, over endpoints whose BEFORE slack is within --near ps (default 30) with scan_en
released. The route stage's hold margin for a class comes from its worst loss.
"""
import argparse
import collections
import os
import sys

CORNERS = ("SS", "TT", "FF")
STATES = ("held", "released")


def read(path):
    summary = {}
    endpoints = {state: {} for state in STATES}
    cells = collections.Counter()
    setup = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "summary" and len(fields) == 5 and fields[1] in STATES:
                summary[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in STATES:
                endpoints[fields[1]][fields[2]] = (fields[3], float(fields[4]))
            elif fields[0] == "setup" and len(fields) == 3:
                setup[fields[1]] = float(fields[2])
            elif fields[0] == "cells" and len(fields) == 4:
                cells[(fields[1], fields[2])] += int(fields[3])
            else:
                raise SystemExit(f"{path}: unread line: {line.strip()}")
    for state in STATES:
        if state not in summary or not endpoints[state]:
            raise SystemExit(f"{path}: no summary or no endpoints with scan_en {state}")
    return summary, endpoints, cells, setup


def corners_of(prefix):
    found = [c for c in CORNERS if os.path.exists(f"{prefix}_{c}.tsv")]
    if not found:
        raise SystemExit(f"no session file for {prefix}")
    return found


def summary(args):
    for item in args.tables:
        label, _, prefix = item.partition("=")
        if not prefix:
            raise SystemExit(f"expected LABEL=PREFIX, got {item}")
        cells_shown = False
        for corner in corners_of(prefix):
            totals, endpoints, cells, setup = read(f"{prefix}_{corner}.tsv")
            if setup:
                print(f"{label:12s} {corner} setup WNS by class: "
                      + "; ".join(f"{cls} {slack:.1f}" for cls, slack in sorted(setup.items())))
            for state in STATES:
                wns, tns, failing = totals[state]
                by_class = collections.defaultdict(list)
                for cls, slack in endpoints[state].values():
                    by_class[cls].append(slack)
                parts = [f"{cls} {min(v):.1f}/{sum(s for s in v if s < 0):.1f}/{sum(1 for s in v if s < 0)}"
                         for cls, v in sorted(by_class.items())]
                print(f"{label:12s} {corner} scan_en {state:8s} WNS {wns:7.1f} TNS {tns:9.1f} fail {failing:5d} | "
                      + "; ".join(parts))
            if not cells_shown:
                masters = collections.Counter()
                classes = collections.Counter()
                for (master, cls), count in cells.items():
                    masters[master] += count
                    classes[cls] += count
                print(f"{label:12s} hold cells {sum(masters.values())}: "
                      + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())) + " | by class: "
                      + ", ".join(f"{c} {n}" for c, n in sorted(classes.items())))
                cells_shown = True


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def gap(args):
    print(f"hold slack lost from {args.before} to {args.after} (ps, positive is a loss), endpoints within "
          f"{args.near:g} ps before, scan_en released")
    print(f"{'corner':6s} {'class':10s} {'count':>6s} {'worst':>7s} {'p99':>7s} {'p90':>7s} {'median':>7s} "
          f"{'gain':>7s}")
    for corner in corners_of(args.before):
        _, before, _, _ = read(f"{args.before}_{corner}.tsv")
        _, after, _, _ = read(f"{args.after}_{corner}.tsv")
        losses = collections.defaultdict(list)
        for pin, (cls, slack) in before["released"].items():
            if pin not in after["released"] or slack > args.near:
                continue
            losses[cls].append(slack - after["released"][pin][1])
        for cls in sorted(losses):
            v = losses[cls]
            print(f"{corner:6s} {cls:10s} {len(v):6d} {max(v):7.1f} {percentile(v, 0.99):7.1f} "
                  f"{percentile(v, 0.90):7.1f} {percentile(v, 0.5):7.1f} {-min(v):7.1f}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    s = sub.add_parser("summary")
    s.add_argument("tables", nargs="+")
    g = sub.add_parser("gap")
    g.add_argument("before")
    g.add_argument("after")
    g.add_argument("--near", type=float, default=30.0)
    args = parser.parse_args()
    {"summary": summary, "gap": gap}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
