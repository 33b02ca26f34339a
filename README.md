# Joaquinite-CMP

Joaquinite-CMP is an inline Deflate compression engine for ASAP7 at 1.1 GHz.
Flows arrive as 128-bit beats tagged with an 8-bit flow ID; a dispatcher binds
each flow to one of twelve resident contexts in three match lanes, each lane
issues one input position per cycle, and the engine sends raw Deflate in
fixed-Huffman blocks back out under credits. It holds 13 SRAMs (six 256x256
window macros, six 256x64 hash banks and a 256x64 context store), a March C-
memory BIST and an IEEE 1149.1 TAP.

![Routed layout](runs/layout.png)

The picture is the routed block (stage `6_final`), 233 x 303 um of core, with
the three lane stripes north to south: hash banks, even window, the compare
channel with the clock trunk, odd window, then the coders. The M8 and M9 grid
is hidden. The placed block is in `runs/layout_placed.png`.

## Status

**SIGNOFF PASS.** The whole sign-off run (`signoff run
signoff/joaquinite.toml`: every check, in the func, shift and mbist modes,
timing at SS and FF, power at TT) on the routed block built at commit a758e9e
ends in SIGNOFF PASS:
30 checks pass; frozen, antenna (the kit has no antenna rules), rebuilt and
levels do not apply. That run was made at commit f40d646 with an empty
`signoff/pending`, and its record check finds its figures within 2% of
`runs/signoff.csv` (`runs/signoff.txt`, run 2). The run before it on the same
build (run 1, `--record`) failed only the IR check's pending row, which the
reworked grid no longer needed.

RTL freeze: the RTL was frozen at commit 2916a14, whose synthesis gives
78,168 cells (27,785 registers). Any later RTL change carries the report,
review or failing test that calls for it in its commit message. The outline
that 53% utilisation gave is a core of 233.0 x 302.9 um (a die of
237.3 x 307.3 um, 72,922 um2 by the sign-off's `die_area_um2`).

Figures are from the build of commit a758e9e (RTL 2916a14) unless a row says
otherwise.

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Throughput, twelve contexts | at least 2.85 bytes/cycle | 2.886 (lanes 0.963, 0.964, 0.965) | whole sign-off run, bench `test=full_load` (`signoff.csv`) | met |
| Cells | about 50,000 (ceiling 100,000) | 79,740 first synthesis; 78,168 at freeze; 88,803 routed | `make synth` (`synth_cells.txt`), `runs.rst` | over the estimate, see below |
| Placed setup slack at SS | -45 ps or better | -18.7 ps func and mbist | `make place_report`, RTL 6d2e8dd (`placed_timing.txt`) | met |
| Setup at SS, hold at FF, every mode | not negative | +91.5 ps, +2.1 ps (sign-off `slack`, 63 of 63 items) | whole sign-off run (`signoff.txt`, `signoff.csv`) | met |
| Clock insertion delay | at most 350 ps | 323.3 SS, 252.4 TT, 214.5 FF (max) | `make clock_report` | met |
| Clock skew, SRAM pins included | at most 80 ps | 50.3 SS, 40.7 TT, 38.0 FF | `make clock_report` | met |
| Early sign-off | clean | lock, placement, sdc, constrained, exceptions pass | `make early` (`early.txt`) | met |
| Utilisation | 53% at RTL freeze | 54.1% placed; 58% routed (40,693 um2 of cells and macros, after tree and repair) | `make check`, flow ECO stage log | outline set at 53% |
| Flops behind clock gates | at least 90% | 98.6% of 27,785 (final netlist) | `make gated_flops CHECK_STAGE=6_final` | met |
| SLVT share | at most 35% | 0% of 88,803 cells (setup met with LVT) | `make vt_mix CHECK_STAGE=6_final` | met |
| Scan chains shift through | every chain | 8 chains of 3,464 to 3,465 flops (final netlist) | `make scan_chains CHECK_STAGE=6_final` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle` | `make idle_srams` | met (RTL) |
| Power at full load | figure | 117.06 mW, 65.25 mW of it standard cells | whole sign-off run, `power` (`power.txt`) | estimate: typical-only SRAM model |
| Standard-cell power, idle | at most 15% of full load | 5.0% (3.26 of 65.25 mW) | `--only power` run, `make power_ratios` (`power.txt`) | met (estimate) |
| Standard-cell power, one lane | at most 45% of full load | 36.3% (23.71 of 65.25 mW) | `--only power` run, `make power_ratios` (`power.txt`) | met (estimate) |
| Static IR drop at full load | at most 2.4% per rail | 0.99% VDD, 0.92% VSS | whole sign-off run, `ir` (`power.txt`, `grid.rst`) | met |
| Line and branch coverage | at least 90% | 99.86% lines, 99.39% branches | `make function`, commit 2916a14 (`function.txt`) | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `make function`, commit 2916a14; `mutants` passes in the whole run | met |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 (synthesised and routed netlists) | whole sign-off run, `gatesim` | met |
| Equivalence, placed netlist to RTL | proved | equivalent in about a minute | `make eqcheck` | met |
| Equivalence, final netlist | proved | `equiv` and `rtl` pass | whole sign-off run | met |

Cell count. The first synthesis of the full design gave 79,740 cells
(28,489 registers). With `NUM_LANES` = 2 the same RTL gives 53,207 cells,
nearer the estimate, but only eight contexts and nine SRAMs, which cannot
carry the twelve contexts and 2.85 bytes per cycle that the specification
requires; `NUM_LANES` stays 3. The lanes are about 23,800 cells each against
the estimate of 14,000. Most of the difference is storage that the plan itself
fixes: per lane the four three-beat input queues, four 32-byte window-word
accumulators, the lookahead carried to the compare stage and the 16-beat
output queue come to about 8,400 flops. Layout adds about 11,000 cells (hold
and repair buffers, the clock tree, scan enable buffers).

SRAM power. The specification takes each 256x256 macro at 5 mW and each
256x64 at 1.5 mW at one access per cycle. The kit's Liberty alone gives
3.19 mW for a 256x256 at full load, so `power.macro_mw` adds 1.81 mW to each;
it gives 3.1 mW for a 256x64, above the specification's 1.5 mW, and no
setting can lower it, so the IR and power runs use the Liberty's larger
figure for the hash banks and the context store. All power figures rest on
the macros' typical-only abstract model and are estimates.

Surviving mutants (within the bars): a 22nd bit of a 32-bit byte counter
(needs 4 MiB in one stream), an inverted initialisation address bit (the
initialisation writes every row either way), the BIST invert stuck high (only
a faulty macro can show it; the fault entries cover the fail path) and one
lane gate's test enable stuck high (changes power only).

Whole messages sent one flow after another give 0.487 bytes per cycle
(`whole_messages` run). That case is outside the arrival contract, under which
the sender rotates among flows one beat at a time.

Open items and known weaknesses:

- The locked limits carry no goal on `die_area_um2` yet; the outline that
  53% utilisation gave at RTL freeze (72,922 um2 of die) is stated above for
  that goal.
- Hold slack at FF is +2.1 ps at sign-off. It is met, with little margin for
  a later ECO. The flow's ECO stage starts a round only when an end misses,
  and then repairs hold to a 3 ps margin.
- The comment above `lane_enable` in `rtl/joaquinite.sv` calls its terms
  register outputs, but `lane_busy` comes through about five logic levels
  from the lane's state. The lane gates' enable paths meet timing after
  repair (a 226 ps miss at the early branch-point clock before repair). The
  RTL is frozen, and the comment stays until a change is called for.
- The drop analysis takes each bump's pad as 16 um square; with one feed
  point a bump the estimate on this grid is 1.46% (`runs/grid.rst`).
- The power of the 256x64 macros is the kit Liberty's, about twice the
  specification's estimate (see SRAM power above).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst`, `review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `joaquinite` |
| `model/` | Python reference model, its tests, and the bench vector generator |
| `tb/` | The self-checking testbench, its vectors (generated) and macro models |
| `tests/` | Case data (`tests/cases/`, generated by `make_cases.py`), fault patches, small benches of the check scripts |
| `constraints/` | SDC for the func, shift and mbist modes |
| `flow/` | Layout stages (Tcl) |
| `scripts/` | The project's own checks of targets that the sign-off does not measure |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names a particular program; see `tools/README.rst` |
| `runs/` | Run records and short report excerpts |

## Building and testing

The project needs these programs on `PATH`: `signoff`, the sign-off command
that judges the design (only its SIGNOFF PASS counts as signed off); the
synthesis, layout, four-state simulation and equivalence programs named in
`tools/README.rst`; Verilator; OpenROAD (pictures); Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, synthesis and placement with timing reports, the floorplan and scan checks, the early sign-off, equivalence of the placed netlist, and the own checks (among them that the sign-off's bump feed points are the grid stage's) |
| `make final`, `make gds`, `make views`, `make clock_report` | Clock tree, routing, ECO and fill; the GDS; LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode; the clock report at SS, TT and FF |
| `make signoff` | Everything from a clean checkout to GDS and views, then the whole sign-off run |
| `make synth`, `make place`, `make place_report` | Synthesis, layout through detailed placement, placed timing per mode |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | Bench, coverage and mutants |
| `make checks` | All own check scripts |

`build/` holds every result; it may be a link to a larger disk.
