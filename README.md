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

## Release 1.2

Release 1.2 is commit 7ba1a88. Run 44, a whole `make signoff` with
sign-off's release bars (`--release`) from a clean checkout of that commit,
rebuilt everything from synthesis to GDS and the hand-off views and
ended in **SIGNOFF PASS** with 28 checks passed, and every setup, hold and
output item is at or above release 1.1's. It is release 1.1's function with a smaller
de-precoder: a sweep engine at one antenna lane takes the unit from 41,601
to 32,361 cells and the block from 97,111 to 85,901 at synthesis, the RTL is
frozen again at fbb3ab2, and the outline that this netlist gives at 54 %
starting utilization is 8.4 um narrower at the same height. The de-precoder
stays 2.7 times its planned 12,000 cells, which the pending list carries
with the three routes tried (runs/deprecoder_engine.rst). The release note
(doc/release.rst) gives what changed, the figures, the open items and how
to rebuild each release; the record is runs/release_1_2.rst. Release 1.1 is
commit 9fd2817 (run 39) and release 1.0 commit f2a91b4 (run 34).

## Targets and results

Every figure below comes from run 44 on commit 7ba1a88, unless the
source names another run. The SRAM views are typical only, so every figure
that rests on them (timing through the macros, power and drop) is an
estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF on extracted wires with 5% OCV: setup +44.0 ps at SS (the de-precoder's read-out address), hold +11.5 ps at FF; shift mode times `scan_en` too | sign-off slack, 36 of 36 items |
| No timing lost | every setup, hold and output item of sign-off no worse than release 1.1's (run 39) | 24 of 24 setup, hold and output items in run 44 (functional hold at FF +11.54 ps against 11.08, functional setup at SS +43.99 ps against 41.60); the comparison now holds the 12 pulse-width and minimum-period items too, and 4 pulse-width items are 1.2 to 2.0 ps under at TT and FF (pending list) | `make slack-items`, runs/release_1_2.rst |
| Die area | at most 66,646 um2, release 1.2's box of 192.24 x 346.68 um (the specification's goal, set at the second freeze) | 66,645.8 um2 | sign-off goals |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 192.24 x 346.68 um, notch 76.90 x 173.34 um, L 53,317 um2, frozen at the RTL freeze of fbb3ab2 | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M1 to M7, 0 router violations | sign-off routing |
| Static IR drop | 3% per rail | VDD 1.48% (10.3 mV), VSS 0.97% (6.8 mV), bumps on a 100 um pitch as 20 um pads | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 3.3%, LVT 12.8%, RVT 83.8% of 94,004 cells | `scripts/vt_mix.py` on the routed DEF |
| Leakage | recovered on the routed database with no timing lost | standard cells 414.1 uW at SS, 50.44 at TT, 31.94 at FF (578.5, 73.85 and 46.55 in release 1.1); SRAMs 1,160 uW by their typical view | `make leakage`, runs/release_1_2.rst |
| Sustained rate | `sustained_rate_pct` at least 100 | 109.6 at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | 85,901 cells at L = 1 at the RTL freeze of fbb3ab2; the de-precoder 32,361 against 12,000 planned (pending list) | synthesis, doc/specification.rst |
| Bench | every run passes | 14 of 14 items on RTL, 20 of 20 on both netlists from every start | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control (release 1.1: 26 of 30 and 17 of 20) | 29 of 30, 17 of 20 in control (16 of 20 in run 43 with the same draw, one mutant judged differently); the survivors are explained in doc/verification.rst | sign-off mutants, doc/verification.rst |
| Coverage | 90% of lines and branches (release 1.1: 98.1% and 96.0%) | 98.7% of lines, 97.4% of branches, all runs together | sign-off coverage |
| Equivalence | final netlist equal to the RTL | the placed netlist proved by `make eqcheck` in CI; the routed netlist proved equal to the synthesized one and that to the RTL by sign-off, and equal to the RTL directly by `make eqcheck-final` on run 44's routed netlist | `make eqcheck`, sign-off equiv and rtl, `make eqcheck-final` |
| Crossings | every crossing and asynchronous input listed with its scheme | 12 of 12 items | sign-off crossings |
| DRC and LVS | no class of error beyond a stock block's | deck passes on its 140 of 700 windows with 0 violations beyond the rules that stock blocks break (128,270 markers in those rules); LVS 7 of 7 items | sign-off drc and lvs |
| Flow against sign-off | the flow's post-route slack within 10 ps of sign-off's on the 20 worst endpoints of each mode, corner and side | within 4.8 ps on all 160 | `make correlation`, runs/timing_correlation.rst |
| Hand-off | GDS, netlist, SDC, parasitics, SS and FF Liberty, cell counts by Vt | all built by `make handoff` from the recovered database; the LEF leaves the notch free | doc/integration.rst, runs/handoff_views.rst |
| Scan | 16 chains, every one shifts | 15 chains of 1,160 or 1,161 core flops and one of 95 `pclk` flops, all shift; `scan_en` reaches 17,515 pins through a 5-level tree | `make check-scan`, runs/scan_enable_tree.rst |

## Status

Release 1.2 is **signed off** by sign-off at commit 7ba1a88 (run 44), and
the project's own checks passed in that run, the comparison of its 24
setup, hold and output items with release 1.1's included. Two items stand
on the pending list as the project's own: the de-precoder's size (32,361
cells against 12,000 planned, after three routes) and four pulse-width
items at TT and FF, 1.2 to 2.0 ps under release 1.1's, which the
comparison reports since it was extended to every item after run 44.

* Closed: the specification, interface, integration and unit notes and the
  design review with its rounds up to the release 1.2 rows; the bit-exact
  model and its tests; the full RTL at `ANTENNA_LANES` = 1, frozen at
  commit fbb3ab2 with the de-precoder's sweep engine; the testbench with
  its ten runs, locked at release 1.0; mutants and coverage, both in CI;
  constraints for both modes, with `scan_en` timed in shift mode; the flow
  from synthesis through placement, 16 scan chains ending near their pins
  and the `scan_en` tree, clock tree, hold repair of missed endpoints only,
  routing, the hold ECO aimed at release 1.1's items, the leakage recovery
  with its setup-item step, and the GDS merge on the frozen L-shaped
  floorplan with its power grid; post-route timing that agrees with
  sign-off; equivalence of the placed and routed netlists; the whole
  sign-off run with the release bars; the hand-off views; the release
  note.
* Open: the de-precoder's size against its plan and the pulse-width
  items (pending list); the guards of the hold ECO, which rest on offsets
  measured on one database each; the flow reads the paths behind the reset
  synchronizers' bypass cells about 11 ps better than sign-off; 3,148 SLVT
  cells remain; the block's size, about 1.7 times the planned 50,000 cells
  (the planned size is corrected to the measured count,
  doc/specification.rst); sign-off's DRC draws a fifth
  of the die's windows a run; no chip-level run has read the hand-off views
  yet; the points that the interface note leaves without an exact rule,
  listed in doc/verification.rst. The release note gives each with its
  figure.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification, interface, unit notes, floorplan, integration notes, design review and release note |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, Verilator, OpenROAD, Python 3 with NumPy
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the equivalence check, the floorplan, scan and Vt checks, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the hand-off views, the checks beside sign-off, the whole sign-off run, the comparison of the flow's timing with sign-off's and of the slack items with earlier runs'; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make route-timing` | the flow's post-route timing, each mode and corner in a session of its own on the extracted wires |
| `make correlation` | after a sign-off run, the flow's 20 worst endpoints of each mode, corner and side against sign-off's, within 10 ps |
| `make slack-items` | after a sign-off run, every item of sign-off's slack check against release 1.1's (run 39, `SLACK_START`; `SLACK_BARS` takes runs whose setup and hold items only are held) |
| `make recovery` | the flow to the leakage recovery stage, whose database is the final one |
| `make leakage` | leakage by cell at SS, TT and FF and cells by setup slack band, on one stage's routed database (`LEAKAGE_STAGE`, default `final`) |
| `make hold-cells` | the hold cells of one stage's routed database by class of endpoint, at SS and FF (`HOLD_STAGE`) |
| `make picture` | the README's picture from the routed database |
| `make handoff` | the views for chip integration from the routed database, in `build/flow/handoff/`: GDS, LEF, netlist, SPEF, SS and FF Liberty models, both modes' constraints with the tree's arrivals resolved, and the cell counts by Vt |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
