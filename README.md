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

## Release 1.4

Release 1.4 is commit 735558f. Run 52, a whole `make signoff` with
sign-off's release bars (`--release`) on that commit, ended in **SIGNOFF
PASS** (28 checks, record 17 of 17). It used the build of run 50, which
made the flow from synthesis to GDS and the hand-off views in a clean
checkout of 3cdb33c, whose flow inputs are those of 735558f, so make
rebuilt no stage.

Release 1.4 changes the APB crossing of release 1.3. A core reset now
holds a raised acknowledge and its response until the request falls, so an
access that the reset meets ends with `apb_pslverr` once the core is out of
reset or, only where the core had answered it and the reset took effect in
the last four `pclk` cycles of the access, with that answer. The layout could not take this as a metal-only ECO, so the block
was laid out again from synthesis on release 1.3's outline, floorplan,
spare set and flow, and release 1.3's descriptor rule (a high half with no
low half since the last commit or core reset is refused) moved from its
ECO into the RTL. The release database is the routed block, with no ECO.
The metal-only ECO's scripts, patches and configuration stay in `eco/`,
`flow/metal_eco*.tcl`, `scripts/` and `signoff/` outside the build and run
from commit 31a5f91. The release note (doc/release.rst) gives what
changed, the figures, the open items and how to rebuild each release; the
record is runs/release_1_4.rst. Release 1.3 is commit 31a5f91 (run 49),
release 1.2 commit 7ba1a88 (run 44), release 1.1 commit 9fd2817 (run 39)
and release 1.0 commit f2a91b4 (run 34).

## Targets and results

Every figure below comes from run 50's build and, for sign-off's figures,
from run 52 on it, unless the source names another run. The SRAM views
are typical only, so every figure that rests on them (timing through the
macros, power and drop) is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF on extracted wires with 5% OCV: setup +34.1 ps at SS, hold +12.4 ps at FF; shift mode times `scan_en` too | sign-off slack, 36 of 36 items |
| No timing lost | every sign-off slack item no worse than release 1.2's (run 44) | 20 of 36 items at or above; 16 under: setup at every corner in both modes (34.13 against 43.99 ps at SS), output hold at every corner (126.13 against 171.63 ps at SS), output setup and pulse width at FF; pending list | `make slack-items`, runs/release_1_4.rst |
| Die area | at most 66,646 um2, release 1.2's box of 192.24 x 346.68 um (the specification's goal, set at the second freeze) | 66,645.8 um2 | sign-off goals |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 192.24 x 346.68 um, notch 76.90 x 173.34 um, L 53,317 um2, frozen at the RTL freeze of fbb3ab2 and kept in release 1.4 | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 0 router violations | sign-off routing |
| Static IR drop | 3% per rail | VDD 1.51% (10.6 mV), VSS 1.00% (7.0 mV), bumps on a 100 um pitch as 20 um pads | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.8%, LVT 12.4%, RVT 82.7% of 96,097 cells, spares included | `scripts/vt_mix.py` on the final DEF |
| Leakage | recovered on the routed database with no timing lost | standard cells 546.3 uW at SS, 71.6 at TT, 45.3 at FF (426.9, 51.1 and 32.2 in release 1.3; the spares add about 18.1 uW at SS); SRAMs 1,160 uW by their typical view | `make leakage`, runs/release_1_4.rst |
| Spare cells | about 2% of cell area, every cell within about 25 um of a group | 106 groups, 2,756 cells, 329 um2 (2.40%), farthest cell 22.1 um, all free | `make check-floorplan`, doc/floorplan.rst |
| Sustained rate | `sustained_rate_pct` at least 100 | 109.6 at L = 1; at L = 2, 89.3 on a copy that was not laid out, a miss (pending list) | bench run `workload` |
| Size | about 50,000 cells (plan) | 84,318 cells at L = 1 at synthesis; the de-precoder 32,361 against 12,000 planned (pending list) | synthesis, doc/specification.rst |
| Bench | every run passes | 14 of 14 items on RTL, 20 of 20 on both netlists from every start; the access bench's `staging` and `core_reset` runs pass on the RTL and fail on the RTL before the crossing fix; at L = 2, on a copy of the RTL, the locked testbench's ten runs and the access bench's `deprecoder_reset` run pass, and that run fails on two faults of the bank engine (commit 8d00e14) | sign-off bench and gatesim, `make access-bench`, `make lanes2-bench` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control; the survivors are explained in doc/verification.rst | sign-off mutants |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches, all runs together | sign-off coverage |
| Equivalence | final netlist equal to the RTL | the placed netlist proved by `make eqcheck` in CI; the routed netlist proved equal to the synthesized one and to the RTL by sign-off | `make eqcheck`, sign-off equiv and rtl |
| Crossings | every crossing and asynchronous input listed with its scheme | 12 of 12 items, the APB response qualified by its acknowledge through a core reset too | sign-off crossings |
| DRC and LVS | no class of error beyond a stock block's | deck passes on its 140 of 700 windows with 0 violations beyond the rules that stock blocks break; LVS 7 of 7 items | sign-off drc and lvs |
| Flow against sign-off | the flow's post-route slack within 10 ps of sign-off's on the 20 worst endpoints of each mode, corner and side | within 8.2 ps on all 8 sets (setup at SS: the flow reads `re_tvalid` to the slot state 8.2 ps better) | `make correlation`, runs/release_1_4.rst |
| Hand-off | GDS, netlist, SDC, parasitics, SS and FF Liberty, cell counts by Vt | all built by `make handoff` from the routed block; the LEF leaves the notch free | doc/integration.rst, runs/handoff_views.rst |
| Scan | 16 chains, every one shifts | 15 chains of 1,174 or 1,175 core flops (the 212 spare flops among them, never at an end) and one of 95 `pclk` flops, all shift; `scan_en` reaches 17,728 pins through a 4-level tree | `make check-scan`, runs/scan_enable_tree.rst |

## Status

Release 1.4 is **signed off** at commit 735558f (run 52): the routed block
passed every check of sign-off with the release bars. Of the project's own checks in run 50, the
floorplan, scan, reset, Vt, access bench and flow-correlation checks
passed, and the comparison of the slack items with release 1.2's did not.
The two-lane bench (`make lanes2-bench`) came after the release and passed
on commit 8d00e14.
Six items stand on the pending list as the project's own: the
de-precoder's size (32,361 cells against 12,000 planned, after three
routes), the sustained rate at L = 2, and four groups of slack items under
release 1.2's (setup, output hold, output setup at FF, pulse width at FF),
each with its path and cause.

* Closed: the specification, interface, integration and unit notes and the
  design review with its rounds up to the release 1.3 rows; the bit-exact
  model and its tests; the full RTL at `ANTENNA_LANES` = 1 with the APB
  crossing held through a core reset and the descriptor rule; the locked
  testbench with its ten runs and the project's access bench, with
  mutants and coverage in CI; both benches at L = 2 on a copy of the RTL
  in CI, with a core reset swept over the de-precoder; constraints for both modes; the flow from
  synthesis through placement with the spare set, 16 scan chains with the
  spare flops inside them, the `scan_en` tree, clock tree, hold repair,
  routing, the hold ECO, the leakage recovery and the GDS merge on the
  frozen L-shaped floorplan; post-route timing that agrees with sign-off;
  the hand-off views from the routed block; the release note.
* Open: the slack items under release 1.2's and the de-precoder's size
  (pending list); the sustained rate at L = 2 (89.3, a miss, not laid
  out); the output ports, whose setup and hold share one budget, so a
  delay cell for one item costs the other; the guards of the hold ECO,
  which rest on offsets measured on one database each; 4,629 SLVT cells
  remain; the block's size, about 1.7 times the planned 50,000 cells (the
  planned size is corrected to the measured count, doc/specification.rst);
  sign-off's DRC draws a fifth of the die's windows a run; no chip-level
  run has read the hand-off views yet; sign-off's coverage and mutant
  checks judge the L = 1 build only, so the code that only L = 2
  elaborates (among it the bank engine and the second estimator and combiner lanes)
  has no coverage or mutant figure. The release note gives each with its
  figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/bluebottle/` | bit-exact Python model and the slot schedule model |
| `tb/` | top-level self-checking testbench (locked) |
| `tests/` | model tests, the access bench (`tests/bench/`), unit benches, generated cases and their generators |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, extraction, post-route timing and hand-off scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `eco/` | release 1.3's metal-only ECO: its RTL and bench patches and make rules, outside the build (run from commit 31a5f91) |
| `signoff/` | the block's sign-off configuration, its shared part, release 1.3's ECO configuration, locked limits and the pending list |
| `doc/` | the specification, interface, unit notes, floorplan, integration notes, design review and release note |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, Verilator, OpenROAD, Python 3 with NumPy
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the equivalence check, the floorplan, scan and Vt checks, the early sign-off run, the access bench and the two-lane bench |
| `make access-bench` | the access bench's `staging` and `core_reset` runs on the RTL, which must pass, and on the RTL before the crossing fix (`tests/cases/access_bench`), which must fail |
| `make lanes2-bench` | on a copy of the RTL at `ANTENNA_LANES` = 2, the locked testbench's ten runs and the access bench's `deprecoder_reset` run, which must pass, and that run on two copies with a bank-engine fault (`tests/cases/lanes2_bench`), which must fail |
| `make signoff` | the whole flow to GDS, the hand-off views, the checks beside sign-off, the access bench and the two-lane bench, the whole sign-off run, the comparison of the flow's timing with sign-off's and of the slack items with release 1.2's; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make route-timing` | the flow's post-route timing, each mode and corner in a session of its own on the extracted wires |
| `make correlation` | after a sign-off run, the flow's 20 worst endpoints of each mode, corner and side against sign-off's, within 10 ps |
| `make slack-items` | after a sign-off run, every item of sign-off's slack check against release 1.2's (run 44, `SLACK_START`; `SLACK_BARS` takes runs whose setup and hold items only are held) |
| `make recovery` | the flow to the leakage recovery stage, whose database is the final one |
| `make leakage` | leakage by cell at SS, TT and FF and cells by setup slack band, on one stage's routed database (`LEAKAGE_STAGE`, default `final`) |
| `make hold-cells` | the hold cells of one stage's routed database by class of endpoint, at SS and FF (`HOLD_STAGE`) |
| `make picture` | the README's picture from the routed database, with the spare groups marked |
| `make handoff` | the views for chip integration from the routed database (`HANDOFF_STAGE`, default `final`), in `build/flow/handoff/`: GDS, LEF, netlist, SPEF, SS and FF Liberty models, both modes' constraints with the tree's arrivals resolved, and the cell counts by Vt |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
