#!/usr/bin/env python3
"""Bound on what metal fill costs the worst setup and hold paths of a routed level.

Sign-off's extraction reads no fill. The level's DEF is extracted twice with the same tool, once as it is and
once with every fill shape made part of the ground net, and each mode is timed on both at the slow and the fast
corner. Grounded fill couples more than floating fill does, so the second reading bounds the first from below.
The report ends in PASS only if every bounded slack is non-negative.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--constraints", help="folder of the level's constraints by mode; default constraints/LEVEL")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--above", help="DEF of the level that places this one, whose fill lies over it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError("no UNITS in the DEF")
    return int(match.group(1))


def def_fills(text):
    """Rectangles of the FILLS section, as (layer, x0, y0, x1, y1)."""
    match = re.search(r"^FILLS (\d+) ;(.*?)^END FILLS", text, re.M | re.S)
    if not match:
        return []
    fills = []
    layer = None
    for line in match.group(2).splitlines():
        named = re.match(r"\s*- LAYER (\S+)", line)
        if named:
            layer = named.group(1)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            x0, y0, x1, y1 = map(int, rect.groups())
            fills.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if len(fills) != int(match.group(1)):
        raise ValueError(f"FILLS says {match.group(1)} shapes, {len(fills)} read")
    return fills


def fill_above(above_file, level, size):
    """Fill of the placing level over each copy of this one, in this level's coordinates, all copies together."""
    with open(above_file) as stream:
        text = stream.read()
    width, height = size
    copies = re.findall(rf"^\s*- (\S+) {level} \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not copies:
        raise ValueError(f"{above_file} places no {level}")
    shapes = set()
    for layer, x0, y0, x1, y1 in def_fills(text):
        for _, x, y, orient in copies:
            x, y = int(x), int(y)
            if orient in ("N", "FS"):
                u0, u1 = x0 - x, x1 - x
            elif orient in ("S", "FN"):
                u0, u1 = x + width - x1, x + width - x0
            else:
                raise ValueError(f"orientation {orient} not handled")
            if orient in ("N", "FN"):
                v0, v1 = y0 - y, y1 - y
            else:
                v0, v1 = y + height - y1, y + height - y0
            if u1 > 0 and v1 > 0 and u0 < width and v0 < height:
                shapes.add((layer, max(u0, 0), max(v0, 0), min(u1, width), min(v1, height)))
    return sorted(shapes), len(copies)


def die_size(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise ValueError("no DIEAREA in the DEF")
    x0, y0, x1, y1 = map(int, match.groups())
    return x1 - x0, y1 - y0


def run(command, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} exited {result.returncode}, see {log}")


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    openroad = [args.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", "flow/fill_bound.tcl"]
    base_env = dict(os.environ, DEF_FILE=args.def_file)

    with open(args.def_file) as stream:
        text = stream.read()
    fills = def_fills(text)
    if not fills:
        raise ValueError(f"{args.def_file} has no fill")
    above_file = ""
    above_count = 0
    if args.above:
        with open(args.def_file) as stream:
            size = die_size(stream.read())
        shapes, copies = fill_above(args.above, args.level, size)
        above_file = os.path.join(args.out, "fill_above.txt")
        with open(above_file, "w") as stream:
            for shape in shapes:
                stream.write(" ".join(map(str, shape)) + "\n")
        above_count = len(shapes)
        if above_count == 0:
            raise ValueError(f"no fill of {args.above} over {args.level}")

    # Extraction, without and with grounded fill
    readings = {"without": "0", "grounded": "1"}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = []
        for reading, grounded in readings.items():
            env = dict(base_env, STEP="extract", GROUNDED=grounded, ABOVE_FILE=above_file,
                       SPEF_FILE=os.path.join(args.out, f"{reading}.spef"))
            jobs.append(pool.submit(run, openroad, env, os.path.join(args.out, f"extract_{reading}.log")))
        for job in jobs:
            job.result()
    for reading in readings:
        for corner in ("slow", "fast"):
            subprocess.run(["tclsh", "flow/spef.tcl", corner, os.path.join(args.out, f"{reading}.spef"),
                            os.path.join(args.out, f"{reading}_{corner}.spef")], check=True)
    with open(os.path.join(args.out, "extract_grounded.log")) as stream:
        grounded_log = stream.read()
    match = re.search(r"^grounded fill shapes: (\d+)", grounded_log, re.M)
    if not match or int(match.group(1)) != len(fills) + above_count:
        raise RuntimeError(f"the grounded extraction did not take all {len(fills) + above_count} fill shapes")

    # Timing, every mode at both corners in both readings
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    runs = [(reading, mode, corner) for reading in readings for mode in args.modes for corner in libs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for reading, mode, corner in runs:
            env = dict(base_env, STEP="timing", LIB_FILES=" ".join(libs[corner]),
                       SDC_FILE=os.path.join(args.constraints or f"constraints/{args.level}", f"{mode}.sdc"),
                       SPEF_FILE=os.path.join(args.out, f"{reading}_{corner}.spef"))
            log = os.path.join(args.out, f"timing_{reading}_{mode}_{corner}.log")
            jobs[(reading, mode, corner)] = (pool.submit(run, openroad, env, log), log)
        slack = {}
        for key, (job, log) in jobs.items():
            job.result()
            with open(log) as stream:
                found = re.findall(r"^slack setup (\S+) hold (\S+)$", stream.read(), re.M)
            if len(found) != 1:
                raise RuntimeError(f"no slack line in {log}")
            slack[key] = tuple(float(value) for value in found[0])

    # Report
    lines = [f"Fill bound of {args.level}: {len(fills)} fill shapes of its own"
             + (f" and {above_count} of the level above, over all its copies" if above_count else "")
             + ", grounded", "",
             f"{'mode':8} {'corner':6} {'setup':>8} {'bounded':>8} {'change':>8} {'hold':>8} {'bounded':>8} {'change':>8}"]
    worst = None
    for mode in args.modes:
        for corner in libs:
            setup, hold = slack[("without", mode, corner)]
            bound_setup, bound_hold = slack[("grounded", mode, corner)]
            lines.append(f"{mode:8} {corner:6} {setup:8.3f} {bound_setup:8.3f} {bound_setup - setup:8.3f} "
                         f"{hold:8.3f} {bound_hold:8.3f} {bound_hold - hold:8.3f}")
            low = min(bound_setup, bound_hold)
            worst = low if worst is None else min(worst, low)
    lines.append("")
    lines.append(f"worst bounded slack {worst:.3f} ns")
    lines.append("PASS" if worst >= 0 else "FAIL")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "fill_bound.txt"), "w") as stream:
        stream.write(report)
    print(report, end="")
    return 0 if worst >= 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"fill_bound: {error}\nFAIL")
        sys.exit(1)
