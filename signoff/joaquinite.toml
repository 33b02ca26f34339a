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
# Bump centres lie at x = 13.967 + 50 i and y = 22.555 + 50 j (i = 0 to 4,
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
  ["M9", 9.279, 17.868],
  ["M9", 9.279, 24.118],
  ["M9", 9.279, 30.368],
  ["M9", 15.529, 17.868],
  ["M9", 15.529, 24.118],
  ["M9", 15.529, 30.368],
  ["M9", 21.780, 17.868],
  ["M9", 21.780, 24.118],
  ["M9", 21.780, 30.368],
  ["M9", 109.280, 17.868],
  ["M9", 109.280, 24.118],
  ["M9", 109.280, 30.368],
  ["M9", 115.530, 17.868],
  ["M9", 115.530, 24.118],
  ["M9", 115.530, 30.368],
  ["M9", 121.780, 17.868],
  ["M9", 121.780, 24.118],
  ["M9", 121.780, 30.368],
  ["M9", 209.279, 17.868],
  ["M9", 209.279, 24.118],
  ["M9", 209.279, 30.368],
  ["M9", 215.529, 17.868],
  ["M9", 215.529, 24.118],
  ["M9", 215.529, 30.368],
  ["M9", 221.779, 17.868],
  ["M9", 221.779, 24.118],
  ["M9", 221.779, 30.368],
  ["M9", 59.280, 67.868],
  ["M9", 59.280, 74.118],
  ["M9", 59.280, 80.368],
  ["M9", 65.530, 67.868],
  ["M9", 65.530, 74.118],
  ["M9", 65.530, 80.368],
  ["M9", 71.780, 67.868],
  ["M9", 71.780, 74.118],
  ["M9", 71.780, 80.368],
  ["M9", 159.279, 67.868],
  ["M9", 159.279, 74.118],
  ["M9", 159.279, 80.368],
  ["M9", 165.529, 67.868],
  ["M9", 165.529, 74.118],
  ["M9", 165.529, 80.368],
  ["M9", 171.779, 67.868],
  ["M9", 171.779, 74.118],
  ["M9", 171.779, 80.368],
  ["M9", 9.279, 117.868],
  ["M9", 9.279, 124.118],
  ["M9", 9.279, 130.368],
  ["M9", 15.529, 117.868],
  ["M9", 15.529, 124.118],
  ["M9", 15.529, 130.368],
  ["M9", 21.780, 117.868],
  ["M9", 21.780, 124.118],
  ["M9", 21.780, 130.368],
  ["M9", 109.280, 117.868],
  ["M9", 109.280, 124.118],
  ["M9", 109.280, 130.368],
  ["M9", 115.530, 117.868],
  ["M9", 115.530, 124.118],
  ["M9", 115.530, 130.368],
  ["M9", 121.780, 117.868],
  ["M9", 121.780, 124.118],
  ["M9", 121.780, 130.368],
  ["M9", 209.279, 117.868],
  ["M9", 209.279, 124.118],
  ["M9", 209.279, 130.368],
  ["M9", 215.529, 117.868],
  ["M9", 215.529, 124.118],
  ["M9", 215.529, 130.368],
  ["M9", 221.779, 117.868],
  ["M9", 221.779, 124.118],
  ["M9", 221.779, 130.368],
  ["M9", 59.280, 167.868],
  ["M9", 59.280, 174.118],
  ["M9", 59.280, 180.368],
  ["M9", 65.530, 167.868],
  ["M9", 65.530, 174.118],
  ["M9", 65.530, 180.368],
  ["M9", 71.780, 167.868],
  ["M9", 71.780, 174.118],
  ["M9", 71.780, 180.368],
  ["M9", 159.279, 167.868],
  ["M9", 159.279, 174.118],
  ["M9", 159.279, 180.368],
  ["M9", 165.529, 167.868],
  ["M9", 165.529, 174.118],
  ["M9", 165.529, 180.368],
  ["M9", 171.779, 167.868],
  ["M9", 171.779, 174.118],
  ["M9", 171.779, 180.368],
  ["M9", 9.279, 217.868],
  ["M9", 9.279, 224.118],
  ["M9", 9.279, 230.368],
  ["M9", 15.529, 217.868],
  ["M9", 15.529, 224.118],
  ["M9", 15.529, 230.368],
  ["M9", 21.780, 217.868],
  ["M9", 21.780, 224.118],
  ["M9", 21.780, 230.368],
  ["M9", 109.280, 217.868],
  ["M9", 109.280, 224.118],
  ["M9", 109.280, 230.368],
  ["M9", 115.530, 217.868],
  ["M9", 115.530, 224.118],
  ["M9", 115.530, 230.368],
  ["M9", 121.780, 217.868],
  ["M9", 121.780, 224.118],
  ["M9", 121.780, 230.368],
  ["M9", 209.279, 217.868],
  ["M9", 209.279, 224.118],
  ["M9", 209.279, 230.368],
  ["M9", 215.529, 217.868],
  ["M9", 215.529, 224.118],
  ["M9", 215.529, 230.368],
  ["M9", 221.779, 217.868],
  ["M9", 221.779, 224.118],
  ["M9", 221.779, 230.368],
  ["M9", 59.280, 267.868],
  ["M9", 59.280, 274.118],
  ["M9", 59.280, 280.368],
  ["M9", 65.530, 267.868],
  ["M9", 65.530, 274.118],
  ["M9", 65.530, 280.368],
  ["M9", 71.780, 267.868],
  ["M9", 71.780, 274.118],
  ["M9", 71.780, 280.368],
  ["M9", 159.279, 267.868],
  ["M9", 159.279, 274.118],
  ["M9", 159.279, 280.368],
  ["M9", 165.529, 267.868],
  ["M9", 165.529, 274.118],
  ["M9", 165.529, 280.368],
  ["M9", 171.779, 267.868],
  ["M9", 171.779, 274.118],
  ["M9", 171.779, 280.368],
]
VSS = [
  ["M9", 56.155, 14.743],
  ["M9", 56.155, 20.993],
  ["M9", 56.155, 27.243],
  ["M9", 62.405, 14.743],
  ["M9", 62.405, 20.993],
  ["M9", 62.405, 27.243],
  ["M9", 68.655, 14.743],
  ["M9", 68.655, 20.993],
  ["M9", 68.655, 27.243],
  ["M9", 156.154, 14.743],
  ["M9", 156.154, 20.993],
  ["M9", 156.154, 27.243],
  ["M9", 162.404, 14.743],
  ["M9", 162.404, 20.993],
  ["M9", 162.404, 27.243],
  ["M9", 168.654, 14.743],
  ["M9", 168.654, 20.993],
  ["M9", 168.654, 27.243],
  ["M9", 6.154, 64.743],
  ["M9", 6.154, 70.993],
  ["M9", 6.154, 77.243],
  ["M9", 12.404, 64.743],
  ["M9", 12.404, 70.993],
  ["M9", 12.404, 77.243],
  ["M9", 18.655, 64.743],
  ["M9", 18.655, 70.993],
  ["M9", 18.655, 77.243],
  ["M9", 106.155, 64.743],
  ["M9", 106.155, 70.993],
  ["M9", 106.155, 77.243],
  ["M9", 112.405, 64.743],
  ["M9", 112.405, 70.993],
  ["M9", 112.405, 77.243],
  ["M9", 118.655, 64.743],
  ["M9", 118.655, 70.993],
  ["M9", 118.655, 77.243],
  ["M9", 206.154, 64.743],
  ["M9", 206.154, 70.993],
  ["M9", 206.154, 77.243],
  ["M9", 212.404, 64.743],
  ["M9", 212.404, 70.993],
  ["M9", 212.404, 77.243],
  ["M9", 218.654, 64.743],
  ["M9", 218.654, 70.993],
  ["M9", 218.654, 77.243],
  ["M9", 56.155, 114.743],
  ["M9", 56.155, 120.993],
  ["M9", 56.155, 127.243],
  ["M9", 62.405, 114.743],
  ["M9", 62.405, 120.993],
  ["M9", 62.405, 127.243],
  ["M9", 68.655, 114.743],
  ["M9", 68.655, 120.993],
  ["M9", 68.655, 127.243],
  ["M9", 156.154, 114.743],
  ["M9", 156.154, 120.993],
  ["M9", 156.154, 127.243],
  ["M9", 162.404, 114.743],
  ["M9", 162.404, 120.993],
  ["M9", 162.404, 127.243],
  ["M9", 168.654, 114.743],
  ["M9", 168.654, 120.993],
  ["M9", 168.654, 127.243],
  ["M9", 6.154, 164.743],
  ["M9", 6.154, 170.993],
  ["M9", 6.154, 177.243],
  ["M9", 12.404, 164.743],
  ["M9", 12.404, 170.993],
  ["M9", 12.404, 177.243],
  ["M9", 18.655, 164.743],
  ["M9", 18.655, 170.993],
  ["M9", 18.655, 177.243],
  ["M9", 106.155, 164.743],
  ["M9", 106.155, 170.993],
  ["M9", 106.155, 177.243],
  ["M9", 112.405, 164.743],
  ["M9", 112.405, 170.993],
  ["M9", 112.405, 177.243],
  ["M9", 118.655, 164.743],
  ["M9", 118.655, 170.993],
  ["M9", 118.655, 177.243],
  ["M9", 206.154, 164.743],
  ["M9", 206.154, 170.993],
  ["M9", 206.154, 177.243],
  ["M9", 212.404, 164.743],
  ["M9", 212.404, 170.993],
  ["M9", 212.404, 177.243],
  ["M9", 218.654, 164.743],
  ["M9", 218.654, 170.993],
  ["M9", 218.654, 177.243],
  ["M9", 56.155, 214.743],
  ["M9", 56.155, 220.993],
  ["M9", 56.155, 227.243],
  ["M9", 62.405, 214.743],
  ["M9", 62.405, 220.993],
  ["M9", 62.405, 227.243],
  ["M9", 68.655, 214.743],
  ["M9", 68.655, 220.993],
  ["M9", 68.655, 227.243],
  ["M9", 156.154, 214.743],
  ["M9", 156.154, 220.993],
  ["M9", 156.154, 227.243],
  ["M9", 162.404, 214.743],
  ["M9", 162.404, 220.993],
  ["M9", 162.404, 227.243],
  ["M9", 168.654, 214.743],
  ["M9", 168.654, 220.993],
  ["M9", 168.654, 227.243],
  ["M9", 6.154, 264.743],
  ["M9", 6.154, 270.993],
  ["M9", 6.154, 277.243],
  ["M9", 12.404, 264.743],
  ["M9", 12.404, 270.993],
  ["M9", 12.404, 277.243],
  ["M9", 18.655, 264.743],
  ["M9", 18.655, 270.993],
  ["M9", 18.655, 277.243],
  ["M9", 106.155, 264.743],
  ["M9", 106.155, 270.993],
  ["M9", 106.155, 277.243],
  ["M9", 112.405, 264.743],
  ["M9", 112.405, 270.993],
  ["M9", 112.405, 277.243],
  ["M9", 118.655, 264.743],
  ["M9", 118.655, 270.993],
  ["M9", 118.655, 277.243],
  ["M9", 206.154, 264.743],
  ["M9", 206.154, 270.993],
  ["M9", 206.154, 277.243],
  ["M9", 212.404, 264.743],
  ["M9", 212.404, 270.993],
  ["M9", 212.404, 277.243],
  ["M9", 218.654, 264.743],
  ["M9", 218.654, 270.993],
  ["M9", 218.654, 277.243],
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
