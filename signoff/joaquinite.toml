# Joaquinite-CMP sign-off configuration
include = "signoff/joaquinite.limits.toml"
design = "design.json"

[files]
synth = "build/synth/joaquinite.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Power runs: full_load, one_lane or idle, chosen by -D workload=NAME
[vars]
workload = "full_load"

# Power and IR drop of the chosen run, from its first taken beat to its end
[power]
mode = "func"
workload = "test=$workload"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"

# SRAM power at one access per cycle, as the specification estimates it
# The sign-off adds macro_mw to the power that each macro's Liberty gives. At
# the 769 ps period the specification takes a 256x256 at 5.9 mW and a 256x64
# at 1.8 mW (5% of that when disabled). The Liberty charges a macro 1.345 pJ
# per clock edge (3.498 mW at 769 ps) and 0.129 mW of leakage; in the
# full_load run at 909 ps its reads and writes added about 0.099 mW to a
# 256x256, 0.117 mW at 769 ps, so a 256x256 has about 3.74 mW by its Liberty
# and 2.16 mW more makes 5.9 mW. A 256x64 gets more than 3.5 mW from the same
# clock energy, above its 1.8 mW, and no negative figure can be added, so it
# counts with its Liberty power alone.
macro_mw.fakeram7_256x256 = 2.16

# Bumps at 50 um pitch, VDD and VSS alternating in both directions
# Bump centres lie at x = 15.452 + 50 i and y = 24.445 + 50 j (i = 0 to 4,
# j = 0 to 5, die coordinates), VDD where i + j is even. Each centre lies
# midway between the VSS and VDD straps of a pair on M8 and on M9 (2 um straps,
# pairs at 6.25 um, 3.125 um apart). A bump's 16 um pad feeds its net at the
# nine crossings of that net's M8 and M9 straps under it: at +1.5625, -4.6875
# and +7.8125 um from the centre in x and in y for VDD, at the negatives of
# these for VSS.
# Generated: the points below are reports/bump_sources.toml as the grid stage
# (flow/grid.tcl) writes it; make bump_sources compares the two.
[power.sources]
VDD = [
  ["M9", 10.764, 19.757],
  ["M9", 10.764, 26.007],
  ["M9", 10.764, 32.257],
  ["M9", 17.015, 19.757],
  ["M9", 17.015, 26.007],
  ["M9", 17.015, 32.257],
  ["M9", 23.265, 19.757],
  ["M9", 23.265, 26.007],
  ["M9", 23.265, 32.257],
  ["M9", 110.765, 19.757],
  ["M9", 110.765, 26.007],
  ["M9", 110.765, 32.257],
  ["M9", 117.015, 19.757],
  ["M9", 117.015, 26.007],
  ["M9", 117.015, 32.257],
  ["M9", 123.265, 19.757],
  ["M9", 123.265, 26.007],
  ["M9", 123.265, 32.257],
  ["M9", 210.765, 19.757],
  ["M9", 210.765, 26.007],
  ["M9", 210.765, 32.257],
  ["M9", 217.015, 19.757],
  ["M9", 217.015, 26.007],
  ["M9", 217.015, 32.257],
  ["M9", 223.265, 19.757],
  ["M9", 223.265, 26.007],
  ["M9", 223.265, 32.257],
  ["M9", 60.765, 69.758],
  ["M9", 60.765, 76.008],
  ["M9", 60.765, 82.258],
  ["M9", 67.015, 69.758],
  ["M9", 67.015, 76.008],
  ["M9", 67.015, 82.258],
  ["M9", 73.265, 69.758],
  ["M9", 73.265, 76.008],
  ["M9", 73.265, 82.258],
  ["M9", 160.765, 69.758],
  ["M9", 160.765, 76.008],
  ["M9", 160.765, 82.258],
  ["M9", 167.015, 69.758],
  ["M9", 167.015, 76.008],
  ["M9", 167.015, 82.258],
  ["M9", 173.265, 69.758],
  ["M9", 173.265, 76.008],
  ["M9", 173.265, 82.258],
  ["M9", 10.764, 119.758],
  ["M9", 10.764, 126.008],
  ["M9", 10.764, 132.258],
  ["M9", 17.015, 119.758],
  ["M9", 17.015, 126.008],
  ["M9", 17.015, 132.258],
  ["M9", 23.265, 119.758],
  ["M9", 23.265, 126.008],
  ["M9", 23.265, 132.258],
  ["M9", 110.765, 119.758],
  ["M9", 110.765, 126.008],
  ["M9", 110.765, 132.258],
  ["M9", 117.015, 119.758],
  ["M9", 117.015, 126.008],
  ["M9", 117.015, 132.258],
  ["M9", 123.265, 119.758],
  ["M9", 123.265, 126.008],
  ["M9", 123.265, 132.258],
  ["M9", 210.765, 119.758],
  ["M9", 210.765, 126.008],
  ["M9", 210.765, 132.258],
  ["M9", 217.015, 119.758],
  ["M9", 217.015, 126.008],
  ["M9", 217.015, 132.258],
  ["M9", 223.265, 119.758],
  ["M9", 223.265, 126.008],
  ["M9", 223.265, 132.258],
  ["M9", 60.765, 169.758],
  ["M9", 60.765, 176.008],
  ["M9", 60.765, 182.258],
  ["M9", 67.015, 169.758],
  ["M9", 67.015, 176.008],
  ["M9", 67.015, 182.258],
  ["M9", 73.265, 169.758],
  ["M9", 73.265, 176.008],
  ["M9", 73.265, 182.258],
  ["M9", 160.765, 169.758],
  ["M9", 160.765, 176.008],
  ["M9", 160.765, 182.258],
  ["M9", 167.015, 169.758],
  ["M9", 167.015, 176.008],
  ["M9", 167.015, 182.258],
  ["M9", 173.265, 169.758],
  ["M9", 173.265, 176.008],
  ["M9", 173.265, 182.258],
  ["M9", 10.764, 219.758],
  ["M9", 10.764, 226.008],
  ["M9", 10.764, 232.258],
  ["M9", 17.015, 219.758],
  ["M9", 17.015, 226.008],
  ["M9", 17.015, 232.258],
  ["M9", 23.265, 219.758],
  ["M9", 23.265, 226.008],
  ["M9", 23.265, 232.258],
  ["M9", 110.765, 219.758],
  ["M9", 110.765, 226.008],
  ["M9", 110.765, 232.258],
  ["M9", 117.015, 219.758],
  ["M9", 117.015, 226.008],
  ["M9", 117.015, 232.258],
  ["M9", 123.265, 219.758],
  ["M9", 123.265, 226.008],
  ["M9", 123.265, 232.258],
  ["M9", 210.765, 219.758],
  ["M9", 210.765, 226.008],
  ["M9", 210.765, 232.258],
  ["M9", 217.015, 219.758],
  ["M9", 217.015, 226.008],
  ["M9", 217.015, 232.258],
  ["M9", 223.265, 219.758],
  ["M9", 223.265, 226.008],
  ["M9", 223.265, 232.258],
  ["M9", 60.765, 269.758],
  ["M9", 60.765, 276.008],
  ["M9", 60.765, 282.258],
  ["M9", 67.015, 269.758],
  ["M9", 67.015, 276.008],
  ["M9", 67.015, 282.258],
  ["M9", 73.265, 269.758],
  ["M9", 73.265, 276.008],
  ["M9", 73.265, 282.258],
  ["M9", 160.765, 269.758],
  ["M9", 160.765, 276.008],
  ["M9", 160.765, 282.258],
  ["M9", 167.015, 269.758],
  ["M9", 167.015, 276.008],
  ["M9", 167.015, 282.258],
  ["M9", 173.265, 269.758],
  ["M9", 173.265, 276.008],
  ["M9", 173.265, 282.258],
]
VSS = [
  ["M9", 57.640, 16.632],
  ["M9", 57.640, 22.882],
  ["M9", 57.640, 29.132],
  ["M9", 63.890, 16.632],
  ["M9", 63.890, 22.882],
  ["M9", 63.890, 29.132],
  ["M9", 70.140, 16.632],
  ["M9", 70.140, 22.882],
  ["M9", 70.140, 29.132],
  ["M9", 157.640, 16.632],
  ["M9", 157.640, 22.882],
  ["M9", 157.640, 29.132],
  ["M9", 163.890, 16.632],
  ["M9", 163.890, 22.882],
  ["M9", 163.890, 29.132],
  ["M9", 170.140, 16.632],
  ["M9", 170.140, 22.882],
  ["M9", 170.140, 29.132],
  ["M9", 7.639, 66.633],
  ["M9", 7.639, 72.883],
  ["M9", 7.639, 79.133],
  ["M9", 13.889, 66.633],
  ["M9", 13.889, 72.883],
  ["M9", 13.889, 79.133],
  ["M9", 20.140, 66.633],
  ["M9", 20.140, 72.883],
  ["M9", 20.140, 79.133],
  ["M9", 107.640, 66.633],
  ["M9", 107.640, 72.883],
  ["M9", 107.640, 79.133],
  ["M9", 113.890, 66.633],
  ["M9", 113.890, 72.883],
  ["M9", 113.890, 79.133],
  ["M9", 120.140, 66.633],
  ["M9", 120.140, 72.883],
  ["M9", 120.140, 79.133],
  ["M9", 207.640, 66.633],
  ["M9", 207.640, 72.883],
  ["M9", 207.640, 79.133],
  ["M9", 213.890, 66.633],
  ["M9", 213.890, 72.883],
  ["M9", 213.890, 79.133],
  ["M9", 220.140, 66.633],
  ["M9", 220.140, 72.883],
  ["M9", 220.140, 79.133],
  ["M9", 57.640, 116.633],
  ["M9", 57.640, 122.883],
  ["M9", 57.640, 129.133],
  ["M9", 63.890, 116.633],
  ["M9", 63.890, 122.883],
  ["M9", 63.890, 129.133],
  ["M9", 70.140, 116.633],
  ["M9", 70.140, 122.883],
  ["M9", 70.140, 129.133],
  ["M9", 157.640, 116.633],
  ["M9", 157.640, 122.883],
  ["M9", 157.640, 129.133],
  ["M9", 163.890, 116.633],
  ["M9", 163.890, 122.883],
  ["M9", 163.890, 129.133],
  ["M9", 170.140, 116.633],
  ["M9", 170.140, 122.883],
  ["M9", 170.140, 129.133],
  ["M9", 7.639, 166.633],
  ["M9", 7.639, 172.883],
  ["M9", 7.639, 179.133],
  ["M9", 13.889, 166.633],
  ["M9", 13.889, 172.883],
  ["M9", 13.889, 179.133],
  ["M9", 20.140, 166.633],
  ["M9", 20.140, 172.883],
  ["M9", 20.140, 179.133],
  ["M9", 107.640, 166.633],
  ["M9", 107.640, 172.883],
  ["M9", 107.640, 179.133],
  ["M9", 113.890, 166.633],
  ["M9", 113.890, 172.883],
  ["M9", 113.890, 179.133],
  ["M9", 120.140, 166.633],
  ["M9", 120.140, 172.883],
  ["M9", 120.140, 179.133],
  ["M9", 207.640, 166.633],
  ["M9", 207.640, 172.883],
  ["M9", 207.640, 179.133],
  ["M9", 213.890, 166.633],
  ["M9", 213.890, 172.883],
  ["M9", 213.890, 179.133],
  ["M9", 220.140, 166.633],
  ["M9", 220.140, 172.883],
  ["M9", 220.140, 179.133],
  ["M9", 57.640, 216.633],
  ["M9", 57.640, 222.883],
  ["M9", 57.640, 229.133],
  ["M9", 63.890, 216.633],
  ["M9", 63.890, 222.883],
  ["M9", 63.890, 229.133],
  ["M9", 70.140, 216.633],
  ["M9", 70.140, 222.883],
  ["M9", 70.140, 229.133],
  ["M9", 157.640, 216.633],
  ["M9", 157.640, 222.883],
  ["M9", 157.640, 229.133],
  ["M9", 163.890, 216.633],
  ["M9", 163.890, 222.883],
  ["M9", 163.890, 229.133],
  ["M9", 170.140, 216.633],
  ["M9", 170.140, 222.883],
  ["M9", 170.140, 229.133],
  ["M9", 7.639, 266.633],
  ["M9", 7.639, 272.883],
  ["M9", 7.639, 279.133],
  ["M9", 13.889, 266.633],
  ["M9", 13.889, 272.883],
  ["M9", 13.889, 279.133],
  ["M9", 20.140, 266.633],
  ["M9", 20.140, 272.883],
  ["M9", 20.140, 279.133],
  ["M9", 107.640, 266.633],
  ["M9", 107.640, 272.883],
  ["M9", 107.640, 279.133],
  ["M9", 113.890, 266.633],
  ["M9", 113.890, 272.883],
  ["M9", 113.890, 279.133],
  ["M9", 120.140, 266.633],
  ["M9", 120.140, 272.883],
  ["M9", 120.140, 279.133],
  ["M9", 207.640, 266.633],
  ["M9", 207.640, 272.883],
  ["M9", 207.640, 279.133],
  ["M9", 213.890, 266.633],
  ["M9", 213.890, 272.883],
  ["M9", 213.890, 279.133],
  ["M9", 220.140, 266.633],
  ["M9", 220.140, 272.883],
  ["M9", 220.140, 279.133],
]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Modes: functional first, then scan shift and memory BIST.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan is added by the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps every core flop for its scan twin, stitches eight chains from scan_in to scan_out, and joins the test enables of the clock gates that synthesis inferred to scan_en."

# Core reset: synchronised in functional and BIST modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n enters the reset synchroniser, a two-flop synchroniser and one more flop, which asserts and releases the core reset on clock edges. The early reset for the port handshakes is taken after the second flop."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchroniser is bypassed and the tester drives rst_n in step with clk."

# TAP reset.
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops asynchronously, as IEEE 1149.1 defines it. It is released while TCK is quiet or with TMS high, so the TAP stays in Test-Logic-Reset."

# BIST control and status between TCK and the core clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*"]
reason = "The BIST request register of the TAP, loaded on the falling edge of TCK, enters a two-flop synchroniser on the core clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy_status*", "u_mbist.done*", "u_mbist.aborted*"]
reason = "BIST busy, done and aborted, each a core register, enter the TAP's two-flop synchroniser on TCK."

[[crossing]]
scheme = "qualified"
from = ["u_ctx_store.u_ram.fail*", "g_lane*.u_lane.u_hash.u_bank_*.fail*", "g_lane*.u_lane.u_window.u_*.fail*"]
reason = "The sticky fail bits are steady from the edge at which done rises; the TAP takes them on the rise of its synchronised done."

# Fail bits of the SRAM wrappers
[[coverage.exclude]]
module = "jq_sram_256x256"
text = ["bist_check && mismatch"]
reason = "Only a macro that returns a wrong bit sets the fail bit. The fault entries with a stuck bit in a window macro show it set."

[[coverage.exclude]]
module = "jq_sram_256x64"
text = ["bist_check && mismatch"]
reason = "Only a macro that returns a wrong bit sets the fail bit. The fault entries with a stuck bit in a hash bank and in the context store show it set."

# Memory BIST against a stuck bit in one macro each
[[fault]]
patch = "tests/faults/mbist_window_odd_lane2.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/mbist_hash_bank_b_lane2.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/mbist_context_store.patch"
fails = "bench:run/test=mbist"
