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

Timing, area and Vt figures come from run 15 of the flow (routed and
extracted, sign-off's own timing on that database), judged with the
constraints of commit 7137657 and again with those of commit ca4c3a1. IR drop comes
from the first whole sign-off run (routed database of commit a48d183, same
power grid). Verification figures come from the sign-off command's runs named
in each row. The SRAM views are typical only, so every figure that rests on
them is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | with the constraints of 7137657: setup +22.8 ps at SS, hold +11.5 ps at FF (functional), +88.2 and +11.5 ps in scan shift; with those of ca4c3a1, which the early run needs: **-484.6 ps** at SS on `scan_en` across clocks, -3.0 ps on one shift-mode output | sign-off slack on run 15 |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | box 201.15 x 346.68 um, notch 80.46 x 173.34 um, L 55,788 um2, 54% at start | `make check-floorplan`, doc/floorplan.rst |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M1 to M7, 0 router violations | sign-off routing check |
| Static IR drop | 3% per rail | VDD 8.48%, VSS 5.35%: **missed** | sign-off ir, first whole run |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 12.1%, LVT 18.6%, RVT 69.3% | `make check-vt`, run 15 |
| Sustained rate | `sustained_rate_pct` at least 100 | 108.0 at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | 98,210 cells at L = 1 (135,675 at L = 2 before the area work) | synthesis, doc/specification.rst |
| Bench | every run passes | 12 of 12 items pass on RTL, and on both netlists from every start | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants, commit 9e29fc7 |
| Coverage | 90% of lines and branches | passes | first whole sign-off run |
| Equivalence | final netlist equal to the RTL | proved for the placed and the routed netlist | `make eqcheck`, `make eqcheck-final`, sign-off equiv and rtl |
| Scan | 16 chains, every one shifts | 15 chains of 1,679 core flops and one of 95 pclk flops, all shift | `make check-scan` |

## Status

The block is **not signed off**. The last whole sign-off run ended in
SIGNOFF FAIL, and signoff/pending lists every open item with its figure.

* Closed: the specification, interface, integration and unit notes; the
  bit-exact model and its tests; the full RTL at `ANTENNA_LANES` = 1, chosen
  because trial synthesis gave 135,675 cells at L = 2 and 128,309 at L = 1
  against a plan of 50,000; the testbench with its eight runs, bit-exact and
  meeting the rate goal; mutants; constraints for both modes; the flow from
  synthesis through placement, clock tree, routing and the GDS merge on the
  L-shaped floorplan with its power grid and 16 scan chains; equivalence of
  the placed and routed netlists; the early sign-off run on the placed
  design.
* Open: static IR drop (8.48% against 3%); the reset bypass of the reset
  synchronizers, which synthesis merges so that the crossing check sees
  `rst_n` past its synchronizer; `scan_en` in functional mode, which the
  constraints must hold by case analysis rather than bound as a crossing;
  one shift-mode output 3 ps short; the DRC deck's verdict, which the first
  whole run had not reached when these figures were taken; the size, about
  twice the plan, with the de-precoder at three times its share; RTL freeze
  is not declared.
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
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, the equivalence check, the floorplan, scan and Vt checks, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the whole sign-off run and the checks beside it |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
