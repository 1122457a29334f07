Release note
============

Release 1.4
-----------

Release 1.4 of Bluebottle-PUCCH is release 1.3's design with one change of
the APB crossing, laid out again from synthesis on the same outline,
floorplan, spare set and flow. It holds no ECO: release 1.3's descriptor
rule is now in the RTL. The release database is the routed block of
commit 735558f. The release run (run 52, ``make signoff
SIGNOFF_FLAGS=--release`` on 735558f with the build that run 50 made from
a clean checkout of 3cdb33c) ended in SIGNOFF PASS (28 checks, record 17
of 17). The pending list holds six of the project's own items: the
de-precoder's size, the sustained rate at L = 2, and four groups of slack
items under release 1.2's.

What changed
~~~~~~~~~~~~

* APB crossing. A core reset no longer clears a raised acknowledge and its
  response. They are held until the request falls, so an access that a
  core reset meets ends with ``apb_pslverr`` once the core is out of reset
  or, where the core had answered it and the reset took effect in the last
  four ``pclk`` cycles of the access, with that answer. Before, such an
  access could end with ``apb_pslverr`` 0 and a cleared ``apb_prdata``,
  and a refused write could end as done.
* Descriptor rule. A high-half write with no low-half write executed
  since the last commit or core reset ends with ``apb_pslverr`` and
  changes nothing, as in release 1.3, now from the RTL.
* Access bench. A bench of the project's own beside the locked testbench
  checks the descriptor rule and sweeps a core reset over an APB access
  ``clk`` by ``clk``. It runs in CI and before each whole sign-off, and
  sign-off counts it in coverage and mutants outside a release run.
* Layout. The metal-only ECO's scripts, patches and configuration stay in
  the tree outside the build (``eco/``, ``flow/metal_eco*.tcl``) and run
  from commit 31a5f91. The hand-off views and the picture come from the
  routed block. The 106 spare groups (2,756 cells) are all free.
* Interface note. The reset rules give the four-cycle window, and the
  points that the note left open now have exact rules: ``SLOT_CONFIG``
  after a core reset, ``apb_psel`` during an APB reset, bits outside the
  fields, ``PROCESSING_CYCLES`` after ``ARM`` with a count of 0 and the
  edges it counts, and the re-arm gap of about 150 ns.

Figures
~~~~~~~

Every figure comes from run 50's build, and sign-off's from run 52.
The SRAM views are typical only, so every figure that rests on them is an
estimate. ``runs/release_1_4.rst`` gives the full table and every slack
item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 49)
     - Release 1.4 (run 50)
   * - setup at SS, TT, FF, functional
     - +46.9, +213.0, +265.6 ps
     - +34.1, +196.7, +251.9 ps
   * - hold at SS, TT, FF
     - +34.9, +22.4, +10.4 ps
     - +33.8, +22.8, +12.4 ps
   * - output setup at SS, TT, FF
     - +191.8, +275.1, +317.9 ps
     - +219.5, +285.7, +323.0 ps
   * - output hold at SS, TT, FF
     - +164.9, +107.5, +74.9 ps
     - +126.1, +81.8, +56.0 ps
   * - cells (without taps and fillers)
     - 97,293, 2,704 of them spares
     - 96,097, 2,756 of them spares
   * - RVT, LVT, SLVT
     - 84.4 %, 12.6 %, 3.0 %
     - 82.7 %, 12.4 %, 4.8 %
   * - hold cells
     - 4,195
     - 4,457
   * - cell area
     - 14,425 um2
     - 14,307 um2
   * - standard-cell leakage at SS, TT, FF (``make leakage``)
     - 426.9, 51.12, 32.21 uW
     - 546.3, 71.56, 45.33 uW
   * - power, sign-off's workload at TT
     - 44.54 mW
     - 44.42 mW
   * - static drop per rail
     - VDD 1.50 %, VSS 0.98 %
     - VDD 1.51 %, VSS 1.00 %
   * - global-route overflow
     - 13 edges, all with free tracks
     - 18 edges, all with free tracks

Open items
~~~~~~~~~~

* Slack items. 16 of sign-off's 36 items are under release 1.2's (run 44):
  setup in both modes at every corner (34.13 ps at SS against 43.99, on a
  path from ``re_tvalid`` to the slot state), output hold at every corner
  (126.13 ps at SS against 171.63, on ``llr_tuser[1]``, a port that the
  hold ECO leaves unpadded to keep its output setup), output setup at FF
  (0.1 ps under, and 16.2 ps in shift mode) and pulse width at FF (1.3 ps
  under). The new netlist placed differently, and before the leakage
  recovery the flow read 16.0 ps of setup at SS. The FF hold item, under
  in release 1.3, is above its bar. All stand on the pending list.
* Leakage. Standard-cell leakage at SS rose from 426.9 to 546.3 uW,
  because the recovery kept 4,629 cells SLVT to hold the setup items. The
  SLVT share (4.8 %) stays far under the specification's 32 %.
* Sustained rate at L = 2. The locked bench measures 89.3 % of one RE
  every 2 cycles at L = 2, under the goal of 100, on a copy that was not
  laid out. The released build is L = 1, at 109.6.
* Size. The de-precoder is 32,361 cells at L = 1 against the 12,000
  planned (``runs/deprecoder_engine.rst``).
* Two-lane code. Sign-off's coverage and mutant checks elaborate the
  released L = 1 build only, so the code that only L = 2 elaborates has no
  coverage or mutant figure. After the release, ``make lanes2-bench`` runs
  the locked testbench and a core reset swept over the de-precoder at
  L = 2 in CI (verification note, section Two antenna lanes). A fault in
  that code is caught only where those runs show it at the ports.
* Guards. The hold ECO's 5 ps guard on input paths and its 1.5 ps guard at
  FF rest on offsets measured on one database each (runs 42 and 43).
* The items of release 1.3 that stay open: the flow's reading of the paths
  behind the reset synchronizers' bypass cells, the SLVT flops and clock
  gates, the SRAM views, the DRC windows drawn (140 of 700), the surviving
  mutants, and the views that no chip-level run has read.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with a build folder outside it::

    git checkout 735558f
    ln -s /var/cache/bluebottle_build/v1.4 build
    make signoff SIGNOFF_FLAGS=--release
    make picture

The flow takes about 18 minutes and sign-off about an hour with eight
cores. Release 1.3 is rebuilt from commit 31a5f91 as its section says,
with its metal-only ECO. It was not rebuilt for this release.

Release 1.3
-----------

Release 1.3 of Bluebottle-PUCCH is release 1.2's design with spare cells
in the layout and one functional change made on them as a metal-only ECO.
The base RTL stays frozen at fbb3ab2 and the outline is release 1.2's box.
The release database is the ECO's, and it is made from commit 31a5f91.
The release run (run 49, a clean checkout of 99feadb, whose files differ
only in running the two sign-offs side by side) ended in SIGNOFF PASS for
the base and SIGNOFF PASS (29 checks, record 17 of 17) for the ECO, whose run was repeated alone after
the two together ran out of memory. The
pending list holds five of the project's own items: the de-precoder's size
and four groups of slack items under release 1.2's.

What changed
~~~~~~~~~~~~

* Spare cells. 104 groups of 26 cells (two RVT and one LVT ``INVx2``,
  ``NAND2x1`` and ``NOR2x1``, one RVT and one LVT ``AND2x2``, ``OR2x2``,
  ``AO21x1``, ``OAI22x1``, ``AO32x1``, ``XOR2x1`` and ``BUFx4f``, two
  ``SDFHx1`` and a ``TIELOx1``) on a 22 um grid, with groups added where
  the macros leave gaps and around the control registers, the descriptor
  lookup and the slot sequencer: 2,704 cells, 2.35 % of the cell area,
  every cell within 23.5 um of a group. The floorplan note gives the map
  and the rules.
* Scan. The 208 spare flops sit inside the 15 core chains (1,174 or 1,175
  flops each) and never end one.
* Hold ECO and recovery. Their aims move to release 1.2's items (run 44)
  with the guards they had, and a port keeps its delay cell only while it
  keeps its output setup item.
* The ECO. A high-half descriptor write with no low-half write executed
  since the last commit or core reset ends with ``apb_pslverr`` and
  changes nothing (the interface note). The RTL and bench changes are
  patches in ``eco/``. The patch is made on the routed base at nets proved
  equal to the base RTL's decode error, commit, staging and SRAM write
  enables and reset: one spare flop holds ``staging_valid``, and an
  inverter, an AO32, two AND2 and a NAND2 of two spare groups add the new
  condition. Only the 13 nets that change are routed again, in a scratch
  session with every other net held as special wiring, and spliced into
  the base's DEF. The ECO has its own sign-off configuration with the same
  limits and a frozen table from the base's routed DEF.

Figures
~~~~~~~

Every figure comes from run 49 unless the row names another run. The SRAM
views are typical only, so every figure that rests on them is an estimate.
``runs/release_1_3.rst`` gives the full table, the ECO and every slack
item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 44)
     - Release 1.3 (run 49)
   * - setup at SS, TT, FF, functional
     - +44.0, +201.5, +256.6 ps
     - +46.9, +213.0, +265.6 ps
   * - hold at SS, TT, FF
     - +33.1, +22.2, +11.5 ps
     - +34.9, +22.4, +10.4 ps
   * - output setup at SS, TT, FF
     - +189.6, +277.7, +323.1 ps
     - +191.8, +275.1, +317.9 ps
   * - output hold at SS, TT, FF
     - +171.6, +112.8, +77.5 ps
     - +164.9, +107.5, +74.9 ps
   * - cells (without taps and fillers)
     - 94,004
     - 97,293, 2,704 of them spares
   * - RVT, LVT, SLVT
     - 83.8 %, 12.8 %, 3.3 %
     - 84.4 %, 12.6 %, 3.0 %
   * - hold cells
     - 3,821
     - 4,195
   * - cell area
     - 14,004 um2
     - 14,425 um2
   * - standard-cell leakage at SS, TT, FF (``make leakage``)
     - 414.1, 50.44, 31.94 uW
     - 426.9, 51.12, 32.21 uW
   * - power, sign-off's workload at TT
     - 43.65 mW
     - 44.54 mW
   * - static drop per rail
     - VDD 1.48 %, VSS 0.97 %
     - VDD 1.50 %, VSS 0.98 %
   * - global-route overflow
     - 12 edges, all with free tracks
     - 13 edges, all with free tracks

Open items
~~~~~~~~~~

* Slack items. 14 of sign-off's 36 items are under release 1.2's, by 0.6
  to 6.7 ps. The FF hold item (10.36 ps against 11.54) is grid bank 1's
  write data bit 52, which read above the hold ECO's target at routing.
  The output items are ports whose setup and hold share one budget, so a
  delay cell for the hold item costs the setup item. Padding every port
  (run 45) took 50 ps of output setup at SS, and the ECO now leaves the
  cell off where it would. The pulse-width items at SS and TT are 1.2 and
  0.6 ps under, set by the clock tree at one register of the combiner. All
  four stand on the pending list with their paths.
* Size. The de-precoder is 32,361 cells at L = 1 against the 12,000
  planned (``runs/deprecoder_engine.rst``).
* ECO routing. The spare rows near the control registers have few free M2
  tracks once the base is routed, so the first ECO with one group left 12
  shorts, and the next four groups 16 to 47. The ECO now splits its gates
  over two groups and starts from the wiring of the nets that only gain a
  load. A spare-aware routing reserve in the base was not tried.
* Two-lane code. Sign-off's coverage and mutant checks elaborate the
  released L = 1 build only, so the code that only L = 2 elaborates has no
  coverage or mutant figure. After the release, ``make lanes2-bench`` runs
  the locked testbench and a core reset swept over the de-precoder at
  L = 2 in CI (verification note, section Two antenna lanes). A fault in
  that code is caught only where those runs show it at the ports.
* Guards. The hold ECO's 5 ps guard on input paths and its 1.5 ps guard at
  FF rest on offsets measured on one database each (runs 42 and 43).
* The items of release 1.2 that stay open: the flow's reading of the paths
  behind the reset synchronizers' bypass cells, the SLVT flops and clock
  gates (2,949 SLVT cells remain), the SRAM views, the DRC windows drawn
  (140 of 700), the interface points without an exact rule, the surviving
  mutants, and the views that no chip-level run has read.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with a build folder outside it::

    git checkout 31a5f91
    ln -s /var/cache/bluebottle_build/v1.3 build
    make signoff SIGNOFF_FLAGS=--release
    make picture

Run 49 took 106 minutes to the end of the base's sign-off with seven
cores for each sign-off run, and the ECO's run alone took 40
minutes with twelve. Release 1.2 is rebuilt the same way from commit 7ba1a88, as its
section says. It was not rebuilt for this release.

Release 1.2
-----------

Release 1.2 of Bluebottle-PUCCH is release 1.1's function with a smaller
de-precoder. Its sweep engine replaces the register-file engine at one
antenna lane, and the RTL is frozen again at commit fbb3ab2. The outline
follows that netlist at 54 % starting utilization, so the box is 8.4 um
narrower at the same height. The whole flow was run again with its margins
unchanged. It is made from commit 7ba1a88, whose whole sign-off run with the
release bars (run 44) ended in SIGNOFF PASS, with every setup, hold and
output item at or above release 1.1's. The pending list holds two of the
project's own items, the de-precoder's size and four pulse-width items
under release 1.1's.

What changed
~~~~~~~~~~~~

* De-precoder. Each butterfly stage is swept in place through the symbol
  ring by two twiddle lanes and one radix-2/3/4/5 butterfly, with a
  16-word write buffer. The unit falls from 41,601 to 32,361 cells at
  L = 1 (registers kept), still 2.7 times the 12,000 planned, which stays
  on the pending list (``runs/deprecoder_engine.rst``). Every size keeps
  4 N cycles a symbol, and the workload's slots take fewer cycles than in
  release 1.1. L = 2 keeps the engine of release 1.1.
* Twiddle table. The 28 entries that no exponent reaches are taken out.
* Outline. 192.24 x 346.68 um with a 76.90 x 173.34 um notch, L of
  53,317 um2 (``doc/integration.rst`` gives the pin positions). The macro
  arrangement, channels and pins stand as before.
* Scan. Each chain ends on the reset-known flop nearest its ``scan_out``
  pin, which keeps the functional output paths short.
* Hold ECO. Its targets rise to release 1.1's hold items with a guard
  (32.5, 22.2 and 12.6 ps at SS, TT and FF). It pads loads behind a buffer
  of a padded net, pads output ports to release 1.1's output hold items,
  gives input paths a 5 ps guard for the reference register that three
  corners in one session pick, and gives each SRAM pin a delay cell of its
  own.
* Recovery. Moves under 5 fs are not counted, and the setup-item step also
  restores release 1.1's output setup items.
* ``make slack-items`` holds all 36 items of the whole sign-off run at or
  above release 1.1's (run 39).

Figures
~~~~~~~

Every figure comes from run 44 unless the row names another run. The SRAM
views are typical only, so every figure that rests on them is an estimate.
``runs/release_1_2.rst`` gives the full table and every slack item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 39)
     - Release 1.2 (run 44)
   * - outline, box and L
     - 200.61 x 346.68 um, 55,638 um2
     - 192.24 x 346.68 um, 53,317 um2
   * - cells at synthesis, de-precoder alone
     - 97,111, 41,601
     - 85,901, 32,361
   * - setup at SS, functional
     - +41.6 ps
     - +44.0 ps
   * - setup at FF, functional
     - +241.9 ps
     - +256.6 ps
   * - hold at SS, TT, FF
     - +31.9, +21.7, +11.1 ps
     - +33.1, +22.2, +11.5 ps
   * - cells (without taps and fillers)
     - 105,707
     - 94,004
   * - RVT, LVT, SLVT
     - 79.0 %, 16.8 %, 4.2 %
     - 83.8 %, 12.8 %, 3.3 %
   * - hold cells
     - 3,680
     - 3,821
   * - cell area
     - 15,375 um2
     - 14,004 um2
   * - standard-cell leakage at SS, TT, FF (``make leakage``)
     - 578.5, 73.85, 46.55 uW
     - 414.1, 50.44, 31.94 uW
   * - power, sign-off's workload at TT
     - 44.44 mW
     - 43.65 mW
   * - static drop per rail
     - VDD 1.49 %, VSS 1.06 %
     - VDD 1.48 %, VSS 0.97 %
   * - sustained rate, coverage, mutants
     - 108 %, 98.1 % and 96.0 %, 26 of 30 and 17 of 20
     - 109.6 %, 98.7 % and 97.4 %, 29 of 30 and 17 of 20

Open items
~~~~~~~~~~

* Size. The de-precoder is 32,361 cells at L = 1 against the 12,000
  planned. One twiddle lane and the butterfly at full width alone exceed
  that budget, and the three routes tried are in
  ``runs/deprecoder_engine.rst``. The block is 85,901 cells at synthesis
  against the plan's 50,000, and the planned size is corrected to the
  measured count.
* Pulse width. Sign-off's pulse-width items fell by 2.0 ps at TT and 1.2 ps
  at FF against release 1.1's, at 445.9 and 460.2 ps of slack. In run 44
  ``make slack-items`` held the setup, hold and output items only. It now
  holds every item and reports these four, which stand on the pending
  list.
* Mutants in control. Run 44 caught 17 of 20, as release 1.1 did, but run
  43, with the same draw, caught 16, because sign-off judged the ingest's
  clock-gate mutant a survivor there and set it aside in run 44. The mutant
  changes no port (doc/verification.rst).
* Guards. The ECO's 5 ps guard on input paths and its 1.5 ps guard at FF
  rest on offsets measured on one database each (runs 42 and 43).
* The die-area goal of the specification still names release 1.0's box
  (at most 69,548 um2). Release 1.2's box of 66,646 um2 meets it, and
  ``make check-floorplan`` holds the outline that the RTL freeze gives.
* The items of release 1.1 that stay open: the flow's reading of the paths
  behind the reset synchronizers' bypass cells, the SLVT flops and clock
  gates (3,148 SLVT cells remain), the SRAM views, the DRC windows drawn
  (140 of 700 in run 44), the interface points without an exact rule, the
  surviving mutants, and the views that no chip-level run has read. At
  L = 2 the cycle table is release 1.1's, with its one miss (M = 15 at
  2.07 N), and the locked bench measures a sustained rate of 89.3 % of one
  RE every 2 cycles, the same as release 1.1 (``runs/deprecoder_engine.rst``).

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with a build folder outside it::

    git checkout 7ba1a88
    ln -s /var/cache/bluebottle_build/v1.2 build
    make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release
    make picture

Run 44 took 73 minutes with twelve cores for sign-off, and ended in
SIGNOFF PASS with every slack item at or above its bar. Release 1.1 is
rebuilt the same way from commit 9fd2817 and release 1.0 from commit
f2a91b4, as their sections say. Neither was rebuilt for this release.

Release 1.1
-----------

Release 1.1 of Bluebottle-PUCCH is release 1.0's design with less
leakage: the same frozen RTL (commit 373a942) and function, laid out again
with fewer hold cells and then recovered to higher threshold flavors on the
routed database. It is made from commit 9fd2817, whose whole sign-off run
with the release bars (run 39) ended in SIGNOFF PASS, with every setup and
hold item at or above release 1.0's. A first release run (run 37, commit
67dce12) also passed sign-off but left four setup items 0.01 to 0.25 ps
under release 1.0's, which the last change below won back.

What changed
~~~~~~~~~~~~

* Hold repair pads only the endpoints under its margin. The layout tool
  had padded endpoints that already met it, and 3,193 of release 1.0's
  5,295 hold cells could each have gone (``runs/hold_cells.rst``). The
  block now holds 3,680, and the ``llr_tready`` port path, release 1.0's
  worst, lost two of its three delay cells.
* The hold ECO times SS, TT and FF and pads every endpoint under release
  1.0's hold figures with a guard, sharing a delay cell among near loads
  of one net, with every other cell locked.
* A recovery stage on the routed database swaps cells with slack to a
  higher-Vt flavor of the same outline and pins, timed in both modes at
  SS, TT and FF, with floors that keep every setup and hold item of the
  database it starts from (``runs/leakage_recovery.rst``, the plan's
  leakage recovery section).
* A last step of the same stage takes the worst path's cells one flavor
  down wherever a scene's worst setup slack reads under release 1.0's
  sign-off item plus 2 ps. In run 38 it moved five cells (two LVT to SLVT
  on the ``llr_tready`` paths, three RVT to LVT on the APB crossing
  paths) and lifted functional setup at FF from 239.83 to 241.94 ps and
  shift-mode setup at SS from 703.18 to 715.71 ps.
* ``make eqcheck-final`` proved the recovered routed netlist equal to the
  RTL as synthesis reads it (run 38).
* New reports: ``make leakage`` (leakage by cell and flavor at three
  corners, and cells by slack band), ``make hold-cells`` (hold cells by
  class), and ``make signoff`` ends by comparing every setup and hold item
  with release 1.0's and run 35's.

Figures
~~~~~~~

Every figure comes from run 39 unless the row names another run. The SRAM
views are typical only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 34)
     - Release 1.1 (run 39)
   * - setup at SS, functional
     - +18.6 ps
     - +41.6 ps
   * - setup at FF, functional
     - +240.1 ps
     - +241.9 ps
   * - hold at SS, TT, FF
     - +30.7, +21.0, +10.1 ps
     - +31.9, +21.7, +11.1 ps
   * - cells (without taps and fillers)
     - 107,319
     - 105,707
   * - RVT, LVT, SLVT
     - 67.7 %, 20.1 %, 12.2 %
     - 79.0 %, 16.8 %, 4.2 %
   * - hold cells
     - 5,295
     - 3,680
   * - cell area
     - 15,532 um2
     - 15,375 um2
   * - standard-cell leakage at SS, TT, FF (``make leakage``)
     - 1,029.2, 146.7, 92.6 uW
     - 578.5, 73.85, 46.55 uW
   * - power, sign-off's workload at TT
     - 44.68 mW
     - 44.44 mW
   * - static drop per rail
     - VDD 1.49 %, VSS 1.07 %
     - VDD 1.49 %, VSS 1.06 %
   * - sustained rate, coverage, mutants
     - 108 %, 98.1 % and 96.0 %, 26 of 30 and 17 of 20
     - 108 %, 98.1 % and 96.0 %, 26 of 30 and 17 of 20

The leakage figures of release 1.0 come from ``make leakage`` on run 34's
database, and those of release 1.1 on run 38's, which run 39 rebuilt bit
for bit (its final DEF and netlist equal run 38's).

Open items
~~~~~~~~~~

* The setup-item step's 2 ps guard rests on the offset measured on one
  path, the 1.4 ps by which the stage's timer read the FF ``llr_tready``
  path better than sign-off in run 37. Sign-off judges the result, and
  ``make slack-items`` compares every item with its bar after each run.
* The flow's timer reads the paths behind the reset synchronizers' bypass
  cells about 11 ps better than sign-off, because sign-off keeps an arc that
  ``test_mode`` masks. The recovery's floors allow for it there, but the
  flow's own figures on those paths are optimistic by that much.
* 4,472 SLVT cells remain, 699 of them flops and clock gates, which the
  recovery leaves as built because their flavor moves the clock tree.
* The items of release 1.0 that stay open: the size, the SRAM views, the
  DRC windows drawn, the interface points without an exact rule and the
  surviving mutants, as listed below.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with a build folder outside it::

    git checkout 9fd2817
    ln -s /var/cache/bluebottle_build/v1.1 build
    make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release
    make picture

Run 39 took 86 minutes with twelve cores for sign-off, and ended in
SIGNOFF PASS with every slack item at or above its bar.

Release 1.0
-----------

Release 1.0 of Bluebottle-PUCCH is the NR PUCCH format 2, 3 and 4
demodulator and UCI extractor hardened flat on ASAP7 at 1.0 GHz at the slow
corner, with nine SRAM macros in an L-shaped outline. It is made from
commit f2a91b4, whose whole sign-off run with the release
bars (run 34) ended in SIGNOFF PASS. The RTL is the one frozen
at commit 373a942.

Contents
~~~~~~~~

* The RTL at ``ANTENNA_LANES`` = 1, its bit-exact Python model, the
  self-checking testbench with its runs, and the specification, interface,
  integration, floorplan and unit notes.
* Constraints for the functional and scan shift modes.
* The flow from synthesis to GDS: floorplan, power grid, scan insertion and
  stitching, the ``scan_en`` tree, placement, clock tree, routing, the hold
  ECO on the routed database, extraction and post-route timing, and the
  GDS merge.
* The sign-off configuration with the locked limits, the checks beside
  sign-off, and the run records.

Figures
~~~~~~~

Every figure comes from the database that commit f2a91b4 builds (run 34). The SRAM views are typical only, so every figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0
   * - clock, both modes, SS and FF, 5 % OCV
     - 1.0 GHz at SS
     - setup +18.6 ps at SS, hold +10.1 ps at FF
   * - die area
     - at most 69,548 um2
     - 69,547.5 um2 (L of 55,638 um2)
   * - static drop per rail
     - 3 %
     - VDD 1.49 %, VSS 1.07 %
   * - Vt mix
     - SLVT at most 32 %, RVT at least 35 %
     - SLVT 12.2 %, RVT 67.7 % of 107,319 cells
   * - sustained rate
     - one RE every 4/L cycles
     - 108 % of it at L = 1
   * - power, sign-off's workload at TT
     - 
     - 44.68 mW
   * - coverage
     - 90 % of lines and branches
     - 98.1 % and 96.0 %
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 17 of 20
   * - bench and gate level
     - every run passes
     - 14 of 14 on RTL, 20 of 20 on both netlists
   * - DRC and LVS
     - nothing beyond a stock block's errors
     - DRC passes on every drawn window, LVS 7 of 7
   * - flow against sign-off
     - within 10 ps on the 20 worst endpoints
     - within 3.2 ps

Views
~~~~~

``make handoff`` builds them into ``build/flow/handoff/``. The integration
notes say what each holds, and ``runs/handoff_views.rst`` gives the size,
checksum and writer of each file of this release.

* ``bluebottle_pucch.gds``, the merged layout, with the SRAM cells empty
* ``bluebottle_pucch.lef``, the abstract, with the notch left free
* ``bluebottle_pucch.v``, the routed netlist without tap and filler cells
* ``bluebottle_pucch.spef``, the extracted parasitics for both corners
* ``bluebottle_pucch_slow.lib`` and ``bluebottle_pucch_fast.lib``, the
  timing models at SS and FF
* ``bluebottle_pucch_func.sdc`` and ``bluebottle_pucch_scan_shift.sdc``,
  both modes' constraints resolved against the routed tree
* ``vt_counts.txt``, the final cell counts by Vt

Open items and known limitations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each item below is known and accepted for this release. The sign-off
pending list is empty.

* Size. Synthesis gives 97,111 cells at L = 1 against the plan's 50,000,
  and the routed block holds 107,319. The de-precoder alone synthesizes to
  37,181 cells against the 12,000 planned, about 38 % of the block, most of
  them in its register-file engine. The planned size is corrected to the
  measured count, and no function was cut.
* SRAM views. All nine macros have a typical view only. Sign-off derates
  their arcs by 10 % at SS and FF, but every path through them, the power
  (the SRAMs take about 33 mW of 44.7 mW) and the drop figures are
  estimates.
* DRC windows. Sign-off's deck draws 147 of the 735 windows a run. Over
  run 34 and two further draws, 277 of the 735 windows (37.7 %, or 46.2 %
  of the 599 in the L) have been drawn at least once, with no violation
  beyond the rules that stock blocks break. The rest of the die has not
  been through the deck.
* Interface points without an exact rule, which the bench leaves open or
  bounds itself (doc/verification.rst):

  * an access in flight when a core reset takes effect, whose acknowledge
    may already be crossing
  * how soon slot done follows an ``ARM`` with a count of 0, "at once" in
    the note and 3 cycles in the RTL
  * the shortest re-arm gap, about 130 ns in the note and 135 ns measured
  * what a high half commits with no new low half

* Surviving mutants. 4 of the 30 drawn over all modules and 3 of the 20
  drawn in control logic survive. Each is explained in doc/verification.rst,
  and none changes what the ports show within the bench's reach.
* Setup margin. Sign-off reads +18.6 ps at SS, on a path from
  ``llr_tready`` whose logic is short but carries three hold delay cells.
  The next paths are the estimator's and the butterfly's carry chains at
  +41 to +46 ps (runs/worst_paths.rst). A faster grade needs RTL work.
* Hold margin. +10.1 ps at FF inside the block. A flat chip-level timing
  may read a block's hold a few picoseconds worse than the block alone.
* Flow against sign-off. The flow's post-route timing agrees with sign-off
  within 3.2 ps on every compared endpoint. The largest gap, on the
  ``llr_tready`` path, has not been traced.
* The layout tool's own extraction reads 5 to 12 ps slower than sign-off's
  on the worst paths and is not used after routing. OpenROAD extracts the
  routed block instead (tools/README.rst).
* The views have not been read by any chip-level timing, placement or drop
  analysis. The shift-mode constraints are 3 MB, because the crossing
  bounds list each clock's registers by pin.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, on a machine with the tools
of ``tools/README.rst``. The repository carries no tags, so the commit is
named::

    git checkout f2a91b4
    ln -s /var/cache/bluebottle_build/v1.0 build    # any folder outside the checkout
    make signoff SIGNOFF_FLAGS=--release
    make picture

``make signoff`` builds everything from synthesis to GDS, the hand-off
views and the checks beside sign-off, runs the whole sign-off and then
compares the flow's timing with sign-off's. Run 34 took 85 minutes with
twelve cores for sign-off, of which the flow took about 16 and sign-off's
timing checks most of the rest. The flow is deterministic, so the same
commit gives the same DEF.
