# Joaquinite-CMP

Joaquinite-CMP is an inline Deflate compression engine for ASAP7 at 1.1 GHz.
Flows arrive as 128-bit beats tagged with an 8-bit flow ID; a dispatcher binds
each flow to one of twelve resident contexts in three match lanes, each lane
issues one input position per cycle, and the engine sends raw Deflate in
fixed-Huffman blocks back out under credits. It holds 13 SRAMs (six 256x256
window macros, six 256x64 hash banks and a 256x64 context store), a March C-
memory BIST and an IEEE 1149.1 TAP.

![Routed layout](runs/layout.png)

The picture is the routed block of release 1.1 (stage `6_final`), 226 x 294 um
of core, with the three lane stripes north to south: hash banks, even window,
the compare channel with the clock trunk, odd window, then the coders. The M8
and M9 grid is hidden. The placed block is in `runs/layout_placed.png`.

## State

- **Release 1.1** (commit 2714496, tag `v1.1`) is the current release:
  `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it, beside
  the locked limits and with an empty build folder, ended in
  **SIGNOFF PASS** with 30 checks and exit 0 (`runs/release.rst`,
  "Release 1.1 run"). It is the area recovery: `cell_area_um2` is
  14,589.4 um2, 22.1% below release 1.0's 18,721.4 um2 (target at most
  17,220, aim 16,849).
- Release 1.0.1 (commit 26af591, tag `v1.0.1`) is the release before it.

### RTL freeze of release 1.1

The RTL of release 1.1 is frozen at commit **343f00a**: 68,724 cells and
23,396 registers at synthesis (`make synth`), against 78,168 and 27,785 in
release 1.0. The outline, the power grid and the bump feed points are
derived from its netlist at 53% utilisation.

## Targets of release 1.1

Figures come from the release run, `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of commit 2714496 on 2026-12-21, 21:43 to 23:14
(`runs/release.rst`, "Release 1.1 run"). A row that names another run says
so. `runs/signoff.csv` holds the main figures of the same layout, written by
`signoff run ... --record` before the release run, which compared them.

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Standard-cell area (`cell_area_um2`) | at most 17,220 um2 (8% below 1.0), aim 16,849 (10%) | 14,589.4 um2, 22.1% below 1.0 | release run, `placement` | met |
| Throughput, twelve contexts | at least 2.85 bytes/cycle, 0.95 a lane | 2.870 (lanes 0.961, 0.961, 0.959) | release run, bench `test=full_load` | met, margins 0.020 and 0.009 |
| Cells | about 50,000 (ceiling 100,000) | 68,724 at synthesis (68,711 by the sign-off's count); 78,844 placed and routed | `make synth`, release run | over the estimate, see below |
| Die area (outline at RTL freeze) | at most 72,925 um2 (locked) | 68,761 um2 (core 226.152 x 294.030 um) | release run, `goals` | met |
| Placed setup slack at SS | -45 ps or better | -14.5 ps func and mbist | `make place_report` in `make ci` | met |
| Utilisation | 53% at RTL freeze | 55.0% routed (cells and macros) | `make check`, release run | outline set at 53% |
| Setup at SS, hold at FF, every mode | not negative | +101.2 ps, +4.6 ps (`slack`, 63 of 63 items) | release run | met |
| Slew, load and fanout limits | none broken | 19 of 19 items; no test or reset tree pin over a limit before the ECO stage | release run, `electrical`; `make control_trees` | met |
| Clock insertion delay | at most 350 ps | 342.5 SS, 267.7 TT, 227.0 FF (max) | `make clock_report` in the release run | met, 7.5 ps to spare at SS |
| Clock skew, SRAM pins included | at most 80 ps | 42.3 SS, 36.6 TT, 35.1 FF | `make clock_report` in the release run | met |
| Static IR drop | at most 3% at 1.25 times full load (2.4% at full load) | 0.76% VDD, 0.71% VSS at full load; 0.95% and 0.88% at 1.25 times | release run, `ir` | met |
| Power at full load | figure | 98.90 mW, 47.19 mW of it standard cells | release run, `power` | estimate: typical-only SRAM model |
| Standard-cell power, idle | at most 15% of full load | 4.9% (2.31 of 47.19 mW) | `idle` power run, `make power_ratios` | met (estimate) |
| Standard-cell power, one lane | at most 45% of full load | 36.2% (17.10 of 47.19 mW) | `one_lane` power run, `make power_ratios` | met (estimate) |
| Flops behind clock gates | at least 90% | 98.4% of 23,396 (final netlist) | `make gated_flops CHECK_STAGE=6_final` | met |
| SLVT share | at most 35% | 0% of 78,844 cells | `make vt_mix CHECK_STAGE=6_final` | met |
| Scan chains shift through | every chain | 8 chains of 2,916 to 2,917 flops (final netlist) | `make scan_chains CHECK_STAGE=6_final` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle`, on the RTL and on the final netlist | `make idle_srams`, `make idle_srams_netlist CHECK_STAGE=6_final` | met |
| Memory BIST on the final netlist | passes; each fault entry fails it | `mbist` passes from four starts on the final netlist; the three fault entries fail it | release run, `gatesim` and `faults` | met |
| Line and branch coverage | at least 90% | 100% lines, 99.85% branches | release run, `coverage` | met |
| Mutants | 26 of 30 (85%), 14 of 20 | 26 of 30, 20 of 20 | release run, `mutants` | met; survivors 7, 11, 22 and 29 in `doc/review.rst` |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 (synthesised and routed netlists; `starved` with its `queue_bound` part among them) | release run, `gatesim` | met |
| Equivalence, final netlist to RTL | proved | `equiv` and `rtl` pass; `make equivalence EQ_STAGE=6_final` passes | release run | met |
| Timing abstract against the flat block | within the stated margin | 72 rows at SS, TT and FF in func and mbist, every row within 0.8 ps (margins 5.69 to 7.15 ps) | `make abstract_timing` in the release run (`doc/integration.rst`) | met |
| DRC draws | pass | the release run's draw and seeds 1 to 4 pass, 144 of 720 windows each | release run; `--only drc --seed N`, own `--out` each | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | release run | met |

Cell count. The block synthesises to 68,724 cells against the first estimate
of about 50,000. Twelve contexts at 2.85 bytes per cycle need three lanes
(with `NUM_LANES` = 2 the RTL has eight contexts and nine SRAMs), and each
lane holds storage that the specification fixes: the input queues, the
window-word accumulators, the lookahead to the compare stage and the lane
queue. `doc/plan.rst` gives the size of every unit. Layout adds about 10,100
cells (hold and repair buffers, the clock tree, scan enable buffers).

SRAM power. The specification takes each 256x256 macro at 5 mW and each
256x64 at 1.5 mW at one access per cycle. The kit's Liberty alone gives about
3.2 mW for a 256x256 at full load, so `power.macro_mw` adds 1.81 mW to each;
it gives about 3.1 mW for a 256x64, above the specification's 1.5 mW, and no
setting can lower it, so the IR and power runs use the Liberty's larger
figure for the hash banks and the context store. All power figures rest on
the macros' typical-only abstract model and are estimates.

## Release 1.0 against 1.1

Release 1.0 figures are those of its release run (commit 4c33108, the same
layout as 1.0.1); release 1.1 figures are those of its release run (commit
2714496), unless the row names another run.

| Figure | Release 1.0 (4c33108) | Release 1.1 (2714496) |
|---|---|---|
| Synthesis cells (`make synth`; sign-off's count) | 78,168; 78,155 | 68,724; 68,711 |
| Flops | 27,785 | 23,396 |
| Cells after layout (sign-off's count) | 88,803 | 78,844 |
| `cell_area_um2` | 18,721.4 um2 | 14,589.4 um2 (-22.1%) |
| Core | 233.010 x 302.940 um, 70,588 um2 | 226.152 x 294.030 um, 66,495 um2 |
| Die | 237.330 x 307.260 um, 72,922 um2 | 230.472 x 298.350 um, 68,761 um2 |
| Throughput, `full_load` (lanes 0, 1, 2) | 2.886 (0.963, 0.964, 0.965) | 2.870 (0.961, 0.961, 0.959) |
| Throughput, `one_lane`; `whole_messages` | 0.964; 0.487 | 0.962; 0.485 |
| Setup at SS; hold at FF (sign-off) | +91.5 ps; +2.1 ps | +101.2 ps; +4.6 ps |
| Clock insertion, SS / TT / FF (`make clock_report`) | 323.3 / 252.4 / 214.5 ps | 342.5 / 267.7 / 227.0 ps |
| Clock skew, SS / TT / FF (`make clock_report`) | 50.3 / 40.7 / 38.0 ps | 42.3 / 36.6 / 35.1 ps |
| Static IR drop at full load, VDD / VSS (at 1.25 times) | 0.99% / 0.92% (1.24% / 1.15%) | 0.76% / 0.71% (0.95% / 0.88%) |
| Power, full load / one lane / idle | 117.06 / 51.31 / 18.75 mW | 98.90 / 44.71 / 17.81 mW |
| Standard-cell power, full load / one lane / idle | 65.25 / 23.71 / 3.26 mW | 47.19 / 17.10 / 2.31 mW |
| Standard-cell ratios, idle / one lane (`make power_ratios`) | 5.0% / 36.3% | 4.9% / 36.2% |
| Hold buffers (`make hold_buffers`) | 4,030 (257.2 um2) | 4,816 (318.2 um2) |
| Flops behind clock gates | 98.6% | 98.4% |
| Mutants, all / control | 27 of 30 / 20 of 20 | 26 of 30 / 20 of 20 |
| Sign-off | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) |

What recovered the area (`runs/area_recovery.rst`, review rows A1 to A3 in
`doc/design_review.rst`):

- The layout keeps the double-height clock gates (ICGx5p33DC to ICGx8DC,
  0.700 um2) out. In release 1.0 the clock tree sized 4,532 of the inferred
  gates to them, 1,982 um2 above the ICGx1 that synthesis chose; with only the
  single-height gates allowed, the release 1.0 RTL alone came to 16,820 um2.
- Lane queue (A1): the issue stage bounds each context's use of its lane queue
  in bits (held bits, at most 31 bits for each item in flight, one beat for
  each message end, EVICT, CLOSE or STATUS) in place of a whole beat for each
  item in flight. The bound's measured peak in `full_load` and `starved` is
  nine beats, so the queue has ten entries in place of 16.
- Input queues (A2): two entries a context in place of three, since
  `full_load` with every other change in place gives 2.870 bytes per cycle and
  0.961, 0.961 and 0.959 a lane; status and bind payloads travel in ten
  bytes, and the packer no longer sends the status as an item's second beat.
- Hold buffers (A3): counted by class of end (`make hold_buffers`).

What closed the release after the 1.1 candidate (63886c1), which missed only
the mutants bar:

- The bench runs `queue_bound` after `starved` in one run (review row A4,
  `runs/queue_bound.rst`). It withholds credits while every lane carries long
  matches and message ends, so the issue bound reaches the lane queue's ten
  entries, and it catches mutants 26 and 27 at the ports. The sign-off takes
  twelve runs at most, so the run is the second part of `starved`; the other
  eleven runs' logs are unchanged.
- Every `repair_design` of the flow lifts the case analysis of `scan_en` and
  `test_mode`, so global routing now repairs the scan enable tree that only
  the ECO stage saw before, and `make control_trees` holds the ECO stage's
  entry to no miss (`runs/test_trees.rst`).
- The clock tree trims the last branch delay buffer and chooses each SRAM
  clock buffer's size and source; the SS skew fell from 69.1 to 42.3 ps, for
  1,567 more hold buffers than the candidate (`runs/clock_tree.rst`). The ECO
  stage repairs hold under 1.5 ps.

## Releases

A checkout carries no tags, so each release is named by its commit too.

| Release | Tag | Commit | Sign-off |
|---|---|---|---|
| 1.1, current | `v1.1` | 2714496 (RTL freeze 343f00a) | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0.1 | `v1.0.1` | 26af591 | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0 | `v1.0` | 4c33108 | SIGNOFF PASS, but `make signoff` ended with exit 1 on an own check |

**Release 1.1** is commit 2714496. The interface is that of 1.0.1 (the same
ports, pins in the same order, the same supply straps and bump pitch); the
outline, the pin spans and the bump origin change (`doc/integration.rst`).
The 1.1 candidate (63886c1) before it missed only the mutants bar, with 24
of 30.

**Release 1.0.1** is commit 26af591, release 1.0 built clean: the same design,
constraints and layout scripts, and the same DEF at every stage
(`6_final.def` sha256 6b013e284793). `make signoff` ends with exit 0, where
1.0's idle-SRAM check of the final netlist stopped on its arguments, and it
added `make abstract_timing`, `make sram_budget` and `make hold_buffers`.

**Release 1.0** is commit 4c33108. `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it, beside the locked limits, ended in **SIGNOFF PASS**
with 30 checks (`runs/release.rst`), but the idle-SRAM check of the final
netlist stopped on its arguments, so the command ended with exit 1.

Delivered views (`build/views/`, see `doc/integration.rst`): GDS with fill;
LEF with the pins, VDD and VSS on the M8 and M9 straps and obstructions over
M1 to M7; Liberty at SS, TT and FF; the final netlist with scan; SPEF per
corner; SDC for func, shift and mbist.

## Known weaknesses and unchecked items

- **Mutants.** The default draw catches 26 of 30, exactly the bar. Mutants 7,
  11, 22 and 29 survive (`doc/review.rst`, `runs/mutant_proofs.rst`): a
  byte count's bit 22 (a run of 2^22 bytes in one stream, far beyond the
  bench's 40 s); the context store's address bit 3 inverted at every access
  (equivalent with a fault-free macro, but the equivalence checker compares
  the macro at its pins and refutes it); lane 1's clock gate test enable
  stuck high (only the cycle in which a beat leaves changes, which the
  interface leaves free); an input-queue entry that copies the command bus
  when empty (the equivalence checker gave no answer in three attempts, the
  last 2,030 s, so `make mutant_proofs` fails with exit 2).
- **Bench.** `queue_bound` runs as the second part of `starved`, since the
  sign-off takes twelve runs at most; the `starved` log gains the second
  part's lines.
- **Clock.** At SS the insertion delay is 342.5 ps against 350, thinner than
  release 1.0's 323.3 ps and the candidate's 336.9 ps: with the scan enable
  repair, placement moved one buffer and two sizes, and the tree builder's
  lane trees came out later. The SRAMs now lead their registers by about
  10 ps, which costs hold buffers at their inputs (1,184).
- **Throughput margin.** With two input-queue entries a context, `full_load`
  gives 2.870 bytes per cycle, 0.020 over the requirement, and lane 2 gives
  0.959, 0.009 over 0.95 a lane.
- **Test and reset trees at placement.** The placement estimate reads the
  scan enable nets about 40% faster than the routed wires, so a miss there
  shows only from global routing on (`runs/test_trees.rst`).
- **SRAMs.** They have a typical-only timing view, no layout, and power only
  from their Liberty. Every SRAM path at SS and FF is an estimate, among them
  the thinnest hold check at FF; `make sram_budget` gives what real views
  must meet (`doc/integration.rst`). The 256x64 macro's Liberty gives 3.1 mW
  against the specification's 1.5 mW, and `power.macro_mw` cannot lower it.
- **Hold.** Hold at FF is +4.6 ps at sign-off, with the 10 ps hold
  uncertainty inside.
- **Drop.** The analysis assumes a 16 um bump pad over the strap pairs. It is
  static: no dynamic drop, and current density is not judged. Glitch power is
  not counted.
- **Abstract.** The timing abstract is compared with the flat block in the
  func and mbist modes. No Liberty view holds scan shift, which is timed from
  the netlist.
- **DRC and LVS.** DRC judges 144 of the die's 720 windows a draw. Sixteen
  rules that stock blocks break are not judged, and the macros are black
  boxes. ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins
  without extracting devices.
- **BIST faults.** The fault entries of the memory BIST are planted in the RTL
  bench; the window macros' model has no stuck-cell switch for a netlist run.
- **Resets.** `rst_n` and `trst_n` are listed as asynchronous with a reason
  and not verified by the crossing check.
- **IDCODE.** The manufacturer field reads 0, for the chip to supply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports and registers), `integration.rst`, `release.rst`, `design_review.rst`, `review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `joaquinite` |
| `model/` | Python reference model, its tests, and the bench vector generator |
| `tb/` | The self-checking testbench, its vectors (generated) and macro models |
| `tests/` | Case data (`tests/cases/`, generated by `make_cases.py`), fault patches, the monitors of the idle-SRAM checks |
| `constraints/` | SDC for the func, shift and mbist modes |
| `flow/` | Layout stages and the hand-off views (Tcl) |
| `scripts/` | The project's own checks of targets that the sign-off does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `tools/` | Everything that names a particular program; see `tools/README.rst` |
| `runs/` | Run records and short report excerpts |

## Building and testing

The project needs these programs on `PATH`: `signoff`, the sign-off command
that judges the design (only its SIGNOFF PASS counts as signed off); the
synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`; Verilator; OpenROAD (pictures); Python 3 with pytest and,
for the pictures, Pillow.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, synthesis and placement with timing reports, the floorplan and scan checks, the early sign-off, equivalence of the placed netlist, and the own checks (among them that the sign-off's bump feed points are the grid stage's) |
| `make signoff` | Everything from a clean checkout: synthesis, every layout stage, GDS and views, the whole sign-off run with `--record` beside the `one_lane` and `idle` power runs, then the own checks of the final layout; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make final`, `make gds`, `make views`, `make clock_report` | Clock tree, routing, ECO and fill; the GDS; LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode; the clock report at SS, TT and FF |
| `make timing_classes`, `make abstract_timing`, `make abstract_route`, `make sram_budget`, `make hold_buffers` | Slack by endpoint class in every mode at SS and FF; the Liberty and LEF abstract timed against the flat block; a trial route to every pin of the LEF; the SRAM timing budget; hold buffers by class of end |
| `make synth`, `make place`, `make place_report` | Synthesis, layout through detailed placement, placed timing per mode |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | Bench, coverage and mutants |
| `make equivalence` | Equivalence of the placed netlist (or `EQ_STAGE=6_final`) with the RTL |
| `make checks` | All own check scripts |
| `make control_trees` | Worst slew and misses of the scan enable, test mode and reset trees after each layout stage; fails on a miss at the ECO stage's entry |
| `make mutant_proofs` | Equivalence proofs of surviving mutants (`tools/mutant_proofs.mk`); fails while mutant 29 stays undecided |
| `make size_report` | Cells by unit from a synthesis that keeps the hierarchy |
| `make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/layout.png` | The layout picture of a stage |

`build/` holds every result; it may be a link to a larger disk.
