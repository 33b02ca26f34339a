# Joaquinite-CMP

Joaquinite-CMP is an inline Deflate compression engine for ASAP7 at 1.3 GHz
(769 ps) from release 1.2; releases 1.0 to 1.1 run at 1.1 GHz (909 ps).
Flows arrive as 128-bit beats tagged with an 8-bit flow ID; a dispatcher binds
each flow to one of twelve resident contexts in three match lanes, each lane
issues one input position per cycle, and the engine sends raw Deflate in
fixed-Huffman blocks back out under credits. It holds 13 SRAMs (six 256x256
window macros, six 256x64 hash banks and a 256x64 context store), a March C-
memory BIST and an IEEE 1149.1 TAP.

![Routed layout](runs/layout.png)

The picture is the routed block of release 1.2.1 (stage `6_final`), 227 x 295 um
of core, with the three lane stripes north to south: hash banks, even window,
the compare channel with the clock trunk, odd window, then the coders; the
egress registers sit in a fence along the east edge. The M8 and M9 grid is
hidden. The placed block is in `runs/layout_placed.png`.

## State

- **Release 1.2.1** (the TAP and BIST repair of release 1.2, 769 ps) is
  commit **1132660**, tag `v1.2.1`, the current release. The commits after
  it change text and records only.
  - Release run: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
    of 1132660 beside the locked limits, with an empty build folder,
    2026-12-23 from 01:16 to 03:02, ended in **SIGNOFF PASS with 30
    checks** (`record` 30 of 30 within 2% of `runs/signoff.csv`) and
    `make signoff: exit 0`, every own check passed, and every layout stage
    wrote the record run's DEF (`6_final.def` sha256 07b44efc824f)
    (`runs/release.rst`, "Release 1.2.1 run").
  - The repair (b540cc8): a core reset during BIST now reads aborted,
    whether TCK runs or not, from a flag that the core keeps as a level; and
    MBIST_CTRL and the instruction register load on the falling edge of TCK
    in Update-DR and Update-IR, as IEEE 1149.1 has it, so a request written
    just before a core reset no longer starts a BIST after it
    (`runs/tap_bist.rst`; `doc/interface.rst`, TAP). The `tap` bench run
    gained four cases that fail on the RTL of 1.2 and pass on this one.
  - The layout is a new run of the flow that keeps release 1.2's outline
    (`core_size` in `flow/config.tcl`), so the outline, the pins and the
    bump feed points are those of 1.2; the cells, the tree and the wires
    are new (`6_final.def` sha256 07b44efc824f).
  - Record run: `make signoff` (`--record`) on a clean checkout of commit
    7118e2b, with an empty build folder, 2026-12-22 23:31 to 2026-12-23
    01:24, ended in **SIGNOFF PASS with 29 checks** (`record` not compared,
    as the run wrote `runs/signoff.csv`), every own check passed, and
    `make signoff: exit 0` (`runs/release.rst`, "Record run of 7118e2b").
  - DRC: besides the record run's own draw, four `--only drc --seed N` draws
    (seeds 1 to 4) pass on the same layout.
- **Release 1.2** (commit 6d8335d, tag `v1.2`) is the release before it,
  with the same outline and ports; its TAP has the two faults that 1.2.1
  mends.
- **Release 1.1** (commit 2714496, tag `v1.1`), signed off at 909 ps.

### RTL freeze of release 1.2

The RTL of release 1.2 is frozen at commit **b587dff**: 69,017 cells and
23,397 registers at synthesis at 769 ps (`make synth`), against 68,724 and
23,396 for release 1.1's RTL at 909 ps. The one RTL change is a register
that `out_credit` enters at the east pins (`rtl/jq_merge.sv`): the credit
counter counts a returned credit one cycle later (`doc/interface.rst`,
Credits). The outline, the power grid and the bump feed points are derived
from this netlist at 53% utilisation: core 226.584 x 294.570 um
(66,745 um2), die 230.904 x 298.890 um (69,015 um2), 254 um2 (0.37%) above
release 1.1's 68,761 um2, since synthesis at the shorter period maps larger
cells on the long paths (13,697 um2 of standard cells with scan flops,
against 13,565 um2).

### RTL of release 1.2.1

The TAP and BIST repair (b540cc8) changes `rtl/jq_tap.sv`, `rtl/jq_mbist.sv`
and the top's wiring of them: 68,978 cells and 23,400 registers at synthesis
at 769 ps (`make synth`; 68,965 by the sign-off's count). This netlist alone
would size the core one site (0.054 um) narrower; the floorplan keeps
release 1.2's core instead, at 52.98% utilisation.

### Speed grade

The final layout of release 1.1, timed at 769 ps, missed setup at SS on 141
ends: the Huffman coder and packer by 48.1 ps, the hash bucket
read-modify-write by 39.8, the issue slot choice by 26.1, the merger by
18.6, the `out_credit` input by 17.0 and the dispatcher by 10.0
(`runs/speed_grade.rst`, table by class of path with one worst path each).
The levers, in the order taken, each measured on a whole run:

- Synthesis and repair at the new period (run A): every class closed; all
  misses were depth of logic, mapped for 909 ps.
- Setup repair before the clock tree (run C): the placed design meets the
  period (+9.5 ps), the tree starts from a total of -6,904 ps in place of
  -90,197 ps, and the block has 1,084 cells fewer.
- The egress output registers at the east pins, in a fence (runs B and D):
  egress outputs gain 15 to 20 ps. With the credit counter in the fence
  (B) the `out_credit` input lost 18 ps, so the counter stayed out.
- Port budgets timed from the extracted mean clock arrival in every stage
  (run E): the flow had taken the mean before the wires were in, 13 ps
  early, and its ECO then traded the `out_credit` input's setup for hold.
- RTL (run F): with the mean right, the `out_credit` input stayed at +2.8
  to +24.8 ps after three physical attempts, squeezed between hold at FF and
  five gates of the credit counter in 287 ps; it now enters a register of
  its own at the pins, inside the fence, and has +84.5 ps.
- SLVT: not needed. Every stage's LVT repair met its target, and no SLVT
  cell is placed (`reports/vt_share.txt` at every stage).

The seven-engine option of the chip needs at most 798 ps; release 1.2
closes at 769 ps, within it.

## Targets of release 1.2.1

Figures come from the record run: `make signoff` with `--record` on a clean
checkout of commit 7118e2b beside the locked limits, 2026-12-22 23:31 to
2026-12-23 01:24 (`runs/release.rst`, "Record run of 7118e2b"). The release
run of 1132660 rebuilt the same layout (`6_final.def` sha256 07b44efc824f)
and compared every recorded figure with it (30 of 30 within 2%). A row that
names another run says so.

| Target | Specification | Measured | Run (see `runs/`) | State |
|---|---|---|---|---|
| Core clock, func and mbist | 769 ps (1.30 GHz), locked; seven engines need at most 798 ps | 769 ps, setup and hold met in every mode | record run, `slack` and `sdc` | met |
| Setup at SS, every mode | not negative | +25.1 ps (func and mbist), +1,625.5 ps (shift) | record run, `slack` (63 of 63 items) | met |
| Hold at SS and at FF, every mode | not negative | +27.8 ps at SS, +14.2 ps at TT, +4.8 ps at FF | record run, `slack` | met, 4.8 ps at FF |
| Placed setup slack (`make ci`) | -5% of the period or better (-38.5 ps) | +31.1 ps func and mbist (placement of 7118e2b, `3_3_place.def` b33ff1f17abc) | `make place_report` and `make placed_timing` in `make ci` | met |
| Throughput, twelve contexts | at least 2.85 bytes/cycle, 0.95 a lane | 2.870 (lanes 0.961, 0.961, 0.959) | record run, bench `test=full_load`; `goals` judges `bench_full_load_bytes_per_cycle` at least 2.85 and `bench_full_load_lane0_bytes_per_cycle` to `lane2` at least 0.95 each (5 of 5) | met, margins 0.020 and 0.009 |
| Cells | about 50,000 (ceiling 100,000) | 68,978 at synthesis (68,965 by the sign-off's count); 78,035 placed and routed | `make synth`, record run | over the estimate, see below |
| Die area (outline of the 1.2 freeze) | at most 72,925 um2 (locked); 53% at the 1.2 freeze | 69,015 um2 (core 226.584 x 294.570 um) | record run, `goals` | met |
| Utilisation | 53% at RTL freeze | 52.98% of the netlist in 1.2's core at the floorplan, 54.0% placed, 54.8% routed (cells and macros) | `make check`, record run | outline of 1.2 kept |
| Slew, load and fanout limits | none broken | 19 of 19 items; no test or reset tree pin over a limit before the ECO stage (worst 224.1 ps) | record run, `electrical`; `make control_trees` | met |
| Clock insertion delay | at most 350 ps | 337.3 SS, 259.0 TT, 215.4 FF (max) | `make clock_report` in the record run | met, 12.7 ps to spare at SS |
| Clock skew, SRAM pins included | at most 80 ps | 40.5 SS, 31.4 TT, 26.0 FF | `make clock_report` in the record run | met |
| Static IR drop | at most 3% at 1.25 times full load (2.4% at full load) | 0.86% VDD, 0.76% VSS at full load; 1.07% and 0.95% at 1.25 times | record run, `ir` | met |
| Power at full load | figure | 117.18 mW, 56.26 mW of it standard cells | record run, `power` | estimate: typical-only SRAM model |
| Standard-cell power, idle | at most 15% of full load | 4.6% (2.56 of 56.26 mW) | `idle` power run, `make power_ratios` | met (estimate) |
| Standard-cell power, one lane | at most 45% of full load | 36.2% (20.39 of 56.26 mW) | `one_lane` power run, `make power_ratios` | met (estimate) |
| Flops behind clock gates | at least 90% | 98.4% of 23,400 (final netlist) | `make gated_flops CHECK_STAGE=6_final` | met |
| SLVT share | at most 35%, counted at every stage | 0% of 78,035 cells; 0% at every stage | `make vt_mix CHECK_STAGE=6_final`; `reports/vt_share.txt` | met |
| Scan chains shift through | every chain | 8 chains of 2,916 to 2,917 flops (final netlist) | `make scan_chains CHECK_STAGE=6_final` | met |
| No SRAM enabled in an idle lane | none | none in `one_lane` (lanes 1, 2) and `idle`, on the RTL and on the final netlist | `make idle_srams`, `make idle_srams_netlist CHECK_STAGE=6_final` | met |
| Memory BIST on the final netlist | passes at 769 ps; each fault entry fails it | `mbist` passes from four starts on the final netlist; the three fault entries fail it | record run, `gatesim` and `faults` | met |
| TAP and BIST across core resets | a core reset during BIST reads aborted; a request written before a core reset starts no BIST after it | `tap` run cases A to D pass (fail on 1.2's RTL) | record run, `bench` and `gatesim`; `runs/tap_bist.rst` | met |
| Line and branch coverage | at least 90% | 100% lines, 99.85% branches | record run, `coverage` | met |
| Mutants | 26 of 30 (85%), 14 of 20 | 26 of 30, 20 of 20 | record run, `mutants` | met; survivors 7, 11, 22 and 29 in `doc/review.rst` |
| Bench on netlists, random and all-ones starts | every run | 24 of 24 | record run, `gatesim` | met |
| Equivalence, final netlist to RTL | proved | `equiv` and `rtl` pass; `make equivalence EQ_STAGE=6_final` passes | record run | met |
| Timing abstract against the flat block | within the stated margin | 72 rows at SS, TT and FF in func and mbist, every row within 0.41 ps (margins 5.61 to 6.55 ps) | `make abstract_timing` in the record run (`doc/integration.rst`) | met |
| Hold buffers | counted by class | 3,381 (224.2 um2), against 3,606 in 1.2 | `make hold_buffers` in the record run | fewer than 1.2 |
| DRC draws | pass | the record run's own draw passes (164,292 markers in the unjudged rules); seeds 1, 2, 3 and 4 pass with 165,151, 159,286, 167,062 and 163,033 markers in the unjudged rules, 144 of 720 windows each | record run; `--only drc --seed N`, own `--out` each, on `6_final.def` 07b44efc824f | met |
| Sign-off | SIGNOFF PASS with `--release` | release run of 1132660: SIGNOFF PASS, 30 checks, `make signoff` exit 0; record run of 7118e2b: SIGNOFF PASS, 29 checks | release run, record run | met |

Cell count. The block synthesises to 68,978 cells (release 1.2: 69,017)
against the first estimate of about 50,000. Twelve contexts at 2.85 bytes per cycle need three lanes
(with `NUM_LANES` = 2 the RTL has eight contexts and nine SRAMs), and each
lane holds storage that the specification fixes: the input queues, the
window-word accumulators, the lookahead to the compare stage and the lane
queue. `doc/plan.rst` gives the size of every unit. Layout adds about 9,000
cells (hold and repair buffers, the clock tree, scan enable buffers).

SRAM power. At 769 ps the specification takes each 256x256 macro at 5.9 mW
and each 256x64 at 1.8 mW at one access per cycle (1.1 GHz: 5 and 1.5 mW).
The kit's Liberty gives about 3.7 mW for a 256x256 at full load, so
`power.macro_mw` adds 2.16 mW to each; it gives more than 1.8 mW for a
256x64, and no setting can lower it, so the IR and power runs use the
Liberty's larger figure for the hash banks and the context store. All power
figures rest on the macros' typical-only abstract model and are estimates.

## Releases 1.1, 1.2 and 1.2.1

Release 1.1 figures are those of its release run (commit 2714496, at
909 ps); release 1.2 figures are those of the record run of b587dff and
release 1.2.1 figures those of the record run of 7118e2b (both at 769 ps),
unless the row names another run.

| Figure | Release 1.1 (2714496) | Release 1.2 (b587dff record run) | Release 1.2.1 (7118e2b record run) |
|---|---|---|---|
| Core clock, func and mbist | 909 ps | 769 ps | 769 ps |
| Setup at SS / TT / FF (func) | +101.2 / +210.6 / +256.7 ps | +48.2 / +147.7 / +178.7 ps | +25.1 / +138.7 / +171.1 ps |
| Hold at SS / TT / FF (every mode) | +27.9 / +14.5 / +4.6 ps | +27.3 / +13.8 / +3.6 ps | +27.8 / +14.2 / +4.8 ps |
| Synthesis cells; flops (`make synth`) | 68,724 at 909 ps; 23,396 | 69,017 at 769 ps; 23,397 | 68,978 at 769 ps; 23,400 |
| Cells after layout (sign-off's count) | 78,844 | 78,503 | 78,035 |
| `cell_area_um2` | 14,589.4 um2 | 14,673.6 um2 (+0.6%) | 14,620.0 um2 |
| Core | 226.152 x 294.030 um, 66,495 um2 | 226.584 x 294.570 um, 66,745 um2 | the same as 1.2 |
| Die | 230.472 x 298.350 um, 68,761 um2 | 230.904 x 298.890 um, 69,015 um2 (+0.37%) | the same as 1.2 |
| SLVT share | 0% | 0% | 0% |
| Throughput, `full_load` (lanes 0, 1, 2) | 2.870 (0.961, 0.961, 0.959) | 2.870 (0.961, 0.961, 0.959) | 2.870 (0.961, 0.961, 0.959) |
| Throughput, `one_lane`; `whole_messages` | 0.962; 0.485 | 0.962; 0.485 | 0.962; 0.485 |
| Clock insertion, SS / TT / FF (`make clock_report`) | 342.5 / 267.7 / 227.0 ps | 322.9 / 252.8 / 214.1 ps | 337.3 / 259.0 / 215.4 ps |
| Clock skew, SS / TT / FF (`make clock_report`) | 42.3 / 36.6 / 35.1 ps | 32.4 / 32.4 / 34.2 ps | 40.5 / 31.4 / 26.0 ps |
| Static IR drop at full load, VDD / VSS (at 1.25 times) | 0.76% / 0.71% (0.95% / 0.88%) | 0.84% / 0.82% (1.05% / 1.02%) | 0.86% / 0.76% (1.07% / 0.95%) |
| Power, full load / one lane / idle | 98.90 / 44.71 / 17.81 mW | 116.29 / 52.44 / 20.66 mW | 117.18 / 52.82 / 20.70 mW |
| Standard-cell power, full load / one lane / idle | 47.19 / 17.10 / 2.31 mW | 55.37 / 20.00 / 2.53 mW | 56.26 / 20.39 / 2.56 mW |
| Standard-cell ratios, idle / one lane (`make power_ratios`) | 4.9% / 36.2% | 4.6% / 36.1% | 4.6% / 36.2% |
| Hold buffers (`make hold_buffers`) | 4,816 (318.2 um2) | 3,606 (245.0 um2) | 3,381 (224.2 um2) |
| Flops behind clock gates | 98.4% | 98.4% | 98.4% |
| Mutants, all / control | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 |
| Sign-off | SIGNOFF PASS (30 checks, `--release`) | SIGNOFF PASS (30 checks, `--release`, release run of 6d8335d); SIGNOFF PASS (29 checks, `--record`) | SIGNOFF PASS (30 checks, `--release`, release run of 1132660); SIGNOFF PASS (29 checks, `--record`) |

Release 1.2.1 has 23.1 ps less setup margin at SS than 1.2, on a new
placement of nearly the same netlist. Its worst path at sign-off is an
ingress input (`in_bytes[2]` into the skid register, +25.1 ps); in the flow's
table by class of path (`make speed_classes`, SS, func) the Huffman coder
and packer (+22.1 ps), the ingress inputs (+23.6 ps) and the hash bucket
read-modify-write (+29.0 ps) are the thinnest (`runs/release.rst`, "Record
run of 7118e2b").

The power rises with the clock: 1.3 GHz is 18% faster than 1.1 GHz, and the
SRAM loads of the specification rise from 5 to 5.9 mW for each window macro.

## Releases

A checkout carries no tags, so each release is named by its commit too.

| Release | Tag | Commit | Sign-off |
|---|---|---|---|
| 1.2.1 (769 ps, TAP and BIST repair) | `v1.2.1` | 1132660 (RTL b540cc8) | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.2 (769 ps) | `v1.2` | 6d8335d (design of b3bed88, RTL freeze b587dff) | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.1 (909 ps) | `v1.1` | 2714496 (RTL freeze 343f00a) | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0.1 | `v1.0.1` | 26af591 | SIGNOFF PASS (30 checks), `make signoff` exit 0 |
| 1.0 | `v1.0` | 4c33108 | SIGNOFF PASS, but `make signoff` ended with exit 1 on an own check |

**Release 1.2.1** is commit 1132660, the TAP and BIST repair of release 1.2:
the same ports, outline, pins, supply straps and bump feed points as 1.2,
with a new layout of the repaired RTL. At the ports, a core reset during
BIST now reads aborted until the request is written 0, and MBIST_CTRL and
the instruction register take a new value on the falling edge of TCK in
Update-DR and Update-IR (`doc/interface.rst`, TAP). The clock latency, the
abstract's timing and the SRAM budget follow the new layout
(`doc/integration.rst`).

**Release 1.2** is commit 6d8335d, the 1.3 GHz speed grade: the design,
constraints and flow of b3bed88 (RTL freeze b587dff), with the records and
notes after it. Its interface is
that of 1.1 but for one cycle more in the credit loop (`out_credit` enters
a register at the pins), which shortens by one cycle the receiver loop that
eight credits cover at the rated throughput (`doc/interface.rst`, Credits);
the outline, the pin spans, the bump origin and the clock latency change
(`doc/integration.rst`).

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

- **Hold at FF.** The sign-off reads +4.8 ps at a window macro's write data
  at FF in the record run of 7118e2b, with the 10 ps hold uncertainty inside. On an earlier layout of the
  769 ps flow the flow's extraction read such an end 2.6 ps better than the
  sign-off, so the ECO stage repairs every end under 3 ps
  (`runs/speed_grade.rst`, run A); a larger gap would show as a sign-off miss.
- **Mutants.** The default draw catches 26 of 30, exactly the bar. Mutants 7,
  11, 22 and 29 survive (`doc/review.rst`, `runs/mutant_proofs.rst`): a
  byte count's bit 22 (a run of 2^22 bytes in one stream, far beyond the
  bench's 40 s); the context store's address bit 3 inverted at every access
  (equivalent with a fault-free macro, but the equivalence checker compares
  the macro at its pins and refutes it); lane 1's clock gate test enable
  stuck high (only the cycle in which a beat leaves changes, which the
  interface leaves free); an input-queue entry that copies the command bus
  when empty (the equivalence checker gave no answer in four attempts, on
  the 1.2 RTL after 2,307 s, so `make mutant_proofs` fails with exit 2).
  The TAP and BIST repair left the draw and its survivors as they were.
- **Credit loop.** From release 1.2 a returned credit is counted one cycle
  later, so a receiver's credit loop is one cycle longer. Eight credits
  carry 2.85 input bytes per cycle only over a loop of at most 22 cycles
  with 16-byte messages, 35 with 64-byte messages and 39 with long messages
  of 9-bit literals; over a longer loop the engine takes fewer bytes per
  cycle (`doc/interface.rst`, Credits; `python3 scripts/credit_loop.py`,
  `runs/credit_loop.rst`). The testbench's receiver returns every credit at
  once, so its runs do not exercise a long loop, and the requirements fix no
  loop length.
- **Bench.** `queue_bound` runs as the second part of `starved`, since the
  sign-off takes twelve runs at most; the `starved` log gains the second
  part's lines.
- **Throughput margin.** `full_load` gives 2.870 bytes per cycle, 0.020 over
  the requirement, and lane 2 gives 0.959, 0.009 over 0.95 a lane.
- **Test and reset trees at placement.** The placement estimate reads the
  scan enable nets about 40% faster than the routed wires, so a miss there
  shows only from global routing on (`runs/test_trees.rst`).
- **SRAMs.** They have a typical-only timing view, no layout, and power only
  from their Liberty. Every SRAM path at SS and FF is an estimate, among them
  the thinnest hold check at FF; `make sram_budget` gives what real views
  must meet (`doc/integration.rst`). At 769 ps the 256x64 macro's Liberty
  gives about 3.65 mW against the specification's 1.8 mW, and
  `power.macro_mw` cannot lower it; with 2.16 mW added a window macro draws
  5.87 to 5.90 mW against 5.9.
- **Drop.** The analysis assumes a 16 um bump pad over the strap pairs. It is
  static: no dynamic drop, and current density is not judged. Glitch power is
  not counted.
- **Abstract.** The timing abstract is compared with the flat block in the
  func and mbist modes. No Liberty view holds scan shift, which is timed from
  the netlist.
- **DRC and LVS.** DRC judges 144 of the die's 720 windows a draw; the
  1.2.1 layout had the record run's own draw and seeds 1 to 4, whose
  windows may repeat, so windows stay unjudged. Rules that stock blocks
  break are not judged (markers lay in 15 or 16 of them), and the macros are
  black boxes. ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins
  without extracting devices.
- **TAP.** The instruction register's update edge cannot be seen at the
  ports (the next capture follows at least two rising edges later either
  way), so no bench case covers it; the RTL and the equivalence checks do.
  A core reset that acts three `clk` edges or fewer after the falling edge
  of TCK in Update-DR can stop the request before BIST starts, and then
  nothing reads aborted; that case is not run (`runs/tap_bist.rst`).
- **Setup margin.** Release 1.2.1 closes at SS with +25.1 ps, against +48.2
  ps for release 1.2's layout of nearly the same netlist.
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
| `tests/` | Case data (`tests/cases/`, generated by `make_cases.py`), fault patches, the monitors of the idle-SRAM checks, the credit-loop bench |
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
| `make ci` | The test command: model tests, one core period in the constraints, design.json and the limits (`make period_check`), bench, coverage and mutants, synthesis and placement with timing reports, placed setup against -5% of the period (`make placed_timing`), the floorplan and scan checks, the early sign-off, equivalence of the placed netlist, and the own checks (among them that the sign-off's bump feed points are the grid stage's) |
| `make signoff` | Everything from a clean checkout: synthesis, every layout stage, GDS and views, the whole sign-off run with `--record` beside the `one_lane` and `idle` power runs, then the own checks of the final layout; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make final`, `make gds`, `make views`, `make clock_report` | Clock tree, routing, ECO and fill; the GDS; LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode; the clock report at SS, TT and FF |
| `make timing_classes`, `make speed_classes`, `make abstract_timing`, `make abstract_route`, `make sram_budget`, `make hold_buffers` | Slack by endpoint class in every mode at SS and FF; slack by class of path with one worst path each; the Liberty and LEF abstract timed against the flat block; a trial route to every pin of the LEF; the SRAM timing budget; hold buffers by class of end |
| `make synth`, `make place`, `make place_report` | Synthesis, layout through detailed placement, placed timing per mode |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | Bench, coverage and mutants |
| `make equivalence` | Equivalence of the placed netlist (or `EQ_STAGE=6_final`) with the RTL |
| `make checks` | All own check scripts |
| `make control_trees` | Worst slew and misses of the scan enable, test mode and reset trees after each layout stage; fails on a miss at the ECO stage's entry |
| `make mutant_proofs` | Equivalence proofs of surviving mutants (`tools/mutant_proofs.mk`); fails while mutant 29 stays undecided |
| `make size_report` | Cells by unit from a synthesis that keeps the hierarchy |
| `make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/layout.png` | The layout picture of a stage |
| `python3 scripts/credit_loop.py` | Input rate and the longest credit loop at 2.85 bytes per cycle by message size, on the RTL with its own bench (`tests/credit_loop_tb.sv`), every output byte checked against the reference model (`runs/credit_loop.rst`) |

`build/` holds every result; it may be a link to a larger disk.
