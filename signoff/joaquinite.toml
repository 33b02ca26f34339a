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
# The sign-off adds macro_mw to the power that each macro's Liberty gives. In
# the full_load run Liberty gives a 256x256 3.17 to 3.20 mW (2.95 mW of it is
# 1.345 pJ per clock edge), so 1.81 mW more makes the specification's 5 mW.
# A 256x64 already gets 3.09 to 3.14 mW from the same clock energy, more than
# its 1.5 mW, and no negative figure can be added, so it counts with its
# Liberty power alone.
macro_mw.fakeram7_256x256 = 1.81

# Bumps at 50 um pitch, VDD and VSS alternating in both directions
# Bump centres lie at x = 15.236 + 50 i and y = 24.175 + 50 j (i = 0 to 4,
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
  ["M9", 10.549, 19.488],
  ["M9", 10.549, 25.738],
  ["M9", 10.549, 31.988],
  ["M9", 16.799, 19.488],
  ["M9", 16.799, 25.738],
  ["M9", 16.799, 31.988],
  ["M9", 23.049, 19.488],
  ["M9", 23.049, 25.738],
  ["M9", 23.049, 31.988],
  ["M9", 110.549, 19.488],
  ["M9", 110.549, 25.738],
  ["M9", 110.549, 31.988],
  ["M9", 116.799, 19.488],
  ["M9", 116.799, 25.738],
  ["M9", 116.799, 31.988],
  ["M9", 123.049, 19.488],
  ["M9", 123.049, 25.738],
  ["M9", 123.049, 31.988],
  ["M9", 210.549, 19.488],
  ["M9", 210.549, 25.738],
  ["M9", 210.549, 31.988],
  ["M9", 216.799, 19.488],
  ["M9", 216.799, 25.738],
  ["M9", 216.799, 31.988],
  ["M9", 223.049, 19.488],
  ["M9", 223.049, 25.738],
  ["M9", 223.049, 31.988],
  ["M9", 60.549, 69.488],
  ["M9", 60.549, 75.738],
  ["M9", 60.549, 81.988],
  ["M9", 66.799, 69.488],
  ["M9", 66.799, 75.738],
  ["M9", 66.799, 81.988],
  ["M9", 73.049, 69.488],
  ["M9", 73.049, 75.738],
  ["M9", 73.049, 81.988],
  ["M9", 160.549, 69.488],
  ["M9", 160.549, 75.738],
  ["M9", 160.549, 81.988],
  ["M9", 166.799, 69.488],
  ["M9", 166.799, 75.738],
  ["M9", 166.799, 81.988],
  ["M9", 173.049, 69.488],
  ["M9", 173.049, 75.738],
  ["M9", 173.049, 81.988],
  ["M9", 10.549, 119.488],
  ["M9", 10.549, 125.738],
  ["M9", 10.549, 131.988],
  ["M9", 16.799, 119.488],
  ["M9", 16.799, 125.738],
  ["M9", 16.799, 131.988],
  ["M9", 23.049, 119.488],
  ["M9", 23.049, 125.738],
  ["M9", 23.049, 131.988],
  ["M9", 110.549, 119.488],
  ["M9", 110.549, 125.738],
  ["M9", 110.549, 131.988],
  ["M9", 116.799, 119.488],
  ["M9", 116.799, 125.738],
  ["M9", 116.799, 131.988],
  ["M9", 123.049, 119.488],
  ["M9", 123.049, 125.738],
  ["M9", 123.049, 131.988],
  ["M9", 210.549, 119.488],
  ["M9", 210.549, 125.738],
  ["M9", 210.549, 131.988],
  ["M9", 216.799, 119.488],
  ["M9", 216.799, 125.738],
  ["M9", 216.799, 131.988],
  ["M9", 223.049, 119.488],
  ["M9", 223.049, 125.738],
  ["M9", 223.049, 131.988],
  ["M9", 60.549, 169.488],
  ["M9", 60.549, 175.738],
  ["M9", 60.549, 181.988],
  ["M9", 66.799, 169.488],
  ["M9", 66.799, 175.738],
  ["M9", 66.799, 181.988],
  ["M9", 73.049, 169.488],
  ["M9", 73.049, 175.738],
  ["M9", 73.049, 181.988],
  ["M9", 160.549, 169.488],
  ["M9", 160.549, 175.738],
  ["M9", 160.549, 181.988],
  ["M9", 166.799, 169.488],
  ["M9", 166.799, 175.738],
  ["M9", 166.799, 181.988],
  ["M9", 173.049, 169.488],
  ["M9", 173.049, 175.738],
  ["M9", 173.049, 181.988],
  ["M9", 10.549, 219.488],
  ["M9", 10.549, 225.738],
  ["M9", 10.549, 231.988],
  ["M9", 16.799, 219.488],
  ["M9", 16.799, 225.738],
  ["M9", 16.799, 231.988],
  ["M9", 23.049, 219.488],
  ["M9", 23.049, 225.738],
  ["M9", 23.049, 231.988],
  ["M9", 110.549, 219.488],
  ["M9", 110.549, 225.738],
  ["M9", 110.549, 231.988],
  ["M9", 116.799, 219.488],
  ["M9", 116.799, 225.738],
  ["M9", 116.799, 231.988],
  ["M9", 123.049, 219.488],
  ["M9", 123.049, 225.738],
  ["M9", 123.049, 231.988],
  ["M9", 210.549, 219.488],
  ["M9", 210.549, 225.738],
  ["M9", 210.549, 231.988],
  ["M9", 216.799, 219.488],
  ["M9", 216.799, 225.738],
  ["M9", 216.799, 231.988],
  ["M9", 223.049, 219.488],
  ["M9", 223.049, 225.738],
  ["M9", 223.049, 231.988],
  ["M9", 60.549, 269.488],
  ["M9", 60.549, 275.738],
  ["M9", 60.549, 281.988],
  ["M9", 66.799, 269.488],
  ["M9", 66.799, 275.738],
  ["M9", 66.799, 281.988],
  ["M9", 73.049, 269.488],
  ["M9", 73.049, 275.738],
  ["M9", 73.049, 281.988],
  ["M9", 160.549, 269.488],
  ["M9", 160.549, 275.738],
  ["M9", 160.549, 281.988],
  ["M9", 166.799, 269.488],
  ["M9", 166.799, 275.738],
  ["M9", 166.799, 281.988],
  ["M9", 173.049, 269.488],
  ["M9", 173.049, 275.738],
  ["M9", 173.049, 281.988],
]
VSS = [
  ["M9", 57.424, 16.363],
  ["M9", 57.424, 22.613],
  ["M9", 57.424, 28.863],
  ["M9", 63.674, 16.363],
  ["M9", 63.674, 22.613],
  ["M9", 63.674, 28.863],
  ["M9", 69.924, 16.363],
  ["M9", 69.924, 22.613],
  ["M9", 69.924, 28.863],
  ["M9", 157.424, 16.363],
  ["M9", 157.424, 22.613],
  ["M9", 157.424, 28.863],
  ["M9", 163.674, 16.363],
  ["M9", 163.674, 22.613],
  ["M9", 163.674, 28.863],
  ["M9", 169.924, 16.363],
  ["M9", 169.924, 22.613],
  ["M9", 169.924, 28.863],
  ["M9", 7.424, 66.363],
  ["M9", 7.424, 72.613],
  ["M9", 7.424, 78.863],
  ["M9", 13.674, 66.363],
  ["M9", 13.674, 72.613],
  ["M9", 13.674, 78.863],
  ["M9", 19.924, 66.363],
  ["M9", 19.924, 72.613],
  ["M9", 19.924, 78.863],
  ["M9", 107.424, 66.363],
  ["M9", 107.424, 72.613],
  ["M9", 107.424, 78.863],
  ["M9", 113.674, 66.363],
  ["M9", 113.674, 72.613],
  ["M9", 113.674, 78.863],
  ["M9", 119.924, 66.363],
  ["M9", 119.924, 72.613],
  ["M9", 119.924, 78.863],
  ["M9", 207.424, 66.363],
  ["M9", 207.424, 72.613],
  ["M9", 207.424, 78.863],
  ["M9", 213.674, 66.363],
  ["M9", 213.674, 72.613],
  ["M9", 213.674, 78.863],
  ["M9", 219.924, 66.363],
  ["M9", 219.924, 72.613],
  ["M9", 219.924, 78.863],
  ["M9", 57.424, 116.363],
  ["M9", 57.424, 122.613],
  ["M9", 57.424, 128.863],
  ["M9", 63.674, 116.363],
  ["M9", 63.674, 122.613],
  ["M9", 63.674, 128.863],
  ["M9", 69.924, 116.363],
  ["M9", 69.924, 122.613],
  ["M9", 69.924, 128.863],
  ["M9", 157.424, 116.363],
  ["M9", 157.424, 122.613],
  ["M9", 157.424, 128.863],
  ["M9", 163.674, 116.363],
  ["M9", 163.674, 122.613],
  ["M9", 163.674, 128.863],
  ["M9", 169.924, 116.363],
  ["M9", 169.924, 122.613],
  ["M9", 169.924, 128.863],
  ["M9", 7.424, 166.363],
  ["M9", 7.424, 172.613],
  ["M9", 7.424, 178.863],
  ["M9", 13.674, 166.363],
  ["M9", 13.674, 172.613],
  ["M9", 13.674, 178.863],
  ["M9", 19.924, 166.363],
  ["M9", 19.924, 172.613],
  ["M9", 19.924, 178.863],
  ["M9", 107.424, 166.363],
  ["M9", 107.424, 172.613],
  ["M9", 107.424, 178.863],
  ["M9", 113.674, 166.363],
  ["M9", 113.674, 172.613],
  ["M9", 113.674, 178.863],
  ["M9", 119.924, 166.363],
  ["M9", 119.924, 172.613],
  ["M9", 119.924, 178.863],
  ["M9", 207.424, 166.363],
  ["M9", 207.424, 172.613],
  ["M9", 207.424, 178.863],
  ["M9", 213.674, 166.363],
  ["M9", 213.674, 172.613],
  ["M9", 213.674, 178.863],
  ["M9", 219.924, 166.363],
  ["M9", 219.924, 172.613],
  ["M9", 219.924, 178.863],
  ["M9", 57.424, 216.363],
  ["M9", 57.424, 222.613],
  ["M9", 57.424, 228.863],
  ["M9", 63.674, 216.363],
  ["M9", 63.674, 222.613],
  ["M9", 63.674, 228.863],
  ["M9", 69.924, 216.363],
  ["M9", 69.924, 222.613],
  ["M9", 69.924, 228.863],
  ["M9", 157.424, 216.363],
  ["M9", 157.424, 222.613],
  ["M9", 157.424, 228.863],
  ["M9", 163.674, 216.363],
  ["M9", 163.674, 222.613],
  ["M9", 163.674, 228.863],
  ["M9", 169.924, 216.363],
  ["M9", 169.924, 222.613],
  ["M9", 169.924, 228.863],
  ["M9", 7.424, 266.363],
  ["M9", 7.424, 272.613],
  ["M9", 7.424, 278.863],
  ["M9", 13.674, 266.363],
  ["M9", 13.674, 272.613],
  ["M9", 13.674, 278.863],
  ["M9", 19.924, 266.363],
  ["M9", 19.924, 272.613],
  ["M9", 19.924, 278.863],
  ["M9", 107.424, 266.363],
  ["M9", 107.424, 272.613],
  ["M9", 107.424, 278.863],
  ["M9", 113.674, 266.363],
  ["M9", 113.674, 272.613],
  ["M9", 113.674, 278.863],
  ["M9", 119.924, 266.363],
  ["M9", 119.924, 272.613],
  ["M9", 119.924, 278.863],
  ["M9", 207.424, 266.363],
  ["M9", 207.424, 272.613],
  ["M9", 207.424, 278.863],
  ["M9", 213.674, 266.363],
  ["M9", 213.674, 272.613],
  ["M9", 213.674, 278.863],
  ["M9", 219.924, 266.363],
  ["M9", 219.924, 272.613],
  ["M9", 219.924, 278.863],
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
reason = "The BIST request register of the TAP enters a two-flop synchroniser on the core clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy*", "u_mbist.done*"]
reason = "BIST busy and done enter the TAP's two-flop synchroniser on TCK."

[[crossing]]
scheme = "qualified"
from = ["u_ctx_store.u_ram.fail*", "g_lane*.u_lane.u_hash.u_bank_*.fail*", "g_lane*.u_lane.u_window.u_*.fail*"]
reason = "The sticky fail bits are steady from the end of the march; the TAP takes them on the rise of its synchronised done."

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
