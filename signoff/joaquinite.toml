# Joaquinite-CMP sign-off configuration
include = "signoff/joaquinite.limits.toml"
design = "design.json"

[files]
synth = "build/synth/joaquinite.v"
def = "build/layout/3_3_place.def"

# Power runs: full_load, one_lane or idle, chosen by -D workload=NAME
[vars]
workload = "full_load"

# Power and IR drop of the chosen run, from its first taken beat to its end
[power]
mode = "func"
workload = "test=$workload"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"

# Bumps at 50 um pitch, VDD and VSS alternating in both directions
# Bump centres lie at x = 19.26 + 50 i and y = 28.63 + 50 j, each over a VSS
# and a VDD strap on M9, 3.2 um apart; a bump feeds the strap of its own net.
# VDD where i + j is even.
[power.sources]
VDD = [
  ["M9", 20.86, 28.63],
  ["M9", 120.86, 28.63],
  ["M9", 220.86, 28.63],
  ["M9", 70.86, 78.63],
  ["M9", 170.86, 78.63],
  ["M9", 20.86, 128.63],
  ["M9", 120.86, 128.63],
  ["M9", 220.86, 128.63],
  ["M9", 70.86, 178.63],
  ["M9", 170.86, 178.63],
  ["M9", 20.86, 228.63],
  ["M9", 120.86, 228.63],
  ["M9", 220.86, 228.63],
  ["M9", 70.86, 278.63],
  ["M9", 170.86, 278.63],
]
VSS = [
  ["M9", 67.66, 28.63],
  ["M9", 167.66, 28.63],
  ["M9", 17.66, 78.63],
  ["M9", 117.66, 78.63],
  ["M9", 217.66, 78.63],
  ["M9", 67.66, 128.63],
  ["M9", 167.66, 128.63],
  ["M9", 17.66, 178.63],
  ["M9", 117.66, 178.63],
  ["M9", 217.66, 178.63],
  ["M9", 67.66, 228.63],
  ["M9", 167.66, 228.63],
  ["M9", 17.66, 278.63],
  ["M9", 117.66, 278.63],
  ["M9", 217.66, 278.63],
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
reason = "rst_n enters the two-flop reset synchroniser, which asserts and releases the core reset on clock edges."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchroniser is bypassed and the tester drives rst_n in step with clk."

# TAP reset.
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops asynchronously, as IEEE 1149.1 defines it. TMS is held high while it rises, so the TAP stays in Test-Logic-Reset."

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
