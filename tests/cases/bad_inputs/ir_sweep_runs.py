#!/usr/bin/env python3
# Sign-off ir reports for every alignment of a 2.5 um grid, with a drop
# that is a smooth function of the alignment. 'missing' deletes the report of
# the coarse alignment (10, 0), 'unread' garbles one VSS item.
# usage: ir_sweep_runs.py OUT good|missing|unread
import json
import math
import os
import sys

out, kind = sys.argv[1], sys.argv[2]


def name_of(vdd):
    return "a" + "_".join(f"{v:05.1f}".replace(".", "p") for v in vdd)


def drop(x, y, phase):
    return 1.5 + 0.8 * math.sin(2 * math.pi * (x + phase) / 50) * math.cos(2 * math.pi * y / 50)


for i in range(20):
    for j in range(20):
        vdd = (i * 2.5, j * 2.5)
        folder = os.path.join(out, "runs", name_of(vdd))
        os.makedirs(folder, exist_ok=True)
        items = []
        for rail, phase in (("VDD", 0.0), ("VSS", 17.0)):
            pct = drop(*vdd, phase)
            status = "pass" if pct <= 2 else "fail"
            items.append({"name": f"drop/{rail}", "status": status,
                          "text": f"{pct:.3f} % (at most 2), {pct * 7:.1f} mV at cell_{rail} (10.0, 20.0)"})
        report = {"checks": {"ir": {"status": "pass", "items": items,
                                    "notes": ["static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources"]}}}
        if kind == "unread" and vdd == (20.0, 20.0):
            items[1]["text"] = "drop could not be read"
        json.dump(report, open(os.path.join(folder, "report.json"), "w"))
if kind == "missing":
    os.remove(os.path.join(out, "runs", name_of((10.0, 0.0)), "report.json"))
print(f"ir sweep runs ({kind}) in {out}")
