include = "signoff/azb.limits.toml"
design = "design.json"
# About 60,000 cells with fill aside: the tools get twice their time-outs.
patience = 2

[files]
synth = "build/azb/synth/azb_synth.v"
odb = "build/azb/final/azb_final.odb"
gds = "build/azb/final/azb_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/azb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azb_shift.sdc"]

# POWER
# Feed points stand for the chip's flip-chip bumps: VDD and VSS in a
# checkerboard, each rail at a 50 um pitch in x and y, so neighbouring bumps
# are 35 um apart. The macro is taken at the alignment where VDD bumps sit at
# x = 25, 75, 125 um and y = 25, 75 um of its die, and VSS bumps 25 um off in
# both. Only bumps whose 16 um pad lies wholly on the die are counted, six a
# rail, and each feeds the M9 straps of its net under the pad at three points.
[power]
sources.VDD = [
    ["M9", 18.36, 19.0], ["M9", 18.36, 25.0], ["M9", 18.36, 31.0], ["M9", 22.68, 19.0],
    ["M9", 22.68, 25.0], ["M9", 22.68, 31.0], ["M9", 27.00, 19.0], ["M9", 27.00, 25.0],
    ["M9", 27.00, 31.0], ["M9", 31.32, 19.0], ["M9", 31.32, 25.0], ["M9", 31.32, 31.0],
    ["M9", 18.36, 69.0], ["M9", 18.36, 75.0], ["M9", 18.36, 81.0], ["M9", 22.68, 69.0],
    ["M9", 22.68, 75.0], ["M9", 22.68, 81.0], ["M9", 27.00, 69.0], ["M9", 27.00, 75.0],
    ["M9", 27.00, 81.0], ["M9", 31.32, 69.0], ["M9", 31.32, 75.0], ["M9", 31.32, 81.0],
    ["M9", 70.20, 19.0], ["M9", 70.20, 25.0], ["M9", 70.20, 31.0], ["M9", 74.52, 19.0],
    ["M9", 74.52, 25.0], ["M9", 74.52, 31.0], ["M9", 78.84, 19.0], ["M9", 78.84, 25.0],
    ["M9", 78.84, 31.0], ["M9", 70.20, 69.0], ["M9", 70.20, 75.0], ["M9", 70.20, 81.0],
    ["M9", 74.52, 69.0], ["M9", 74.52, 75.0], ["M9", 74.52, 81.0], ["M9", 78.84, 69.0],
    ["M9", 78.84, 75.0], ["M9", 78.84, 81.0], ["M9", 117.72, 19.0], ["M9", 117.72, 25.0],
    ["M9", 117.72, 31.0], ["M9", 122.04, 19.0], ["M9", 122.04, 25.0], ["M9", 122.04, 31.0],
    ["M9", 126.36, 19.0], ["M9", 126.36, 25.0], ["M9", 126.36, 31.0], ["M9", 130.68, 19.0],
    ["M9", 130.68, 25.0], ["M9", 130.68, 31.0], ["M9", 117.72, 69.0], ["M9", 117.72, 75.0],
    ["M9", 117.72, 81.0], ["M9", 122.04, 69.0], ["M9", 122.04, 75.0], ["M9", 122.04, 81.0],
    ["M9", 126.36, 69.0], ["M9", 126.36, 75.0], ["M9", 126.36, 81.0], ["M9", 130.68, 69.0],
    ["M9", 130.68, 75.0], ["M9", 130.68, 81.0],
]
sources.VSS = [
    ["M9", 46.44, 44.0], ["M9", 46.44, 50.0], ["M9", 46.44, 56.0], ["M9", 50.76, 44.0],
    ["M9", 50.76, 50.0], ["M9", 50.76, 56.0], ["M9", 55.08, 44.0], ["M9", 55.08, 50.0],
    ["M9", 55.08, 56.0], ["M9", 46.44, 94.0], ["M9", 46.44, 100.0], ["M9", 46.44, 106.0],
    ["M9", 50.76, 94.0], ["M9", 50.76, 100.0], ["M9", 50.76, 106.0], ["M9", 55.08, 94.0],
    ["M9", 55.08, 100.0], ["M9", 55.08, 106.0], ["M9", 93.96, 44.0], ["M9", 93.96, 50.0],
    ["M9", 93.96, 56.0], ["M9", 98.28, 44.0], ["M9", 98.28, 50.0], ["M9", 98.28, 56.0],
    ["M9", 102.60, 44.0], ["M9", 102.60, 50.0], ["M9", 102.60, 56.0], ["M9", 106.92, 44.0],
    ["M9", 106.92, 50.0], ["M9", 106.92, 56.0], ["M9", 93.96, 94.0], ["M9", 93.96, 100.0],
    ["M9", 93.96, 106.0], ["M9", 98.28, 94.0], ["M9", 98.28, 100.0], ["M9", 98.28, 106.0],
    ["M9", 102.60, 94.0], ["M9", 102.60, 100.0], ["M9", 102.60, 106.0], ["M9", 106.92, 94.0],
    ["M9", 106.92, 100.0], ["M9", 106.92, 106.0], ["M9", 145.80, 44.0], ["M9", 145.80, 50.0],
    ["M9", 145.80, 56.0], ["M9", 150.12, 44.0], ["M9", 150.12, 50.0], ["M9", 150.12, 56.0],
    ["M9", 154.44, 44.0], ["M9", 154.44, 50.0], ["M9", 154.44, 56.0], ["M9", 145.80, 94.0],
    ["M9", 145.80, 100.0], ["M9", 145.80, 106.0], ["M9", 150.12, 94.0], ["M9", 150.12, 100.0],
    ["M9", 150.12, 106.0], ["M9", 154.44, 94.0], ["M9", 154.44, 100.0], ["M9", 154.44, 106.0],
]

# INSERTED LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin reset reaches its domain only through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, so the pin resets drive the logic directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_req_reg", "u_settings.commit_ack_reg", "u_settings.status[*]_reg"]
reason = "commit request, acknowledge and sticky status bits, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_offset[*]_reg", "u_ring_node.held_lane_en[*]_reg", "u_ring_node.held_verdict_en[*]_reg", "u_ring_node.held_clear_reg"]
gated_by = ["u_settings.u_request_sync.q_reg"]
reason = "the held bank is stable from the request's rise until the ring side sees the acknowledge, and the core takes it only on the synchronized request"
