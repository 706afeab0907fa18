#!/usr/bin/env python3
"""Hold cells and hold buffers by endpoint class at each stage, and how many the final database needs.

    python3 scripts/hold_buffers.py --cts-db build/cts/bolgatanga.odb --route-db build/route/global.odb \
        --routed-db build/route/bolgatanga.odb --postroute-db build/postroute/bolgatanga.odb \
        --eco-db build/eco/bolgatanga.odb --db build/final/bolgatanga.odb --spef build/eco/after.spef \
        --out build/hold_buffers
"""
import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
CLASSES = ("memory", "scan_si", "data", "port", "clock_gate", "mixed", "none")

# A cell is needed where taking its delay out leaves some endpoint below this hold slack (ps) at
# some corner. It is the FF hold that the release keeps at sign-off, not the flow's 8 ps aim.
NEEDED_SLACK = 5.7


def run_session(tcl, env, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"session failed with code {result.returncode}, see {log}")
    return time.monotonic() - start


def read_listing(path, database, corner, timed):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[0] != ["database", database, corner]:
        raise SystemExit(f"{path}: head line is not for {database} at {corner}")
    if lines[-1][0] != "end" or len(lines[-1]) != 2:
        raise SystemExit(f"{path}: no end line")
    cells = {}
    for fields in lines[1:-1]:
        if fields[0] != "cell" or len(fields) != (9 if timed else 5) or fields[3] not in CLASSES:
            raise SystemExit(f"{path}: unread line: {' '.join(fields)}")
        worth = None
        if timed:
            margins = []
            for slack, delay in ((fields[5], fields[6]), (fields[7], fields[8])):
                if (slack == "-") != (delay == "-"):
                    raise SystemExit(f"{path}: unread line: {' '.join(fields)}")
                if slack != "-":
                    margins.append(float(slack) - float(delay))
            worth = min(margins) if margins else None
        cells[fields[1]] = (fields[2], fields[3], worth)
    if int(lines[-1][1]) != len(cells):
        raise SystemExit(f"{path}: end line counts {lines[-1][1]} cells, the file has {len(cells)}")
    return cells


def table(head, rows, left=2):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    lines = []
    for row in [head] + rows:
        lines.append("  ".join(f"{str(value):<{widths[i]}}" if i < left else f"{str(value):>{widths[i]}}"
                               for i, value in enumerate(row)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cts-db", required=True)
    parser.add_argument("--route-db", required=True, help="database after repair at global route")
    parser.add_argument("--routed-db", required=True)
    parser.add_argument("--postroute-db", required=True)
    parser.add_argument("--eco-db", required=True)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the final layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    args = parser.parse_args()

    stages = (("clock tree", args.cts_db), ("global route", args.route_db), ("routed", args.routed_db),
              ("post-route", args.postroute_db), ("hold ECO", args.eco_db), ("final", args.db))
    missing = [path for path in [db for _, db in stages] + [args.spef] if not os.path.isfile(path)]
    if missing:
        raise SystemExit("missing: " + ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.tcl")

    # sessions
    # The three corner sessions on the final database are the long ones, so they start first. The
    # stage databases are only listed, at TT, since a cell's class does not depend on the corner.
    sessions = []
    for corner in CORNERS:
        sessions.append((f"final {corner}", args.db, corner, args.spef, f"final_{corner}"))
    for index, (stage, db) in enumerate(stages[:-1]):
        sessions.append((stage, db, "TT", None, f"stage{index}"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for label, db, corner, spef, stem in sessions:
            env = dict(os.environ, HB_DB=db, HB_CORNER=corner, HB_OUT=os.path.join(args.out, f"{stem}.tsv"),
                       BOLGATANGA_THREADS=str(args.threads))
            env.pop("HB_SPEF", None)
            if spef:
                env["HB_SPEF"] = spef
            jobs[label] = pool.submit(run_session, tcl, env, os.path.join(args.out, f"{stem}.log"))
        failed = []
        for job in concurrent.futures.as_completed(jobs.values()):
            if job.cancelled():
                continue
            try:
                job.result()
            except RuntimeError as error:
                failed.append(str(error))
                for other in jobs.values():
                    other.cancel()
    if failed:
        raise SystemExit("\n".join(failed))
    times = {label: job.result() for label, job in jobs.items()}

    listings = []
    for (stage, db), stem in zip(stages[:-1], [f"stage{i}" for i in range(len(stages) - 1)]):
        listings.append(read_listing(os.path.join(args.out, f"{stem}.tsv"), db, "TT", False))
    final = {corner: read_listing(os.path.join(args.out, f"final_{corner}.tsv"), args.db, corner, True)
             for corner in CORNERS}
    for corner in CORNERS[1:]:
        if {name: cell[:2] for name, cell in final[corner].items()} != \
                {name: cell[:2] for name, cell in final[CORNERS[0]].items()}:
            raise SystemExit(f"final database lists other cells at {corner} than at {CORNERS[0]}")
    if not final[CORNERS[0]]:
        raise SystemExit(f"no hold cell in {args.db}")
    listings.append(final[CORNERS[0]])

    # cells by stage database
    added_at = {}
    stage_rows = []
    previous = {}
    for (stage, _), cells in zip(stages, listings):
        for name in cells:
            added_at.setdefault(name, stage)
        classes = collections.Counter(cell[1] for cell in cells.values())
        hold_cells = sum(1 for cell in cells.values() if cell[0].startswith("HB"))
        added = sum(1 for name in cells if name not in previous)
        removed = sum(1 for name in previous if name not in cells)
        swapped = sum(1 for name, cell in cells.items() if name in previous and previous[name][0] != cell[0])
        stage_rows.append([stage] + [classes[c] for c in CLASSES] +
                          [len(cells), hold_cells, len(cells) - hold_cells, added, removed, swapped])
        previous = cells

    # final database: needed by class, stage that added the cell, and corner
    def summarize(names):
        row = collections.Counter(cells=len(names))
        for name in names:
            worth = [final[corner][name][2] for corner in CORNERS]
            if all(value is None for value in worth):
                row["untimed"] += 1
                continue
            needed = [c for c, value in zip(CORNERS, worth) if value is not None and value < NEEDED_SLACK]
            for corner in needed:
                row[corner] += 1
            row["any"] += bool(needed)
            row["none"] += not needed
            row["none at 0 ps"] += all(value is None or value >= 0.0 for value in worth)
        return row

    columns = ("cells",) + CORNERS + ("any", "none", "untimed", "none at 0 ps")
    groups = collections.defaultdict(list)
    for name, (_, cls, _) in final[CORNERS[0]].items():
        groups[cls, added_at[name]].append(name)
    stage_order = [stage for stage, _ in stages]
    need_rows = []
    for cls in CLASSES:
        keys = sorted((key for key in groups if key[0] == cls), key=lambda key: stage_order.index(key[1]))
        for key in keys:
            row = summarize(groups[key])
            need_rows.append([key[0], key[1]] + [row[c] for c in columns])
        if len(keys) > 1:
            row = summarize([name for key in keys for name in groups[key]])
            need_rows.append([cls, "all"] + [row[c] for c in columns])
    row = summarize(list(final[CORNERS[0]]))
    need_rows.append(["all", ""] + [row[c] for c in columns])

    masters = collections.Counter((cell[0], cell[1]) for cell in final[CORNERS[0]].values())
    master_rows = [[master, cls, count] for (master, cls), count in sorted(masters.items())]

    lines = ["Hold cells (HB masters) and hold buffers (other masters) at each stage database, by the class",
             "of endpoint that they reach in mode func with scan_en released. Added, removed and swapped",
             "count against the stage before.", ""]
    lines += table(["stage"] + list(CLASSES) + ["all", "HB", "other", "added", "removed", "swapped"],
                   stage_rows, left=1)
    lines += ["", f"Final database on extracted RC: cells needed at each corner, where taking the cell's own delay",
              f"off every path through it leaves an endpoint below +{NEEDED_SLACK} ps of hold slack. 'any' and",
              "'none' are needed at some corner and at no corner, 'untimed' lies on no hold path, and",
              "'none at 0 ps' would be needed at no corner against 0 ps.", ""]
    lines += table(["class", "stage added"] + list(columns), need_rows)
    lines += ["", "Final database by master and class:", ""]
    lines += table(["master", "class", "cells"], master_rows)
    lines += ["", "Sessions (minutes):", ""]
    lines += table(["session", "database", "corner", "minutes"],
                   [[label, db, corner, f"{times[label] / 60:.1f}"] for label, db, corner, _, _ in sessions])
    text = "\n".join(lines) + "\n"

    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("name\tmaster\tclass\tstage\t" + "\t".join(f"worth_{c}" for c in CORNERS) + "\n")
        for name, (master, cls, _) in sorted(final[CORNERS[0]].items()):
            worth = ["-" if final[c][name][2] is None else f"{final[c][name][2]:.2f}" for c in CORNERS]
            handle.write(f"{name}\t{master}\t{cls}\t{added_at[name]}\t" + "\t".join(worth) + "\n")
    with open(os.path.join(args.out, "hold_buffers.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
