# Bluebottle-PUCCH

Bluebottle-PUCCH is the NR PUCCH format 2, 3 and 4 demodulator and UCI
extractor of a 5G distributed-unit baseband SoC. It takes four-antenna
frequency-domain REs from the FFT front end, estimates the channel from the
DMRS, combines the antennas by MMSE, undoes the transform precoding and the
format 4 cover, and writes descrambled 6-bit LLRs, split into HARQ-ACK/SR, CSI
part 1 and CSI part 2, into a soft buffer that drains to the UCI decoder. It
is one flat block on ASAP7 with nine SRAM macros in an L-shaped outline,
closed at 1.0 GHz at the slow corner.

![Routed layout](doc/layout.png)

## Release 1.3

Release 1.3 is commit 31a5f91. Run 49, a whole `make signoff` with
sign-off's release bars (`--release`) from a clean checkout of 99feadb,
rebuilt the base and the ECO from synthesis to GDS and the hand-off views.
The base's sign-off ended in **SIGNOFF PASS** (28 checks, record 17 of
17). The ECO's, run side by side with it, ran out of memory and was run
again alone in the same build folder with the same command, and ended in
SIGNOFF PASS (29 checks, record 17 of 17). Commit 31a5f91 differs from 99feadb only in making
`make signoff` run the two one after the other. Release 1.3 adds 104 groups of spare cells to the layout of
release 1.2 (RTL still frozen at fbb3ab2, outline unchanged), and proves
them with one functional ECO that changes only metal and via layers: a
high-half descriptor write with no low-half write since the last commit or
core reset now ends with `apb_pslverr` and changes nothing. The ECO takes
one flop and five gates of two spare groups at the base netlist's own
nets, proved equal to the RTL's decode signals, and routes only the 13 nets
it changes with every other wire held. Release 1.3 is the ECO's database,
and the hand-off views come from it. The release note (doc/release.rst)
gives what changed, the figures, the open items and how to rebuild each
release; the record is runs/release_1_3.rst. Release 1.2 is commit 7ba1a88
(run 44), release 1.1 commit 9fd2817 (run 39) and release 1.0 commit
f2a91b4 (run 34).

## Targets and results

Every figure below comes from run 49 (checkout of 99feadb), unless the
source names another run. "Base" is the routed database with the spares,
"ECO" the release's database after the metal-only change. The SRAM views
are typical only, so every figure that rests on them (timing through the
macros, power and drop) is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF on extracted wires with 5% OCV, base and ECO: setup +46.9 ps at SS, hold +10.4 ps at FF; shift mode times `scan_en` too | sign-off slack, 36 of 36 items in each configuration |
| No timing lost | every sign-off slack item no worse than release 1.2's (run 44) | 22 of 36 items at or above; 14 under by 0.6 to 6.7 ps (FF hold 10.36 against 11.54 ps, output hold at SS, TT and FF, output setup at TT and FF, pulse width at SS and TT, each in both modes), pending list | `make slack-items`, runs/release_1_3.rst |
| ECO timing | the ECO loses no item of the base, and its new paths keep the flow's margins | 29 of the ECO's 36 items at or above the base's, 7 under by 0.01 to 0.30 ps (pending list); the 36 paths through the used spares keep at least 92.1 ps of setup at SS and 58.7 ps of hold at FF | `make eco-slack-items`, `make eco-timing` |
| Die area | at most 66,646 um2, release 1.2's box of 192.24 x 346.68 um (the specification's goal, set at the second freeze) | 66,645.8 um2 | sign-off goals |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 192.24 x 346.68 um, notch 76.90 x 173.34 um, L 53,317 um2, frozen at the RTL freeze of fbb3ab2 | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 0 router violations in the base and in the ECO's scratch route | sign-off routing |
| Static IR drop | 3% per rail | VDD 1.50% (10.5 mV), VSS 0.98% (6.9 mV), bumps on a 100 um pitch as 20 um pads | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 3.0%, LVT 12.6%, RVT 84.4% of 97,293 cells, spares included | `scripts/vt_mix.py` on the ECO's DEF |
| Leakage | recovered on the routed database with no timing lost | standard cells 426.9 uW at SS, 51.1 at TT, 32.2 at FF (414.1, 50.4 and 31.9 in release 1.2; the spares add about 17.8 uW at SS); SRAMs 1,160 uW by their typical view | `make leakage`, runs/release_1_3.rst |
| Spare cells | about 2% of cell area, every cell within about 25 um of a group | 104 groups, 2,704 cells, 323 um2 (2.35%), farthest cell 23.5 um | `make check-floorplan`, doc/floorplan.rst |
| Metal-only ECO | no cell added, removed, resized or moved, base layers, clock tree, ports and pins kept | no cell added, removed, resized or moved, 13 nets rerouted (goal at most 16); placement, base layers, clock tree, ports, pins, pin order and outline unchanged | sign-off frozen and goals of the ECO configuration |
| Sustained rate | `sustained_rate_pct` at least 100 | 109.6 at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | 85,901 cells at L = 1 at the RTL freeze of fbb3ab2; the de-precoder 32,361 against 12,000 planned (pending list) | synthesis, doc/specification.rst |
| Bench | every run passes | 14 of 14 items on RTL, 20 of 20 on both netlists from every start, base and ECO; the ECO's `staging` run passes on the patched RTL and fails on the frozen RTL | sign-off bench and gatesim, `make eco-bench` |
| Mutants | 26 of 30, 14 of 20 in control | base 29 of 30, 17 of 20 in control (16 of 20 in run 46 with the same draw, one mutant judged differently); ECO 29 of 30, 17 of 20 in control; the survivors are explained in doc/verification.rst | sign-off mutants |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches, all runs together | sign-off coverage |
| Equivalence | final netlist equal to the RTL | the placed netlist proved by `make eqcheck` in CI; the base's routed netlist proved equal to the synthesized one and to the RTL by sign-off; the ECO's netlist equal to the resynthesized patched RTL and to the patched RTL; the ECO's hook nets proved equal to the base RTL's signals by `make eco-nets` | `make eqcheck`, sign-off equiv and rtl, `make eco-nets` |
| Crossings | every crossing and asynchronous input listed with its scheme | 12 of 12 items | sign-off crossings |
| DRC and LVS | no class of error beyond a stock block's | deck passes on its 140 of 700 windows with 0 violations beyond the rules that stock blocks break; LVS 7 of 7 items, base and ECO | sign-off drc and lvs |
| Flow against sign-off | the flow's post-route slack within 10 ps of sign-off's on the 20 worst endpoints of each mode, corner and side | within 4.7 ps on 6 of 8 sets (setup at SS and FF, hold at SS, both modes); at FF hold the flow reads some of sign-off's 20 worst endpoints at least 5 ps better, two of them inputs from `re_tdata` (pending list) | `make correlation`, runs/timing_correlation.rst |
| Hand-off | GDS, netlist, SDC, parasitics, SS and FF Liberty, cell counts by Vt | all built by `make handoff` from the ECO's database; the LEF leaves the notch free | doc/integration.rst, runs/handoff_views.rst |
| Scan | 16 chains, every one shifts | 15 chains of 1,174 or 1,175 core flops (the 208 spare flops among them, never at an end) and one of 95 `pclk` flops, all shift; `scan_en` reaches its pins through a 5-level tree | `make check-scan`, runs/scan_enable_tree.rst |

## Status

Release 1.3 is **signed off** at commit 31a5f91 (run 49): the base with
the spares and the metal-only ECO on it each passed every check of
sign-off with the release bars. Of the project's own checks in that run,
the floorplan, scan, reset, Vt, ECO bench and ECO timing checks passed,
and two did not: the comparison of the slack items with release 1.2's and
of the flow's FF hold with sign-off's. Seven items stand on the pending
list as the project's own: the de-precoder's size (32,361 cells against
12,000 planned, after three routes), four groups of slack items under
release 1.2's (FF hold, output hold, output setup at TT and FF, pulse
width at SS and TT), the ECO's items 0.01 to 0.30 ps under the base's,
and the flow's reading of a few FF hold endpoints, each with its path and
cause.

* Closed: the specification, interface, integration and unit notes and the
  design review with its rounds up to the release 1.3 rows; the bit-exact
  model and its tests; the full RTL at `ANTENNA_LANES` = 1, frozen at
  commit fbb3ab2; the testbench with its ten runs, locked at release 1.0;
  mutants and coverage, both in CI; constraints for both modes; the flow
  from synthesis through placement with the spare set, 16 scan chains with
  the spare flops inside them, the `scan_en` tree, clock tree, hold repair,
  routing, the hold ECO aimed at release 1.2's items, the leakage recovery
  and the GDS merge on the frozen L-shaped floorplan; the metal-only ECO
  of release 1.3 with its patches, hook-net proof, scratch routing, timing
  and its own sign-off configuration; post-route timing that agrees with
  sign-off; the hand-off views from the ECO's database; the release note.
* Open: the de-precoder's size against its plan and the slack items under
  release 1.2's (pending list); the output ports, whose setup and hold
  share one budget, so a delay cell for one item costs the other; the
  guards of the hold ECO, which rest on offsets measured on one database
  each; 2,949 SLVT cells remain; the block's size, about 1.7 times the
  planned 50,000 cells (the planned size is corrected to the measured
  count, doc/specification.rst); sign-off's DRC draws a fifth of the die's
  windows a run; no chip-level run has read the hand-off views yet; the
  points that the interface note leaves without an exact rule, listed in
  doc/verification.rst. The release note gives each with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/bluebottle/` | bit-exact Python model and the slot schedule model |
| `tb/` | top-level self-checking testbench |
| `tests/` | model tests, unit benches, generated cases and their generators |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, extraction, post-route timing and hand-off scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `eco/` | the release 1.3 ECO's RTL and bench patches, applied to copies by make |
| `signoff/` | sign-off configurations of the base and of the ECO, their shared part, locked limits and the pending list |
| `doc/` | the specification, interface, unit notes, floorplan, integration notes, design review and release note |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, Verilator, OpenROAD, Python 3 with NumPy
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the equivalence check, the floorplan, scan and Vt checks, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the metal-only ECO on it, the hand-off views, the checks beside sign-off, the whole sign-off runs of the base and of the ECO side by side, the comparison of the flow's timing with sign-off's and of the slack items with release 1.2's and the base's; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make route-timing` | the flow's post-route timing, each mode and corner in a session of its own on the extracted wires |
| `make correlation` | after a sign-off run, the flow's 20 worst endpoints of each mode, corner and side against sign-off's, within 10 ps |
| `make slack-items` | after a sign-off run, every item of sign-off's slack check against release 1.2's (run 44, `SLACK_START`; `SLACK_BARS` takes runs whose setup and hold items only are held) |
| `make eco-slack-items` | after both sign-off runs, every item of the ECO's sign-off against the base's |
| `make recovery` | the flow to the leakage recovery stage, whose database is the final one |
| `make leakage` | leakage by cell at SS, TT and FF and cells by setup slack band, on one stage's routed database (`LEAKAGE_STAGE`, default `final`) |
| `make hold-cells` | the hold cells of one stage's routed database by class of endpoint, at SS and FF (`HOLD_STAGE`) |
| `make picture` | the README's picture from the ECO's routed database, with the spare groups marked (the two that the ECO uses in white) |
| `make metal-eco` | the metal-only ECO on the routed base: hook nets found and proved, spares rewired, the changed nets routed in a scratch session with every other wire held, spliced, extracted and merged to GDS |
| `make eco-nets` | the hook nets of a netlist (`NETLIST`) and their proof against the base RTL, which must also fail on a probe moved to a neighbouring net |
| `make eco-rtl`, `make eco-bench` | the patched RTL and bench of `eco/` on copies; the `staging` run on the patched and the frozen RTL and the locked `registers` and `resets` runs on the patched RTL |
| `make eco-timing` | the ECO's timing, each mode and corner in a session of its own, with the paths through every used spare held to the flow's margins |
| `make handoff` | the views for chip integration from the ECO's database (`HANDOFF_STAGE`), in `build/flow/handoff/`: GDS, LEF, netlist, SPEF, SS and FF Liberty models, both modes' constraints with the tree's arrivals resolved, and the cell counts by Vt |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
