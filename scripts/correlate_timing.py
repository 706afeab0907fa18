#!/usr/bin/env python3
"""Flow against sign-off: setup and hold slack of the worst endpoints, side by side.

    python3 scripts/correlate_timing.py --db build/final/bolgatanga.odb \
        --signoff build/signoff/bolgatanga --out build/correlation

From sign-off's per-endpoint slacks in mode func (timing/func/CORNER/sta.tsv) it takes the 20
worst setup and the 20 worst hold endpoints at SS, TT and FF, times them in the flow's sessions
(scripts/correlate_timing.tcl: variants stage, reread, single, ordered and final), and writes
OUT/correlation.txt: for each corner and check, each endpoint's slack by sign-off and by each
variant, and the largest difference of each variant from sign-off. It fails if an endpoint is
missing from a session or a session fails.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
VARIANTS = ("stage", "reread", "single", "ordered", "final")
COUNT = 20


def signoff_slacks(signoff_dir, corner):
    """{(check, endpoint): slack_ps} from sign-off's table of mode func at one corner."""
    path = os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise SystemExit(f"{path}: unread slack line: {line.strip()}")
            check = "setup" if fields[1] == "max" else "hold"
            if fields[2] not in ("setup", "hold", "output setup", "output hold"):
                raise SystemExit(f"{path}: unread slack line: {line.strip()}")
            key = (check, fields[5])
            value = float(fields[4]) * 1000.0
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise SystemExit(f"{path}: no slack lines")
    return slacks


def run(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"session failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    tcl = os.path.join(root, "scripts", "correlate_timing.tcl")
    openroad = ["openroad", "-no_init", "-no_splash", "-exit"]

    signoff = {corner: signoff_slacks(args.signoff, corner) for corner in CORNERS}
    chosen = {}
    names = set()
    for corner in CORNERS:
        for check in ("setup", "hold"):
            ranked = sorted((value, name) for (kind, name), value in signoff[corner].items() if kind == check)
            chosen[(corner, check)] = [name for value, name in ranked[:COUNT]]
            names.update(chosen[(corner, check)])
    endpoints = os.path.join(args.out, "endpoints.txt")
    with open(endpoints, "w") as handle:
        handle.write("\n".join(sorted(names)) + "\n")

    base = dict(os.environ, CT_DB=args.db, CT_ENDPOINTS=endpoints)
    spefs = {0: os.path.join(args.out, "platform.spef"), 1: os.path.join(args.out, "via.spef")}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, openroad + [tcl], dict(base, CT_EXTRACT="1", CT_VIA_RESISTANCE=str(via),
                                                         CT_SPEF=spefs[via]),
                            os.path.join(args.out, f"extract_{via}.log")) for via in spefs]
        for job in jobs:
            job.result()
        sessions = [("stage", "SS"), ("reread", "SS")] + \
            [(variant, corner) for variant in VARIANTS[2:] for corner in CORNERS]
        jobs = []
        for variant, corner in sessions:
            env = dict(base, CT_VARIANT=variant, CT_CORNER=corner,
                       CT_SPEF=spefs[1 if variant == "final" else 0],
                       CT_OUT=os.path.join(args.out, f"{variant}_{corner}.tsv"))
            jobs.append(pool.submit(run, openroad + [tcl], env, os.path.join(args.out, f"{variant}_{corner}.log")))
        for job in jobs:
            job.result()

    flow = {}
    wns = {}
    for variant, corner in sessions:
        with open(os.path.join(args.out, f"{variant}_{corner}.tsv")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise SystemExit(f"unread line in {variant}_{corner}.tsv: {line.strip()}")
                name_variant, name_corner, check, name, value = fields
                if check.startswith("wns_"):
                    wns[(name_variant, name_corner, check)] = float(value)
                    continue
                if value == "none":
                    raise SystemExit(f"{variant} {name_corner}: no {check} path to {name}")
                flow[(name_variant, name_corner, check, name)] = float(value)

    lines = ["Flow against sign-off, mode func, 980 ps: slack in ps of sign-off's 20 worst endpoints",
             "variants: stage = SS and FF in one session, SDC before SPEF, no via resistance (the flow's",
             "stages before this change); reread = stage with the SDC read again after the SPEF (the",
             "post-route repair now); single = one corner a session; ordered = SPEF before and after the",
             "SDC; final = ordered with sign-off's via resistances (the hold ECO stage and the outlook).",
             "A dash: the variant does not time that corner.", ""]
    summary = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            lines.append(f"{corner} {check}")
            lines.append(f"{'endpoint':70s} {'signoff':>8s} " + " ".join(f"{v:>8s}" for v in VARIANTS))
            worst = {variant: 0.0 for variant in VARIANTS}
            for name in chosen[(corner, check)]:
                reference = signoff[corner][(check, name)]
                cells = []
                for variant in VARIANTS:
                    key = (variant, corner, check, name)
                    if key in flow:
                        cells.append(f"{flow[key]:8.2f}")
                        worst[variant] = max(worst[variant], abs(flow[key] - reference))
                    else:
                        cells.append(f"{'-':>8s}")
                label = name if len(name) <= 70 else "..." + name[-67:]
                lines.append(f"{label:70s} {reference:8.2f} " + " ".join(cells))
            summary.append((corner, check, worst))
            lines.append("")
    lines.append("largest |flow - sign-off| over the 20 endpoints (ps)")
    lines.append(f"{'corner':6s} {'check':6s} " + " ".join(f"{v:>8s}" for v in VARIANTS))
    for corner, check, worst in summary:
        cells = [f"{worst[v]:8.2f}" if any((v, corner, check, n) in flow for n in chosen[(corner, check)])
                 else f"{'-':>8s}" for v in VARIANTS]
        lines.append(f"{corner:6s} {check:6s} " + " ".join(cells))
    lines.append("")
    lines.append("WNS over all endpoints (ps)")
    for corner in CORNERS:
        reference = (min(v for (k, n), v in signoff[corner].items() if k == "setup"),
                     min(v for (k, n), v in signoff[corner].items() if k == "hold"))
        cells = []
        for variant in VARIANTS:
            if (variant, corner, "wns_max") in wns:
                cells.append(f"{variant} {wns[(variant, corner, 'wns_max')]:.2f}/{wns[(variant, corner, 'wns_min')]:.2f}")
        lines.append(f"{corner}: signoff {reference[0]:.2f}/{reference[1]:.2f}; " + "; ".join(cells))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "correlation.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
