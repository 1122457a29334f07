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

## Release 1.1

Release 1.1 is commit 9fd2817. Run 39, a whole `make signoff` with sign-off's
release bars (`--release`) from a clean checkout of that commit, rebuilt
everything from synthesis to GDS and the hand-off views and ended in
**SIGNOFF PASS** with 29 checks passed. It is release 1.0's design,
with the same RTL (frozen at 373a942), laid out with about 1,600 fewer hold
cells and then recovered to higher threshold flavors on the routed
database: standard-cell leakage at SS is 578 uW against 1,029 uW in release
1.0, and every setup and hold item of sign-off is at or above release
1.0's. The pending list is empty. The release note
(doc/release.rst) gives what changed, the figures, the open items and how
to rebuild each release. The records are runs/hold_cells.rst,
runs/leakage_recovery.rst and runs/release_1_1.rst. Release 1.0 is
commit f2a91b4 (run 34).

## Targets and results

Every figure below comes from run 39 on commit 9fd2817, unless the source
names another run. The SRAM views are typical only, so every figure that
rests on them (timing through the macros, power and drop) is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF on extracted wires with 5% OCV: setup +41.6 ps at SS (the estimator's group sums), hold +11.1 ps at FF; shift mode times `scan_en` too | sign-off slack, 36 of 36 items |
| No timing lost | every setup and hold item of sign-off no worse than release 1.0's (run 34) or run 35's where better | 24 of 24 items; functional setup at FF +241.94 ps against 240.08, shift-mode setup at SS +715.71 ps against 703.29 | `make slack-items`, runs/leakage_recovery.rst |
| Die area | at most 69,548 um2, the outline frozen at RTL freeze | 69,547.5 um2 | sign-off goals |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 200.61 x 346.68 um, notch 80.24 x 173.34 um, L 55,638 um2, 54.0% at start, frozen at RTL freeze | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M1 to M7, 0 router violations | sign-off routing |
| Static IR drop | 3% per rail | VDD 1.49% (10.4 mV), VSS 1.06% (7.5 mV), bumps on a 100 um pitch as 20 um pads | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.2%, LVT 16.8%, RVT 79.0% of 105,707 cells | `scripts/vt_mix.py` on the routed DEF |
| Leakage | recovered on the routed database with no timing lost | standard cells 578.5 uW at SS, 73.85 at TT, 46.55 at FF (1,029.2, 146.7 and 92.6 in release 1.0); SRAMs 1,160 uW by their typical view | `make leakage` on run 38's database, runs/leakage_recovery.rst |
| Sustained rate | `sustained_rate_pct` at least 100 | 108 at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | 97,111 cells at L = 1 at RTL freeze (135,675 at L = 2 in the trial synthesis) | synthesis, doc/specification.rst |
| Bench | every run passes | 14 of 14 items on RTL, 20 of 20 on both netlists from every start | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control; the survivors are explained in doc/verification.rst | sign-off mutants |
| Coverage | 90% of lines and branches | 98.1% of lines, 96.0% of branches, all runs together | sign-off coverage |
| Equivalence | final netlist equal to the RTL | the placed netlist proved by `make eqcheck` in CI; the routed netlist, with its swapped cells, proved equal to the synthesized one (18,018 registers, 86 outputs, 1,418 SRAM inputs) and that to the RTL, and proved equal to the RTL directly in run 38 | `make eqcheck`, sign-off equiv and rtl, `make eqcheck-final` (runs/equivalence.rst) |
| Crossings | every crossing and asynchronous input listed with its scheme | 12 of 12 items | sign-off crossings |
| DRC and LVS | no class of error beyond a stock block's | deck passes on its 147 of 735 windows with 0 violations beyond the rules that stock blocks break (137,212 markers in those rules); LVS 7 of 7 items | sign-off drc and lvs, runs/release_1_1.rst |
| Flow against sign-off | the flow's post-route slack within 10 ps of sign-off's on the 20 worst endpoints of each mode, corner and side | within 3.5 ps on all 160 | `make correlation`, runs/timing_correlation.rst |
| Hand-off | GDS, netlist, SDC, parasitics, SS and FF Liberty, cell counts by Vt | all built by `make handoff` from the recovered database; the LEF leaves the notch free | doc/integration.rst, runs/handoff_views.rst |
| Scan | 16 chains, every one shifts | 15 chains of 1,194 or 1,195 core flops and one of 95 `pclk` flops, all shift; `scan_en` reaches 18,022 pins through a 5-level tree | `make check-scan`, runs/scan_enable_tree.rst |

## Status

Release 1.1 is **signed off** by sign-off at commit 9fd2817 (run 39), and
the project's own checks, the slack-item comparison included, pass. The
pending list is empty.

* Closed: the specification, interface, integration and unit notes and the
  design review with its second round and the release 1.1 rows; the
  bit-exact model and its tests; the full RTL at `ANTENNA_LANES` = 1,
  frozen at commit 373a942; the testbench with its ten runs; mutants and
  coverage, both in CI; constraints for both modes, with `scan_en` timed in
  shift mode; the flow from synthesis through placement, 16 scan chains and
  the `scan_en` tree, clock tree, hold repair of missed endpoints only,
  routing, the hold ECO, the leakage recovery with its step that keeps
  release 1.0's setup items, and the GDS merge on the
  frozen L-shaped floorplan with its power grid; post-route timing that
  agrees with sign-off; equivalence of the placed and routed netlists; the
  whole sign-off run with the release bars; the hand-off views; the
  release note.
* Open: the flow reads the paths behind the reset synchronizers' bypass
  cells about 11 ps better than sign-off; 4,472 SLVT cells remain, 699 of them flops
  and clock gates; the size, about twice the planned 50,000 cells (the
  planned size is corrected to the measured count, doc/specification.rst);
  sign-off's DRC draws a fifth of the die's windows a run; no chip-level
  run has read the hand-off views yet; the points that the interface note
  leaves without an exact rule, listed in doc/verification.rst. The release
  note gives each with its figure.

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
| `make slack-items` | after a sign-off run, every setup and hold item against release 1.0's and run 35's (`SLACK_BARS`, `SLACK_START`) |
| `make recovery` | the flow to the leakage recovery stage, whose database is the final one |
| `make leakage` | leakage by cell at SS, TT and FF and cells by setup slack band, on one stage's routed database (`LEAKAGE_STAGE`, default `final`) |
| `make hold-cells` | the hold cells of one stage's routed database by class of endpoint, at SS and FF (`HOLD_STAGE`) |
| `make picture` | the README's picture from the routed database |
| `make handoff` | the views for chip integration from the routed database, in `build/flow/handoff/`: GDS, LEF, netlist, SPEF, SS and FF Liberty models, both modes' constraints with the tree's arrivals resolved, and the cell counts by Vt |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
