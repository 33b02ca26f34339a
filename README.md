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

- **Release 1.0.1** (commit 26af591, tag `v1.0.1`) is the current release:
  SIGNOFF PASS with 30 checks and `make signoff SIGNOFF_FLAGS=--release`
  exit 0 on a clean checkout (`runs/release.rst`).
- **Release 1.1**, the area recovery, is **not signed off and not released**.
  Its RTL is frozen at commit 343f00a and its layout is that of commit
  63886c1. `make signoff` on a clean checkout of 63886c1 ended in
  **SIGNOFF OPEN** (the command itself ends with exit 0, since the miss is a
  row of `signoff/pending`): every check passed but `mutants`, which caught
  24 of 30 mutants against the bar of 26 (`signoff/pending`, `doc/review.rst`). Two of
  the survivors miscount the lane queue's issue bound, which the locked
  testbench never drives to where the miscount shows at the ports; the bench
  cannot change for this release, so 1.1 cannot reach SIGNOFF PASS and has
  no tag.
- The area target is met: `cell_area_um2` is 14,477.3 um2, 22.7%
  below release 1.0's 18,721.4 um2 (target at most 17,220, aim 16,849).

### RTL freeze of release 1.1

The RTL of release 1.1 is frozen at commit **343f00a**: 68,724 cells and
23,396 registers at synthesis (`make synth`), against 78,168 and 27,785 in
release 1.0. Its RTL differs from commit d59c8af's only by an assertion that
synthesis leaves out (the same netlist). The outline, the power grid and the
bump feed points are derived from that netlist at 53% utilisation.

## Targets of release 1.1

Figures come from `make signoff` on a clean checkout of commit
63886c1 on 2026-12-21, 15:39 to 18:07 (`runs/release.rst`, "Release 1.1
candidate runs"); `runs/signoff.csv` is the figures file that run wrote. A row that
names another run says so.

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Standard-cell area (`cell_area_um2`) | at most 17,220 um2 (8% below 1.0), aim 16,849 (10%) | 14,477.3 um2, 22.7% below 1.0 | whole sign-off (`signoff.csv`) | met |
| Throughput, twelve contexts | at least 2.85 bytes/cycle, 0.95 a lane | 2.870 (lanes 0.961, 0.961, 0.959) | whole sign-off, bench `test=full_load` (`signoff.csv`) | met, margins 0.020 and 0.009 |
| Cells | about 50,000 (ceiling 100,000) | 68,724 at synthesis (68,711 by the sign-off's count); 77,250 routed | `make synth`, whole sign-off | over the estimate, see below |
| Die area (outline at RTL freeze) | at most 72,925 um2 (locked) | 68,761 um2 (core 226.152 x 294.030 um) | whole sign-off, `goals` | met |
| Placed setup slack at SS | -45 ps or better | -14.5 ps func and mbist | `make place_report` in `make ci` | met |
| Utilisation | 53% at RTL freeze | 54.0% placed; 54.8% routed (cells and macros) | `make check`, whole sign-off | outline set at 53% |
| Setup at SS, hold at FF, every mode | not negative | +59.4 ps, +4.3 ps (sign-off `slack`, 63 of 63 items) | whole sign-off | met |
| Slew, load and fanout limits | none broken | 19 of 19 items | whole sign-off, `electrical` | met (after the ECO fix of 63886c1) |
| Clock insertion delay | at most 350 ps | 336.9 SS, 258.8 TT, 218.0 FF (max) | `make clock_report` | met |
| Clock skew, SRAM pins included | at most 80 ps | 69.1 SS, 52.7 TT, 45.7 FF | `make clock_report` | met |
| Static IR drop | at most 3% at 1.25 times full load (2.4% at full load) | 0.74% VDD, 0.71% VSS at full load; 0.93% and 0.89% at 1.25 times | whole sign-off, `ir` | met |
| Power at full load | figure | 98.80 mW, 47.09 mW of it standard cells | whole sign-off, `power` | estimate: typical-only SRAM model |
| Standard-cell power, idle | at most 15% of full load | 4.9% (2.31 of 47.09 mW) | `idle` power run, `make power_ratios` | met (estimate) |
| Standard-cell power, one lane | at most 45% of full load | 36.2% (17.03 of 47.09 mW) | `one_lane` power run, `make power_ratios` | met (estimate) |
| Flops behind clock gates | at least 90% | 98.4% of 23,396 (final netlist) | `make gated_flops CHECK_STAGE=6_final` | met |
| SLVT share | at most 35% | 0% of 77,250 cells | `make vt_mix CHECK_STAGE=6_final` | met |
| Scan chains shift through | every chain | 8 chains of 2,916 to 2,917 flops (final netlist) | `make scan_chains CHECK_STAGE=6_final` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle`, on the RTL and on the final netlist | `make idle_srams`, `make idle_srams_netlist CHECK_STAGE=6_final` | met |
| Memory BIST on the final netlist | passes; each fault entry fails it | `mbist` passes from four starts on the final netlist; the three fault entries fail it | whole sign-off, `gatesim` and `faults` | met |
| Line and branch coverage | at least 90% | 100% lines, 99.85% branches | whole sign-off, `coverage` | met |
| Mutants | 26 of 30 (85%), 14 of 20 | **24 of 30**, 20 of 20 | whole sign-off, `mutants` | **open**: `signoff/pending`, `doc/review.rst` |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 (synthesised and routed netlists) | whole sign-off, `gatesim` | met |
| Equivalence, final netlist to RTL | proved | `equiv` and `rtl` pass; `make equivalence EQ_STAGE=6_final` passes | whole sign-off, `make signoff` | met |
| Timing abstract against the flat block | within the stated margin | 72 rows at SS, TT and FF in func and mbist, every row within 0.8 ps (margins 5.75 to 7.15 ps) | `make abstract_timing` (`doc/integration.rst`) | met |
| DRC draws | pass | default draw and seeds 1 to 4 pass, 144 of 720 windows each | whole sign-off; `--only drc --seed N`, own `--out` each | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, `mutants` open (`make signoff` exit 0) | whole sign-off | **open** |

Cell count. The block synthesises to 68,724 cells against the first estimate
of about 50,000. Twelve contexts at 2.85 bytes per cycle need three lanes
(with `NUM_LANES` = 2 the RTL has eight contexts and nine SRAMs), and each
lane holds storage that the specification fixes: the input queues, the
window-word accumulators, the lookahead to the compare stage and the lane
queue. `doc/plan.rst` gives the size of every unit. Layout adds about 8,500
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
layout as 1.0.1); release 1.1 figures are those of the run above.

| Figure | Release 1.0 (4c33108) | Release 1.1 candidate (63886c1) |
|---|---|---|
| Synthesis cells (`make synth`; sign-off's count) | 78,168; 78,155 | 68,724; 68,711 |
| Flops | 27,785 | 23,396 |
| Cells after layout | 88,803 | 77,250 |
| `cell_area_um2` | 18,721.4 um2 | 14,477.3 um2 (-22.7%) |
| Core | 233.010 x 302.940 um, 70,588 um2 | 226.152 x 294.030 um, 66,495 um2 |
| Die | 237.330 x 307.260 um, 72,922 um2 | 230.472 x 298.350 um, 68,761 um2 |
| Throughput, `full_load` (lanes 0, 1, 2) | 2.886 (0.963, 0.964, 0.965) | 2.870 (0.961, 0.961, 0.959) |
| Throughput, `one_lane`; `whole_messages` | 0.964; 0.487 | 0.962; 0.485 |
| Setup at SS; hold at FF (sign-off) | +91.5 ps; +2.1 ps | +59.4 ps; +4.3 ps |
| Clock insertion, SS / TT / FF | 323.3 / 252.4 / 214.5 ps | 336.9 / 258.8 / 218.0 ps |
| Clock skew, SS / TT / FF | 50.3 / 40.7 / 38.0 ps | 69.1 / 52.7 / 45.7 ps |
| Static IR drop at full load, VDD / VSS (at 1.25 times) | 0.99% / 0.92% (1.24% / 1.15%) | 0.74% / 0.71% (0.93% / 0.89%) |
| Power, full load / one lane / idle | 117.06 / 51.31 / 18.75 mW | 98.80 / 44.64 / 17.81 mW |
| Standard-cell power, full load / one lane / idle | 65.25 / 23.71 / 3.26 mW | 47.09 / 17.03 / 2.31 mW |
| Standard-cell ratios, idle / one lane | 5.0% / 36.3% | 4.9% / 36.2% |
| Hold buffers (`make hold_buffers`) | 4,030 (257.2 um2) | 3,249 (215.3 um2) |
| Flops behind clock gates | 98.6% | 98.4% |
| Mutants, all / control | 27 of 30 / 20 of 20 | 24 of 30 / 20 of 20 |
| Sign-off | SIGNOFF PASS (30 checks) | SIGNOFF OPEN (`mutants`) |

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
- Hold buffers (A3): counted by class of end (`make hold_buffers`); a further
  SRAM clock lead could save at most the 40 um2 at macro inputs and was not
  taken.

## Releases

A checkout carries no tags, so each release is named by its commit too.

| Release | Tag | Commit | Sign-off |
|---|---|---|---|
| 1.1 | none | 63886c1 (RTL freeze 343f00a) | SIGNOFF OPEN on `mutants` (24 of 30, bar 26); not released |
| 1.0.1, current | `v1.0.1` | 26af591 | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0 | `v1.0` | 4c33108 | SIGNOFF PASS, but `make signoff` ended with exit 1 on an own check |

**Release 1.0.1** is commit 26af591, release 1.0 built clean: the same design,
constraints and layout scripts, and the same DEF at every stage
(`6_final.def` sha256 6b013e284793). What changed from 1.0:

- `make signoff` ends with exit 0. In 1.0 the idle-SRAM check of the final
  netlist stopped on its arguments (`scripts/idle_srams.py` asked for the
  RTL bench's build command), fixed in 6cfe5d2.
- `make abstract_timing` compares the Liberty views and the LEF with the flat
  block at SS, TT and FF, in the func and mbist modes (72 rows).
- `make sram_budget` derives the access time, setup and hold that compiled
  SRAM views may have for the block to close as laid out
  (`doc/integration.rst`).
- `make hold_buffers` counts the hold buffers by the class of the pins they
  serve.

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 26af591, beside
the locked limits, ended in **SIGNOFF PASS** with 30 checks (lock, record
and faults among them) and every own check passed, so the command ended with
exit 0 (`runs/release.rst`).

**Release 1.0** is commit 4c33108. `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it, beside the locked limits, ended in **SIGNOFF PASS**
with 30 checks (`runs/release.rst`), but the idle-SRAM check of the final
netlist stopped on its arguments, so the command ended with exit 1.

Delivered views (`build/views/`, see `doc/integration.rst`): GDS with fill;
LEF with the pins, VDD and VSS on the M8 and M9 straps and obstructions over
M1 to M7; Liberty at SS, TT and FF; the final netlist with scan; SPEF per
corner; SDC for func, shift and mbist. `doc/integration.rst` gives the views
of the 1.1 layout, which is not released; the views of release 1.0.1 are
those of its commit.

## Known weaknesses and unchecked items

- **Mutants.** The default draw catches 24 of 30 mutants against the bar of
  26 (`signoff/pending`). Mutants 26 and 27 miscount a context's positions in
  the lane queue's issue bound (`rtl/jq_issue.sv:361`); with ten entries, the
  measured peak of the bound, no bench run fills a queue to where the miscount
  shows at the ports. An RTL assertion on the count fails in eleven of the
  twelve runs with either change made by hand, but the mutants run without
  assertions, and the bench is locked for this release. Mutant 29
  (`rtl/jq_lane_stage.sv:64`) is equivalent by reasoning, not proved.
  Mutants 7, 11 and 22 survive as in release 1.0: a counter's bit 22 (2^22
  bytes in one stream), an inverted initialisation address bit, and a lane
  clock gate's test enable stuck high.
- **Clock.** At SS the skew is 69.1 ps against 80 and the insertion delay
  336.9 ps against 350, thinner than release 1.0's 50.3 and 323.3 ps. Lane
  0's branch ends 20 ps before lane 1's (`runs/area_recovery.rst`).
- **Throughput margin.** With two input-queue entries a context, `full_load`
  gives 2.870 bytes per cycle, 0.020 over the requirement, and lane 2 gives
  0.959, 0.009 over 0.95 a lane.
- **Limit checks in the flow.** Every mode holds `scan_en` and `test_mode` by
  case analysis, so the placement, tree and repair stages see no slew on the
  scan enable and test mode trees. Only the ECO stage counts and repairs
  limits with the case analysis lifted (63886c1); before that fix the
  sign-off's `electrical` failed on 8 pins of the scan enable tree at
  0.3227 ns against 0.32 ns (`runs/release.rst`).
- **SRAMs.** They have a typical-only timing view, no layout, and power only
  from their Liberty. Every SRAM path at SS and FF is an estimate, among them
  the thinnest hold check, +4.3 ps at a hash bank's write data at FF; `make
  sram_budget` gives what real views must meet (`doc/integration.rst`). The
  256x64 macro's Liberty gives 3.1 mW against the specification's 1.5 mW, and
  `power.macro_mw` cannot lower it.
- **Hold.** Hold at FF is +4.3 ps at sign-off, with the 10 ps hold uncertainty
  inside.
- **Drop.** The analysis assumes a 16 um bump pad over the strap pairs. It is
  static: no dynamic drop, and current density is not judged. Glitch power is
  not counted.
- **Abstract.** The timing abstract is compared with the flat block in the
  func and mbist modes. No Liberty view holds scan shift, which is timed from
  the netlist.
- **DRC and LVS.** DRC judges 144 of the die's 720 windows a draw; the default
  draw and seeds 1 to 4 passed on the final layout (`runs/release.rst`). Sixteen rules that stock
  blocks break are not judged, and the macros are black boxes. ASAP7 has no
  LVS deck, so LVS traces the metal to the cells' pins without extracting
  devices.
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
| `tb/` | The self-checking testbench, its vectors (generated) and macro models; locked for release 1.1 |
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
| `make size_report` | Cells by unit from a synthesis that keeps the hierarchy |
| `make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/layout.png` | The layout picture of a stage |

`build/` holds every result; it may be a link to a larger disk.
