# Bluebottle-PUCCH

Bluebottle-PUCCH is the NR PUCCH format 2, 3 and 4 demodulator and UCI
extractor of a 5G distributed-unit baseband SoC. It takes four-antenna
frequency-domain REs from the FFT front end, estimates the channel from the
DMRS, combines the antennas by MMSE, undoes the transform precoding and the
format 4 cover, and writes descrambled 6-bit LLRs, split into HARQ-ACK/SR, CSI
part 1 and CSI part 2, into a soft buffer that drains to the UCI decoder. It
is one flat block on ASAP7 with nine SRAM macros in an L-shaped outline,
closed at 1.0 GHz at the slow corner.

![Placed layout](doc/layout.png)

## Targets and results

Every figure below comes from run 27: a clean checkout of commit 60199d9
(RTL frozen at 373a942) on a new machine, built by `make signoff` from
synthesis to GDS and the hand-off views, with the whole sign-off run on its
routed database and the checks beside it. It rebuilt the database of runs
25 and 26 and gave the same figures. The bench checks added after it passed
the function part of sign-off in run 28 (commit d3f1dba, on run 27's netlists: bench 14 of 14, gate-level runs 20 of 20, 98.1% of lines and 96.0% of branches, the same 26 of 30 and 17 of 20 mutants). The SRAM views are
typical only, so every figure that rests on them (timing through the macros,
power and drop) is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | met in both modes at SS and FF on extracted wires with 5% OCV: setup +12.1 ps at SS (de-precoder butterfly), hold +10.7 ps at FF | sign-off slack, 36 of 36 items |
| Die area | at most 69,548 um2, the outline frozen at RTL freeze | 69,547.5 um2 | sign-off goals |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 200.61 x 346.68 um, notch 80.24 x 173.34 um, L 55,638 um2, 54.0% at start, frozen at RTL freeze | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M1 to M7, 0 router violations | sign-off routing |
| Static IR drop | 3% per rail | VDD 1.50% (10.5 mV), VSS 1.07% (7.5 mV), bumps on a 100 um pitch as 20 um pads | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 10.0%, LVT 18.9%, RVT 71.1% of 107,541 cells | `scripts/vt_mix.py` on the routed DEF |
| Sustained rate | `sustained_rate_pct` at least 100 | 108 at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | 97,111 cells at L = 1 at RTL freeze (135,675 at L = 2 in the trial synthesis) | synthesis, doc/specification.rst |
| Bench | every run passes | 14 of 14 items on RTL, 20 of 20 on both netlists from every start | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control; the survivors are explained in doc/verification.rst | sign-off mutants |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.9% of branches, all runs together | sign-off coverage |
| Equivalence | final netlist equal to the RTL | proved for the placed and the routed netlist | `make eqcheck`, sign-off equiv and rtl |
| Crossings | every crossing and asynchronous input listed with its scheme | 10 of 10 items | sign-off crossings |
| DRC and LVS | no class of error beyond a stock block's | deck passes on 147 of 735 windows, 0 violations beyond the 14 rules that stock blocks break; LVS 7 of 7 | sign-off drc and lvs |
| Hand-off | GDS, netlist, SDC, parasitics, SS and FF Liberty, cell counts by Vt | all built by `make handoff` from the routed database; the LEF leaves the notch free | doc/integration.rst, runs/handoff_views.rst |
| Scan | 16 chains, every one shifts | 15 chains of 1,194 or 1,195 core flops and one of 95 `pclk` flops, all shift | `make check-scan` |

## Status

The block is **signed off**: run 27, `make signoff` from a clean checkout of
commit 60199d9 on a new machine, rebuilt the routed database of runs 25 and
26 with the same figures, built the hand-off views, passed the project's
checks and ended the whole sign-off run in SIGNOFF PASS with 29 checks
passed, the record check among them. The pending list is empty.

* Closed: the specification, interface, integration and unit notes and the
  design review with its second round; the bit-exact model and its tests;
  the full RTL at `ANTENNA_LANES` = 1, frozen at commit 373a942; the
  testbench with its ten runs, bit-exact, meeting the rate goal and checking
  every register rule that the interface note settles; mutants and
  coverage, both in CI; constraints for both modes; the flow from synthesis
  through placement, 16 scan chains, clock tree, routing and the GDS merge
  on the frozen L-shaped floorplan with its power grid; equivalence of the
  placed and routed netlists; the whole sign-off run; the hand-off views
  (`make handoff`, runs/handoff_views.rst).
* Open: the size, about twice the planned 50,000 cells, with the
  de-precoder at three times its share (the planned size is corrected to
  the measured count, doc/specification.rst); setup margin on the routed
  database is small (the deepest arithmetic paths of the de-precoder and
  demapper); no chip-level run has read the hand-off views yet; the points
  that the interface note leaves without an exact rule, listed in
  doc/verification.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/bluebottle/` | bit-exact Python model and the slot schedule model |
| `tb/` | top-level self-checking testbench |
| `tests/` | model tests, unit benches, generated cases and their generators |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification, interface, unit notes, floorplan and design review |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, Verilator, OpenROAD, Python 3 with NumPy
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the equivalence check, the floorplan, scan and Vt checks, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the hand-off views, the checks beside sign-off and the whole sign-off run |
| `make handoff` | the views for chip integration from the routed database, in `build/flow/handoff/`: GDS, LEF, netlist, SPEF, SS and FF Liberty models, both modes' constraints with the tree's arrivals resolved, and the cell counts by Vt |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
