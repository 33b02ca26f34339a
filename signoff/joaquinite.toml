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
# Bump centres lie at x = 19.26 + 50 i and y = 31.76 + 50 j (i = 0 to 4,
# j = 0 to 5), VDD where i + j is even. Each centre lies between two pairs of
# VSS and VDD straps on M8 and M9, and a bump lands on the crossing of its own
# net's straps 1.6 um away (north-east for VDD, south-west for VSS).
[power.sources]
VDD = [
  ["M9", 20.86, 33.36],
  ["M9", 120.86, 33.36],
  ["M9", 220.86, 33.36],
  ["M9", 70.86, 83.36],
  ["M9", 170.86, 83.36],
  ["M9", 20.86, 133.36],
  ["M9", 120.86, 133.36],
  ["M9", 220.86, 133.36],
  ["M9", 70.86, 183.36],
  ["M9", 170.86, 183.36],
  ["M9", 20.86, 233.36],
  ["M9", 120.86, 233.36],
  ["M9", 220.86, 233.36],
  ["M9", 70.86, 283.36],
  ["M9", 170.86, 283.36],
]
VSS = [
  ["M9", 67.66, 30.16],
  ["M9", 167.66, 30.16],
  ["M9", 17.66, 80.16],
  ["M9", 117.66, 80.16],
  ["M9", 217.66, 80.16],
  ["M9", 67.66, 130.16],
  ["M9", 167.66, 130.16],
  ["M9", 17.66, 180.16],
  ["M9", 117.66, 180.16],
  ["M9", 217.66, 180.16],
  ["M9", 67.66, 230.16],
  ["M9", 167.66, 230.16],
  ["M9", 17.66, 280.16],
  ["M9", 117.66, 280.16],
  ["M9", 217.66, 280.16],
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
