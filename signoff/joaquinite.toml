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
# Bump centres lie at x = 18.665 + 50 i and y = 28.63 + 50 j (i = 0 to 4,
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
  ["M9", 13.978, 23.942],
  ["M9", 13.978, 30.192],
  ["M9", 13.978, 36.442],
  ["M9", 20.228, 23.942],
  ["M9", 20.228, 30.192],
  ["M9", 20.228, 36.442],
  ["M9", 26.478, 23.942],
  ["M9", 26.478, 30.192],
  ["M9", 26.478, 36.442],
  ["M9", 113.978, 23.942],
  ["M9", 113.978, 30.192],
  ["M9", 113.978, 36.442],
  ["M9", 120.228, 23.942],
  ["M9", 120.228, 30.192],
  ["M9", 120.228, 36.442],
  ["M9", 126.478, 23.942],
  ["M9", 126.478, 30.192],
  ["M9", 126.478, 36.442],
  ["M9", 213.978, 23.942],
  ["M9", 213.978, 30.192],
  ["M9", 213.978, 36.442],
  ["M9", 220.228, 23.942],
  ["M9", 220.228, 30.192],
  ["M9", 220.228, 36.442],
  ["M9", 226.478, 23.942],
  ["M9", 226.478, 30.192],
  ["M9", 226.478, 36.442],
  ["M9", 63.978, 73.943],
  ["M9", 63.978, 80.193],
  ["M9", 63.978, 86.443],
  ["M9", 70.228, 73.943],
  ["M9", 70.228, 80.193],
  ["M9", 70.228, 86.443],
  ["M9", 76.478, 73.943],
  ["M9", 76.478, 80.193],
  ["M9", 76.478, 86.443],
  ["M9", 163.978, 73.943],
  ["M9", 163.978, 80.193],
  ["M9", 163.978, 86.443],
  ["M9", 170.228, 73.943],
  ["M9", 170.228, 80.193],
  ["M9", 170.228, 86.443],
  ["M9", 176.478, 73.943],
  ["M9", 176.478, 80.193],
  ["M9", 176.478, 86.443],
  ["M9", 13.978, 123.943],
  ["M9", 13.978, 130.193],
  ["M9", 13.978, 136.443],
  ["M9", 20.228, 123.943],
  ["M9", 20.228, 130.193],
  ["M9", 20.228, 136.443],
  ["M9", 26.478, 123.943],
  ["M9", 26.478, 130.193],
  ["M9", 26.478, 136.443],
  ["M9", 113.978, 123.943],
  ["M9", 113.978, 130.193],
  ["M9", 113.978, 136.443],
  ["M9", 120.228, 123.943],
  ["M9", 120.228, 130.193],
  ["M9", 120.228, 136.443],
  ["M9", 126.478, 123.943],
  ["M9", 126.478, 130.193],
  ["M9", 126.478, 136.443],
  ["M9", 213.978, 123.943],
  ["M9", 213.978, 130.193],
  ["M9", 213.978, 136.443],
  ["M9", 220.228, 123.943],
  ["M9", 220.228, 130.193],
  ["M9", 220.228, 136.443],
  ["M9", 226.478, 123.943],
  ["M9", 226.478, 130.193],
  ["M9", 226.478, 136.443],
  ["M9", 63.978, 173.943],
  ["M9", 63.978, 180.193],
  ["M9", 63.978, 186.443],
  ["M9", 70.228, 173.943],
  ["M9", 70.228, 180.193],
  ["M9", 70.228, 186.443],
  ["M9", 76.478, 173.943],
  ["M9", 76.478, 180.193],
  ["M9", 76.478, 186.443],
  ["M9", 163.978, 173.943],
  ["M9", 163.978, 180.193],
  ["M9", 163.978, 186.443],
  ["M9", 170.228, 173.943],
  ["M9", 170.228, 180.193],
  ["M9", 170.228, 186.443],
  ["M9", 176.478, 173.943],
  ["M9", 176.478, 180.193],
  ["M9", 176.478, 186.443],
  ["M9", 13.978, 223.943],
  ["M9", 13.978, 230.193],
  ["M9", 13.978, 236.443],
  ["M9", 20.228, 223.943],
  ["M9", 20.228, 230.193],
  ["M9", 20.228, 236.443],
  ["M9", 26.478, 223.943],
  ["M9", 26.478, 230.193],
  ["M9", 26.478, 236.443],
  ["M9", 113.978, 223.943],
  ["M9", 113.978, 230.193],
  ["M9", 113.978, 236.443],
  ["M9", 120.228, 223.943],
  ["M9", 120.228, 230.193],
  ["M9", 120.228, 236.443],
  ["M9", 126.478, 223.943],
  ["M9", 126.478, 230.193],
  ["M9", 126.478, 236.443],
  ["M9", 213.978, 223.943],
  ["M9", 213.978, 230.193],
  ["M9", 213.978, 236.443],
  ["M9", 220.228, 223.943],
  ["M9", 220.228, 230.193],
  ["M9", 220.228, 236.443],
  ["M9", 226.478, 223.943],
  ["M9", 226.478, 230.193],
  ["M9", 226.478, 236.443],
  ["M9", 63.978, 273.943],
  ["M9", 63.978, 280.193],
  ["M9", 63.978, 286.443],
  ["M9", 70.228, 273.943],
  ["M9", 70.228, 280.193],
  ["M9", 70.228, 286.443],
  ["M9", 76.478, 273.943],
  ["M9", 76.478, 280.193],
  ["M9", 76.478, 286.443],
  ["M9", 163.978, 273.943],
  ["M9", 163.978, 280.193],
  ["M9", 163.978, 286.443],
  ["M9", 170.228, 273.943],
  ["M9", 170.228, 280.193],
  ["M9", 170.228, 286.443],
  ["M9", 176.478, 273.943],
  ["M9", 176.478, 280.193],
  ["M9", 176.478, 286.443],
]
VSS = [
  ["M9", 60.853, 20.817],
  ["M9", 60.853, 27.067],
  ["M9", 60.853, 33.317],
  ["M9", 67.103, 20.817],
  ["M9", 67.103, 27.067],
  ["M9", 67.103, 33.317],
  ["M9", 73.353, 20.817],
  ["M9", 73.353, 27.067],
  ["M9", 73.353, 33.317],
  ["M9", 160.853, 20.817],
  ["M9", 160.853, 27.067],
  ["M9", 160.853, 33.317],
  ["M9", 167.103, 20.817],
  ["M9", 167.103, 27.067],
  ["M9", 167.103, 33.317],
  ["M9", 173.353, 20.817],
  ["M9", 173.353, 27.067],
  ["M9", 173.353, 33.317],
  ["M9", 10.853, 70.818],
  ["M9", 10.853, 77.068],
  ["M9", 10.853, 83.318],
  ["M9", 17.103, 70.818],
  ["M9", 17.103, 77.068],
  ["M9", 17.103, 83.318],
  ["M9", 23.353, 70.818],
  ["M9", 23.353, 77.068],
  ["M9", 23.353, 83.318],
  ["M9", 110.853, 70.818],
  ["M9", 110.853, 77.068],
  ["M9", 110.853, 83.318],
  ["M9", 117.103, 70.818],
  ["M9", 117.103, 77.068],
  ["M9", 117.103, 83.318],
  ["M9", 123.353, 70.818],
  ["M9", 123.353, 77.068],
  ["M9", 123.353, 83.318],
  ["M9", 210.853, 70.818],
  ["M9", 210.853, 77.068],
  ["M9", 210.853, 83.318],
  ["M9", 217.103, 70.818],
  ["M9", 217.103, 77.068],
  ["M9", 217.103, 83.318],
  ["M9", 223.353, 70.818],
  ["M9", 223.353, 77.068],
  ["M9", 223.353, 83.318],
  ["M9", 60.853, 120.818],
  ["M9", 60.853, 127.068],
  ["M9", 60.853, 133.318],
  ["M9", 67.103, 120.818],
  ["M9", 67.103, 127.068],
  ["M9", 67.103, 133.318],
  ["M9", 73.353, 120.818],
  ["M9", 73.353, 127.068],
  ["M9", 73.353, 133.318],
  ["M9", 160.853, 120.818],
  ["M9", 160.853, 127.068],
  ["M9", 160.853, 133.318],
  ["M9", 167.103, 120.818],
  ["M9", 167.103, 127.068],
  ["M9", 167.103, 133.318],
  ["M9", 173.353, 120.818],
  ["M9", 173.353, 127.068],
  ["M9", 173.353, 133.318],
  ["M9", 10.853, 170.818],
  ["M9", 10.853, 177.068],
  ["M9", 10.853, 183.318],
  ["M9", 17.103, 170.818],
  ["M9", 17.103, 177.068],
  ["M9", 17.103, 183.318],
  ["M9", 23.353, 170.818],
  ["M9", 23.353, 177.068],
  ["M9", 23.353, 183.318],
  ["M9", 110.853, 170.818],
  ["M9", 110.853, 177.068],
  ["M9", 110.853, 183.318],
  ["M9", 117.103, 170.818],
  ["M9", 117.103, 177.068],
  ["M9", 117.103, 183.318],
  ["M9", 123.353, 170.818],
  ["M9", 123.353, 177.068],
  ["M9", 123.353, 183.318],
  ["M9", 210.853, 170.818],
  ["M9", 210.853, 177.068],
  ["M9", 210.853, 183.318],
  ["M9", 217.103, 170.818],
  ["M9", 217.103, 177.068],
  ["M9", 217.103, 183.318],
  ["M9", 223.353, 170.818],
  ["M9", 223.353, 177.068],
  ["M9", 223.353, 183.318],
  ["M9", 60.853, 220.818],
  ["M9", 60.853, 227.068],
  ["M9", 60.853, 233.318],
  ["M9", 67.103, 220.818],
  ["M9", 67.103, 227.068],
  ["M9", 67.103, 233.318],
  ["M9", 73.353, 220.818],
  ["M9", 73.353, 227.068],
  ["M9", 73.353, 233.318],
  ["M9", 160.853, 220.818],
  ["M9", 160.853, 227.068],
  ["M9", 160.853, 233.318],
  ["M9", 167.103, 220.818],
  ["M9", 167.103, 227.068],
  ["M9", 167.103, 233.318],
  ["M9", 173.353, 220.818],
  ["M9", 173.353, 227.068],
  ["M9", 173.353, 233.318],
  ["M9", 10.853, 270.818],
  ["M9", 10.853, 277.068],
  ["M9", 10.853, 283.318],
  ["M9", 17.103, 270.818],
  ["M9", 17.103, 277.068],
  ["M9", 17.103, 283.318],
  ["M9", 23.353, 270.818],
  ["M9", 23.353, 277.068],
  ["M9", 23.353, 283.318],
  ["M9", 110.853, 270.818],
  ["M9", 110.853, 277.068],
  ["M9", 110.853, 283.318],
  ["M9", 117.103, 270.818],
  ["M9", 117.103, 277.068],
  ["M9", 117.103, 283.318],
  ["M9", 123.353, 270.818],
  ["M9", 123.353, 277.068],
  ["M9", 123.353, 283.318],
  ["M9", 210.853, 270.818],
  ["M9", 210.853, 277.068],
  ["M9", 210.853, 283.318],
  ["M9", 217.103, 270.818],
  ["M9", 217.103, 277.068],
  ["M9", 217.103, 283.318],
  ["M9", 223.353, 270.818],
  ["M9", 223.353, 277.068],
  ["M9", 223.353, 283.318],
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
