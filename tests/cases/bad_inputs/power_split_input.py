#!/usr/bin/env python3
# a power folder whose one standard cell has no threshold-voltage class
import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "clocks.log"), "w") as log:
    log.write("GROUP clock clkbuf_0_clk\nGROUP sequential state_reg\n")
with open(os.path.join(out, "instances.tsv"), "w") as table:
    table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    table.write("clkbuf_0_clk\tBUFx12f_ASAP7_75t_SL\t1e-6\t2e-6\t1e-9\t3.001e-6\n")
    table.write("state_reg\tSDFHx1_ASAP7_75t_L\t1e-6\t1e-7\t1e-9\t1.101e-6\n")
    table.write("sum_gate\tNAND2x1_ASAP7_75t\t1e-7\t1e-7\t1e-9\t2.01e-7\n")
print(f"power folder with an unclassed cell in {out}")
