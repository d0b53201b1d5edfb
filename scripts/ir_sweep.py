#!/usr/bin/env python3
"""Static IR drop of a layout at bump alignments over the whole bump period."""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ("VDD", "VSS")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--config", default="signoff/azb.toml", help="the sign-off configuration to copy")
parser.add_argument("--odb", required=True, help="the final database to judge")
parser.add_argument("--synth", help="the synthesis netlist (default: the configuration's)")
parser.add_argument("--gds", help="the GDS (default: the configuration's)")
parser.add_argument("--out", required=True, help="folder for the configurations, runs and table")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
parser.add_argument("--step", type=float, default=10.0, help="coarse step, um")
parser.add_argument("--fine", type=float, default=2.5, help="fine step around each rail's worst, um")
parser.add_argument("--jobs", type=int, default=6, help="sign-off runs side by side")
parser.add_argument("--threads", type=int, default=2, help="-j of each sign-off run")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit, % of the supply")
parser.add_argument("--at", action="append", default=[], metavar="X,Y",
                    help="judge only these VDD bump alignments, with no fine stage (for grid probes)")
parser.add_argument("--source", default=None, help="the run and database stage named in the table, e.g. 'run r15, final database'")
parser.add_argument("--table-only", action="store_true", help="read the runs in --out, run nothing")
parser.add_argument("--require", action="store_true", help="fail on a drop over the limit too")
args = parser.parse_args()


def fail(message):
    print(f"ir_sweep: FAIL {message}")
    sys.exit(1)


def wrap(value):
    return round(value % args.pitch, 3)


def name_of(vdd):
    return "a" + "_".join(f"{v:05.1f}".replace(".", "p") for v in vdd)


def vss_of(vdd):
    return (wrap(vdd[0] + args.pitch / 2), wrap(vdd[1] + args.pitch / 2))


def coarse():
    count = int(round(args.pitch / args.step))
    if count * args.step < args.pitch - 1e-6:
        count += 1
    spacing = args.pitch / count
    return [(wrap(i * spacing), wrap(j * spacing)) for j in range(count) for i in range(count)]


# CONFIGURATION
# The copy differs from the configuration in its [files] paths and in the
# two source lists of [power], which bump_sources.py writes for the
# alignment.
base = open(os.path.join(ROOT, args.config)).read()
files = {"odb": os.path.abspath(args.odb)}
if args.synth:
    files["synth"] = os.path.abspath(args.synth)
if args.gds:
    files["gds"] = os.path.abspath(args.gds)
for key, path in files.items():
    base, count = re.subn(rf'^{key} = ".*"$', f'{key} = "{path}"', base, flags=re.M)
    if count != 1:
        fail(f"{args.config} has no single '{key} =' line")
sources_pattern = re.compile(r"^sources\.VDD = \[\n(?:.*\n)*?\]\nsources\.VSS = \[\n(?:.*\n)*?\]\n", re.M)
if len(sources_pattern.findall(base)) != 1:
    fail(f"{args.config} has no single pair of source lists")


def configure(vdd):
    vss = vss_of(vdd)
    lists = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/bump_sources.py"),
                            "--vdd", str(vdd[0]), str(vdd[1]), "--vss", str(vss[0]), str(vss[1])],
                           check=True, capture_output=True, text=True).stdout
    path = os.path.join(args.out, "config", name_of(vdd) + ".toml")
    text = sources_pattern.sub(lambda match: lists, base)
    text = re.sub(r"^# POWER\n(#.*\n)*", f"# POWER\n# Alignment of the IR sweep: a VDD bump at {vdd}, a VSS bump at {vss} um.\n", text, flags=re.M)
    with open(path, "w") as output:
        output.write(text)
    return path


def run(vdd):
    config = configure(vdd)
    folder = os.path.join(args.out, "runs", name_of(vdd))
    with open(folder + ".log", "w") as log:
        subprocess.run(["signoff", "run", config, "--only", "ir", "-j", str(args.threads), "--out", folder],
                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return vdd


# RESULTS
# The ir check's items read "1.706 % (at most 2), 11.9 mV at NODE (X, Y)".
item_pattern = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+) \(([-0-9.]+), ([-0-9.]+)\)$")
points_pattern = re.compile(r"(VDD|VSS) at the ([0-9]+) points")


def result(vdd):
    path = os.path.join(args.out, "runs", name_of(vdd), "report.json")
    try:
        report = json.load(open(path))
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"{name_of(vdd)}: no ir check in {path} ({error!r})"
    points = dict(points_pattern.findall(" ".join(check.get("notes", []))))
    rails = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            return None, f"{name_of(vdd)}: {len(items)} items drop/{rail}"
        match = item_pattern.match(items[0].get("text", ""))
        if not match or items[0].get("status") not in ("pass", "fail"):
            return None, f"{name_of(vdd)}: unread item drop/{rail}: {items[0]}"
        if rail not in points:
            return None, f"{name_of(vdd)}: no feed point count for {rail}"
        pct, mv, node, x, y = match.groups()
        rails[rail] = {"pct": float(pct), "mv": float(mv), "node": node, "x": float(x), "y": float(y),
                       "points": int(points[rail])}
    return rails, None


# A run that gives no reading of both rails fails the sweep. A drop over
# the limit is a MISS line, and fails it only with --require.
os.makedirs(os.path.join(args.out, "config"), exist_ok=True)
os.makedirs(os.path.join(args.out, "runs"), exist_ok=True)


def stage(alignments):
    todo = [vdd for vdd in alignments if args.table_only is False]
    if todo:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for vdd in pool.map(run, todo):
                print(f"ir_sweep: ran {name_of(vdd)}", flush=True)
    results, errors = {}, []
    for vdd in alignments:
        rails, error = result(vdd)
        if error:
            errors.append(error)
        else:
            results[vdd] = rails
    return results, errors


if args.at:
    alignments = {tuple(wrap(float(v)) for v in text.split(",")): "chosen" for text in args.at}
else:
    alignments = {vdd: "coarse" for vdd in coarse()}
results, errors = stage(list(alignments))
if errors:
    for error in errors:
        print(f"ir_sweep: FAIL {error}")
    fail(f"{len(errors)} of {len(alignments)} coarse alignments have no result")

fine = []
for rail in RAILS if not args.at else ():
    worst = max(results, key=lambda vdd: results[vdd][rail]["pct"])
    for dj in (-1, 0, 1):
        for di in (-1, 0, 1):
            vdd = (wrap(worst[0] + di * args.fine), wrap(worst[1] + dj * args.fine))
            if vdd not in alignments:
                alignments[vdd] = f"fine {rail}"
                fine.append(vdd)
fine_results, errors = stage(fine)
if errors:
    for error in errors:
        print(f"ir_sweep: FAIL {error}")
    fail(f"{len(errors)} of {len(fine)} fine alignments have no result")
results.update(fine_results)
missing = [name_of(vdd) for vdd in alignments if vdd not in results]
if missing:
    fail(f"alignments without a result: {' '.join(missing)}")

# TABLE
order = sorted(alignments, key=lambda vdd: (alignments[vdd] != "coarse", vdd[1], vdd[0]))
with open(os.path.join(args.out, "sweep.csv"), "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["stage", "vdd_x", "vdd_y", "vss_x", "vss_y"] +
                    [f"{rail}_{key}" for rail in RAILS for key in ("points", "pct", "mv", "node", "x", "y")])
    for vdd in order:
        writer.writerow([alignments[vdd], *vdd, *vss_of(vdd)] +
                        [results[vdd][rail][key] for rail in RAILS for key in ("points", "pct", "mv", "node", "x", "y")])

if not args.source:
    fail("the table needs --source, the run and database stage that were swept")
lines = [f"Generated by scripts/ir_sweep.py from {len(results)} sign-off IR runs on {args.source}.", "",
         ".. list-table::", "   :header-rows: 1", "",
         "   * - stage", "     - VDD bump, VSS bump (um)", "     - VDD drop", "     - VDD worst node",
         "     - VSS drop", "     - VSS worst node"]
for vdd in order:
    row = results[vdd]
    lines += [f"   * - {alignments[vdd]}", f"     - ({vdd[0]:g}, {vdd[1]:g}), ({vss_of(vdd)[0]:g}, {vss_of(vdd)[1]:g})"]
    for rail in RAILS:
        lines += [f"     - {row[rail]['pct']:.2f}% ({row[rail]['mv']:.1f} mV, {row[rail]['points']} points)",
                  f"     - ``{row[rail]['node']}`` ({row[rail]['x']:g}, {row[rail]['y']:g})"]
summary = []
misses = 0
for rail in RAILS:
    worst = max(results, key=lambda vdd: results[vdd][rail]["pct"])
    best = min(results, key=lambda vdd: results[vdd][rail]["pct"])
    over = [vdd for vdd in results if results[vdd][rail]["pct"] > args.limit]
    misses += len(over)
    for label, vdd in (("worst", worst), ("best", best)):
        row = results[vdd][rail]
        summary.append(f"ir_sweep: {rail} {label} {row['pct']:.3f}% ({row['mv']:.1f} mV) at VDD bump {vdd}, VSS bump {vss_of(vdd)}: {row['node']} ({row['x']:g}, {row['y']:g})")
    if over:
        summary.append(f"ir_sweep: {rail} MISS over {args.limit}% at {len(over)} of {len(results)} alignments")
    else:
        summary.append(f"ir_sweep: {rail} within {args.limit}% at all {len(results)} alignments")
lines += [""] + ["| " + line for line in summary]
with open(os.path.join(args.out, "sweep.rst"), "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(summary))
print(f"ir_sweep: {len(results)} alignments ({sum(1 for s in alignments.values() if not s.startswith('fine'))} coarse, {len(fine)} fine), table {os.path.join(args.out, 'sweep.rst')}")
if args.require and misses:
    fail(f"{misses} rail drops over {args.limit}%")
