#!/usr/bin/env python3
"""Hold buffers and hold cells of the final database by endpoint class, stage and corner.

    python3 scripts/hold_buffers.py --db build/final/bolgatanga.odb --cts-db build/cts/bolgatanga.odb \
        --route-db build/route/global.odb --spef build/eco/after.spef --out build/hold_buffers

Runs scripts/hold_buffers.tcl on the clock-tree and global-route databases (names only) and on
the final database at SS, TT and FF, and writes OUT/hold_buffers.txt: for each endpoint class and
stage that added the buffers, how many there are and at which corners they are needed (see the
Tcl script for what 'needed' estimates). A session that fails, or a buffer missing from a corner's
list, stops the script.
"""
import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")


def run(env, log, tcl):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"session failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--cts-db", required=True)
    parser.add_argument("--route-db", required=True, help="database after repair at global route")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.tcl")

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for label, db in (("cts", args.cts_db), ("route", args.route_db)):
            env = dict(os.environ, HB_DB=db, HB_NAMES_ONLY="1", HB_OUT=os.path.join(args.out, f"{label}_names.txt"))
            jobs.append(pool.submit(run, env, os.path.join(args.out, f"{label}_names.log"), tcl))
        for corner in CORNERS:
            env = dict(os.environ, HB_DB=args.db, HB_SPEF=args.spef, HB_CORNER=corner, BOLGATANGA_THREADS="2",
                       HB_OUT=os.path.join(args.out, f"{corner}.tsv"))
            jobs.append(pool.submit(run, env, os.path.join(args.out, f"{corner}.log"), tcl))
        for job in jobs:
            job.result()

    stage_names = {}
    for label in ("cts", "route"):
        with open(os.path.join(args.out, f"{label}_names.txt")) as handle:
            stage_names[label] = {line.strip() for line in handle if line.strip()}

    buffers = {}
    needs = collections.defaultdict(dict)
    for corner in CORNERS:
        path = os.path.join(args.out, f"{corner}.tsv")
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["corner", corner]:
                raise SystemExit(f"{path}: unread header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[0] != "buffer" or fields[5] not in ("0", "1", "-"):
                    raise SystemExit(f"{path}: unread line: {line.strip()}")
                name, master, kind = fields[1], fields[2], fields[3]
                buffers[name] = (master, kind)
                needs[name][corner] = fields[5]
    for name in buffers:
        if len(needs[name]) != len(CORNERS):
            raise SystemExit(f"{name} is missing from a corner's list")

    def stage(name):
        if name in stage_names["cts"]:
            return "clock tree"
        if name.startswith("hold_eco_"):
            return "hold ECO"
        if name in stage_names["route"]:
            return "global route"
        return "other"

    rows = collections.defaultdict(collections.Counter)
    for name, (master, kind) in buffers.items():
        key = (kind, stage(name))
        row = rows[key]
        row["buffers"] += 1
        flags = needs[name]
        for corner in CORNERS:
            if flags[corner] == "1":
                row[corner] += 1
        needed = [corner for corner in CORNERS if flags[corner] == "1"]
        if needed == ["FF"]:
            row["FF only"] += 1
        if not needed and all(flags[corner] == "0" for corner in CORNERS):
            row["none"] += 1
        if all(flags[corner] == "-" for corner in CORNERS):
            row["off path"] += 1

    columns = ("buffers", "SS", "TT", "FF", "FF only", "none", "off path")
    lines = ["Hold buffers of the final database: endpoint class of their fan-out, stage that added them,",
             "and how many are needed at each corner (an endpoint on whose worst hold path the buffer lies",
             "would miss hold without the hold buffers' delay on that path). 'none': on a worst path at",
             "every corner but needed at none; 'off path': on no endpoint's worst hold path at any corner.",
             "Mode func with scan_en released, extracted RC.", "",
             f"{'class':11s} {'stage':13s} " + " ".join(f"{c:>8s}" for c in columns)]
    totals = collections.Counter()
    for key in sorted(rows):
        row = rows[key]
        totals.update(row)
        lines.append(f"{key[0]:11s} {key[1]:13s} " + " ".join(f"{row[c]:8d}" for c in columns))
    lines.append(f"{'all':11s} {'':13s} " + " ".join(f"{totals[c]:8d}" for c in columns))
    # buffers (BUF*) and hold cells (HB*) alike, by master and class
    masters = collections.Counter((master, kind) for master, kind in buffers.values())
    lines.append("")
    lines.append("by master (buffers and hold cells): " + ", ".join(
        f"{m} {n}" for m, n in sorted(collections.Counter(m for m, _ in buffers.values()).items())))
    for master, kind in sorted(masters):
        lines.append(f"  {master:24s} {kind:11s} {masters[(master, kind)]:8d}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "hold_buffers.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
