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

## Targets

Figures come from `make signoff` on a clean checkout: the closure run at
commit bd7c8e8 (`runs/closure.rst`) and the release run at commit
4c33108 (`runs/release.rst`), which built the same layout (the same DEF
at every stage). A row that names another run says so.

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Throughput, twelve contexts | at least 2.85 bytes/cycle | 2.886 (lanes 0.963, 0.964, 0.965) | whole sign-off, bench `test=full_load` (`signoff.csv`) | met |
| Cells | about 50,000 (ceiling 100,000) | 78,168 at synthesis (78,155 by the sign-off's count); 88,803 routed | `make synth`, `make size_report` (`size_by_unit.txt`) | over the estimate, see below |
| Die area (outline at RTL freeze) | at most 72,925 um2 | 72,922 um2 (core 233.0 x 302.9 um) | whole sign-off, `goals` | met |
| Placed setup slack at SS | -45 ps or better | -18.7 ps func and mbist | `make place_report`, RTL 6d2e8dd (`placed_timing.txt`) | met |
| Utilisation | 53% at RTL freeze | 54.1% placed; 58% routed (cells and macros, after tree and repair) | `make check`, flow ECO stage log | outline set at 53% |
| Setup at SS, hold at FF, every mode | not negative | +91.5 ps, +2.1 ps (sign-off `slack`, 63 of 63 items) | whole sign-off (`signoff.txt`) | met |
| Clock insertion delay | at most 350 ps | 323.3 SS, 252.4 TT, 214.5 FF (max) | `make clock_report` | met |
| Clock skew, SRAM pins included | at most 80 ps | 50.3 SS, 40.7 TT, 38.0 FF | `make clock_report` | met |
| Static IR drop at full load | at most 2.4% per rail (3% at 1.25 times full load) | 0.99% VDD, 0.92% VSS; 1.24% and 1.15% at 1.25 times | whole sign-off, `ir` | met |
| Power at full load | figure | 117.06 mW, 65.25 mW of it standard cells | whole sign-off, `power` | estimate: typical-only SRAM model |
| Standard-cell power, idle | at most 15% of full load | 5.0% (3.26 of 65.25 mW) | `idle` power run, `make power_ratios` | met (estimate) |
| Standard-cell power, one lane | at most 45% of full load | 36.3% (23.71 of 65.25 mW) | `one_lane` power run, `make power_ratios` | met (estimate) |
| Flops behind clock gates | at least 90% | 98.6% of 27,785 (final netlist) | `make gated_flops CHECK_STAGE=6_final` | met |
| SLVT share | at most 35% | 0% of 88,803 cells (setup met with LVT) | `make vt_mix CHECK_STAGE=6_final` | met |
| Scan chains shift through | every chain | 8 chains of 3,464 to 3,465 flops (final netlist) | `make scan_chains CHECK_STAGE=6_final` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle`, on the RTL and on the final netlist | `make idle_srams`, `make idle_srams_netlist CHECK_STAGE=6_final` | met |
| Memory BIST on the final netlist | passes; each fault entry fails it | `mbist` passes from four starts; the three fault entries fail it on the RTL bench; a stuck cell in three 256x64 macros in turn sets exactly that macro's fail bit on the final netlist | whole sign-off, `gatesim` and `faults`; `release.rst` | met |
| Line and branch coverage | at least 90% | 100% lines, 99.85% branches | whole sign-off, `coverage` | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (seeds 1 and 2: 27 and 18, 29 and 19) | whole sign-off, `mutants`; `--seed` draws (`closure.rst`) | met |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 (synthesised and routed netlists) | whole sign-off, `gatesim` | met |
| Equivalence, final netlist to RTL | proved | `equiv` and `rtl` pass; `make equivalence EQ_STAGE=6_final` in 71 s | whole sign-off, `make signoff` | met |
| Timing abstract against the flat block | within the stated margin | every port group within 2.9 ps at SS, TT and FF in func and mbist (margin 5.4 to 7.2 ps) | `make abstract_timing` (`doc/integration.rst`) | met |
| Early sign-off | clean | lock, placement, sdc, constrained, exceptions pass | `make early` (`early.txt`) | met |

Cell count. The block synthesises to 78,168 cells against the first estimate
of about 50,000. With `NUM_LANES` = 2 the same RTL gives 53,207 cells, nearer
the estimate, but only eight contexts and nine SRAMs, which cannot carry the
twelve contexts and 2.85 bytes per cycle that the specification requires, so
`NUM_LANES` stays 3. Each lane is about 22,700 cells with the hierarchy kept,
8,459 of them flops: the plan fixes most of that storage (four three-beat
input queues, four window-word accumulators, the lookahead to the compare
stage and the 16-beat output queue). `doc/plan.rst` gives the size of every
unit. Layout adds about 10,600 cells (hold and repair buffers, the clock tree,
scan enable buffers).

SRAM power. The specification takes each 256x256 macro at 5 mW and each
256x64 at 1.5 mW at one access per cycle. The kit's Liberty alone gives
3.19 mW for a 256x256 at full load, so `power.macro_mw` adds 1.81 mW to each;
it gives 3.1 mW for a 256x64, above the specification's 1.5 mW, and no
setting can lower it, so the IR and power runs use the Liberty's larger
figure for the hash banks and the context store. All power figures rest on
the macros' typical-only abstract model and are estimates.

## Releases

A checkout carries no tags, so each release is named by its commit too.

| Release | Tag | Commit | Sign-off |
|---|---|---|---|
| 1.0.1, current | `v1.0.1` | 26af591 | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0 | `v1.0` | 4c33108 | SIGNOFF PASS, but `make signoff` ended with exit 1 on an own check |

**Release 1.0.1** is commit 26af591, release 1.0 built clean: the same design, constraints
and layout scripts, and the same DEF at every stage (`6_final.def` sha256
6b013e284793). What changed from 1.0:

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

Delivered views, from the release build (`build/views/`, see
`doc/integration.rst`): GDS with fill; LEF with the pins, VDD and VSS on the
M8 and M9 straps and obstructions over M1 to M7; Liberty at SS, TT and FF;
the final netlist with scan; SPEF per corner; SDC for func, shift and mbist.
The Liberty views and the LEF time every port group within 2.9 ps of the flat
block at SS, TT and FF, and a trial route reaches all 318 signal pins of the
LEF.

Delivered figures, from the release 1.0 run (the layout of 1.0.1 is the same):

| Figure | Value |
|---|---|
| Power, full load / one lane / idle | 117.06 / 51.31 / 18.75 mW (standard cells 65.25 / 23.71 / 3.26 mW), from the bench's activity on the final netlist |
| Memory BIST | `mbist` passes on the final netlist from four starts; each of the three fault entries fails it; on the final netlist a stuck cell in the context store, lane 0's bank A or lane 2's bank B sets exactly that macro's fail bit |
| Static IR drop | 0.99% VDD, 0.92% VSS at full load, so 1.24% and 1.15% at 1.25 times full load (limit 3%) |
| Clock insertion and skew, SRAM pins included | 323.3 / 252.4 / 214.5 ps and 50.3 / 40.7 / 38.0 ps at SS / TT / FF; mean latency 308.5 / 238.0 / 199.1 ps |

Known weaknesses and unchecked items:

- The SRAMs have a typical-only timing view, no layout, and power only from
  their Liberty. Every SRAM path at SS and FF is an estimate, among them the
  thinnest hold check, +1.8 ps at a window macro's write data at FF on the
  flow's extraction; `make sram_budget` gives what real views must meet. Power and drop are estimates; the 256x64 macro's
  Liberty gives 3.1 mW against the specification's 1.5 mW, and
  `power.macro_mw` cannot lower it.
- Hold at FF is +2.1 ps at sign-off, with the 10 ps hold uncertainty inside.
  The ECO stage changed nothing, as no end missed; a later ECO repairs hold
  to 3 ps only where an end misses.
- The drop analysis assumes a 16 um bump pad over the strap pairs; with one
  feed point per bump the estimate is 1.46% (`runs/grid.rst`). It is static:
  no dynamic drop, and current density is not judged. Glitch power is not
  counted.
- The timing abstract is compared with the flat block in the func and mbist
  modes. No Liberty view holds scan shift, which is timed from the netlist.
- DRC judges 149 of the die's 744 windows a draw; the default draw and
  seeds 1 and 2 passed. Sixteen rules that stock blocks break are not
  judged, and the macros are black boxes. ASAP7 has no LVS deck, so LVS
  traces the metal to the cells' pins without extracting devices.
- Mutants that no check at the ports reaches survive: a counter's bit 22
  (2^22 bytes in one stream), an equivalent initialisation order, a lane
  clock gate held open, and in other draws equivalent RAM write cycles and
  one lane's shorter input queue (`doc/review.rst`).
- The fault entries of the memory BIST are planted in the RTL bench; the
  window macros' model has no stuck-cell switch for a netlist run.
- The reset inputs `rst_n` and `trst_n` are listed as asynchronous with a
  reason and not verified by the crossing check.
- The IDCODE's manufacturer field reads 0, for the chip to supply.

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
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names a particular program; see `tools/README.rst` |
| `runs/` | Run records and short report excerpts |

## Building and testing

The project needs these programs on `PATH`: `signoff`, the sign-off command
that judges the design (only its SIGNOFF PASS counts as signed off); the
synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`; Verilator; OpenROAD (pictures); Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, synthesis and placement with timing reports, the floorplan and scan checks, the early sign-off, equivalence of the placed netlist, and the own checks (among them that the sign-off's bump feed points are the grid stage's) |
| `make signoff` | Everything from a clean checkout: synthesis, every layout stage, GDS and views, the whole sign-off run with `--record` beside the `one_lane` and `idle` power runs, then the own checks of the final layout; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make final`, `make gds`, `make views`, `make clock_report` | Clock tree, routing, ECO and fill; the GDS; LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode; the clock report at SS, TT and FF |
| `make timing_classes`, `make abstract_timing`, `make abstract_route` | Slack by endpoint class in every mode at SS and FF; the Liberty and LEF abstract timed against the flat block; a trial route to every pin of the LEF |
| `make synth`, `make place`, `make place_report` | Synthesis, layout through detailed placement, placed timing per mode |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | Bench, coverage and mutants |
| `make equivalence` | Equivalence of the placed netlist (or `EQ_STAGE=6_final`) with the RTL |
| `make checks` | All own check scripts |
| `make size_report` | Cells by unit from a synthesis that keeps the hierarchy |

`build/` holds every result; it may be a link to a larger disk.
