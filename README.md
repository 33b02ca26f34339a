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

The design is **not signed off**. RTL, bench, constraints and the layout flow
from synthesis to GDS and hand-off views are complete. Static IR drop misses
its limit with the present grid (`signoff/pending`). The whole sign-off run
on the routed block had not finished when these figures were committed;
`runs/signoff.txt` lists the checks that had been judged on the routed block,
in that run and in runs of single groups.

RTL freeze: the RTL was frozen at commit 2916a14, whose synthesis gives
78,168 cells (27,785 registers). Any later RTL change carries the report,
review or failing test that calls for it in its commit message. The outline
that 53% utilisation gave is a core of 233.0 x 302.9 um (a die of
237.3 x 307.3 um, 72,900 um2).

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Throughput, twelve contexts | at least 2.85 bytes/cycle | 2.886 (lanes 0.963, 0.964, 0.965) | bench `test=full_load`, commit 2916a14 (`function.txt`) | met |
| Cells | about 50,000 (ceiling 100,000) | 79,740 first synthesis; 78,168 at freeze; 89,414 routed | `make synth` (`synth_cells.txt`), `route.rst` | over the estimate, see below |
| Placed setup slack at SS | -45 ps or better | -18.7 ps func and mbist | `make place_report`, RTL 6d2e8dd (`placed_timing.txt`) | met |
| Routed setup at SS, hold at FF | not negative | +84.7 ps, +6.0 ps (flow's extraction) | `make final`, RTL 2916a14 (`route.rst`) | met by the flow; sign-off's figures in the whole run |
| Clock insertion delay | at most 350 ps | 317.5 SS, 248.5 TT, 211.2 FF (max) | `make clock_report` (`clock_tree.rst`) | met |
| Clock skew, SRAM pins included | at most 80 ps | 50.1 SS, 41.3 TT, 38.3 FF | `make clock_report` | met |
| Early sign-off | clean | lock, placement, sdc, constrained, exceptions pass | `make early` (`early.txt`) | met |
| Utilisation | 53% at RTL freeze | 54.1% placed, 58% routed (cells after tree and repair) | `make check`, `route.rst` | outline set at 53% |
| Flops behind clock gates | at least 90% | 98.6% of 27,785 | `make gated_flops` | met |
| SLVT share | at most 35% | 0% (setup met with LVT) | `make vt_mix` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle` | `make idle_srams` | met (RTL) |
| Standard-cell power, idle | at most 15% of full load | 5.0% (3.25 of 65.18 mW) | `--only power` runs (`power.txt`) | met (estimate: typical-only SRAM model) |
| Standard-cell power, one lane | at most 45% of full load | 36.3% (23.68 of 65.18 mW) | `--only power` runs (`power.txt`) | met (estimate) |
| Static IR drop at full load | at most 2.4% per rail | 2.73% VDD, 2.51% VSS | `--only ir` (`power.txt`) | **missed**: grid too weak at M8/M9 |
| Line and branch coverage | at least 90% | 99.86% lines, 99.39% branches | `make function` (`function.txt`) | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `make function` | met |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 (synthesised and placed netlists) | `--only gatesim` (`gatesim.txt`) | met before freeze; routed netlist in the whole run |
| Equivalence, placed netlist to RTL | proved | equivalent in about a minute | `make eqcheck` | met |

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
| `make ci` | The test command: model tests, bench, coverage and mutants, synthesis and placement with timing reports, the floorplan and scan checks, the early sign-off, equivalence of the placed netlist, and the own checks |
| `make final`, `make gds`, `make views`, `make clock_report` | Clock tree, routing, ECO and fill; the GDS; LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode; the clock report at SS, TT and FF |
| `make signoff` | Everything from a clean checkout to GDS and views, then the whole sign-off run |
| `make synth`, `make place`, `make place_report` | Synthesis, layout through detailed placement, placed timing per mode |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | Bench, coverage and mutants |
| `make checks` | All own check scripts |

`build/` holds every result; it may be a link to a larger disk.
