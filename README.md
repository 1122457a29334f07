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

Figures come from commit FIGCOMMIT unless a row says otherwise. Timing is
placement-stage (ideal clocks, slow corner, 5% derates, 30 ps setup
uncertainty), so it is an estimate until the block is routed and extracted.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS WNSFIG ps, TNS TNSFIG ps | `make place`, runs/README.rst |
| Outline | L with a northeast notch 0.4 W x 0.5 H, 54% starting utilization | W x H OUTLINEFIG um, notch NOTCHFIG um, UTILFIG% at start | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 after placement; not routed | flow settings |
| Static IR drop | 3% per rail | not measured (no routed database) | open |
| Vt mix | SLVT at most 32%, RVT at least 35% | VTFIG (placed) | `make check-vt` |
| Sustained rate | `sustained_rate_pct` at least 100 | RATEFIG at L = 1 | bench run `workload` |
| Size | about 50,000 cells (plan) | CELLSFIG cells at L = 1, synthesized | `make synth` |
| Bench | every run passes | BENCHFIG | `signoff run --only design,bench` |
| Mutants | 26 of 30, 14 of 20 in control | MUTANTFIG | `signoff run --only mutants` |
| Equivalence | placed netlist equal to the RTL | EQFIG | `make eqcheck` |
| Scan | 16 chains, every one shifts | 15 x 1,679 core flops and 95 pclk flops, all shift | `make check-scan` |


## Status

The block is **not signed off**. What is closed and what is open:

* Closed: the specification, interface and unit notes; the bit-exact model
  and its tests; the full RTL at `ANTENNA_LANES` = 1 (trial synthesis gave
  135,675 cells at L = 2 and 128,309 at L = 1, and L = 1 is nearer the
  planned size); the testbench with its twelve runs; constraints for both
  modes; the flow through detailed placement on the L-shaped floorplan with
  the power grid and 16 scan chains; the equivalence check of the placed
  netlist; the early sign-off run on the placed design.
* Open: clock tree, routing, GDS and the whole sign-off run; the size is
  about twice the plan, and the placed design overloads the routing layers
  (see runs/congestion_probe.rst), so it has not been routed; IR drop,
  antenna, DRC and LVS are not yet measured; coverage is not yet judged;
  RTL freeze is not declared. signoff/pending lists every open sign-off item
  with its figure.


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
| `make test` | the landing check: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the equivalence check, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | model tests only |
