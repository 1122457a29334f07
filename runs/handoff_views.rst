Hand-off views
==============

The requirements ask for GDS, the netlist, SDC, extracted parasitics, SS and
FF Liberty models and the final cell counts by Vt. ``make handoff`` now
builds them from the routed database, and ``make signoff`` builds them
before the sign-off run. We first wrote every view with the layout tool,
then moved the parasitics, the Liberty models and the constraints to
OpenROAD, because the layout tool's extraction and timer did not agree with
sign-off on the routed block. The database was run 25's, rebuilt bit for bit
on a new machine (flow timing +5.2 ps setup, +9.2 ps hold, as before, and
sign-off's slack check gave +12.13 ps and +10.7 ps again).

Layout tool's views
-------------------

The first script extracted, wrote the SPEF and the Liberty models, and read
the slack in the same sessions, one corner each. Its slow session read the
worst setup path at -58.0 ps, where sign-off reads +12.1 ps. The path is the
de-precoder's butterfly, and on the same cells, slews and loads the layout
tool's delays were larger than OpenROAD's:

.. list-table::
   :header-rows: 1

   * - Cell on the path
     - Layout tool (ps)
     - OpenROAD (ps)
   * - ``_108706_`` (OA22x2, SLVT), input slew 59.0 ps
     - 42.0
     - 32.3
   * - ``_108708_`` (AO33x2, SLVT)
     - 53.8
     - 36.3
   * - ``_108709_`` (AO21x1, SLVT)
     - 31.0
     - 23.9

With ``scan_en`` left free, as the flow reads the constraints, the layout
tool read the same endpoint at +17.2 ps through another path, so the gap
appears with the functional case analysis. Its extraction also gave more
capacitance than OpenROAD's with the same rules: 11% more on the median net
(5% of nets under 3%, 5% over 24%), 116.5 pF against 106.2 pF in all. Its
slow model then asked 42 ps of setup on ``re_tvalid`` where OpenROAD's
asks 10 ps on the same parasitics. The block is signed off on OpenROAD's timer, so views from the
layout tool would not describe the block that was signed off.

The same first script also found a fault in the shift-mode constraints.
``apb_penable``, which drives no logic, had its input delay against the
mean arrival, so once the tree is built it counted as an unconstrained
endpoint. Functional mode already times it against the plain clock, and
shift mode now does the same (commit 320c0ec). Sign-off's constrained check
had passed both modes, since it leaves out an input that drives nothing.

OpenROAD's views
----------------

The layout tool still writes the LEF abstract and the netlist. OpenROAD
reads the routed DEF, sets the platform's via resistances on the cut
layers, extracts, and writes the SPEF, which equals the one sign-off
extracts line for line past its header. Each Liberty model and each mode's
constraints are then written in a session of their own with one corner
loaded. Two traps came up on the way:

* OpenROAD's ``with_output_to_variable`` ran nothing in the first try, so
  the constraints inside it were never read. The script's own setup check
  stopped it (55,442 unconstrained endpoints), and the scripts now catch the
  timer's messages by redirection.
* In shift mode OpenSTA passes no edge through a clock gate whose test
  enable is held at 1, so 33,849 endpoints were unclocked. A run-time copy
  of the sequential libraries drops the enable condition from the gated
  clock's fall arc (10 arcs in each library), as sign-off times them.

The abstract writer blocked the notch on every layer, where the chip is to
place the PRACH detector's memories. ``scripts/lef_notch.py`` cuts the
obstructions back to the L (221 cut back, 20 removed) and stops on a pin
shape in the notch. It was seen to stop on a copy of the abstract with one
``VDD`` strap stretched 8 um into the notch.

.. list-table::
   :header-rows: 1

   * - Figure from the models
     - SS
     - FF
   * - ``clk`` insertion, min to max (ps)
     - 305 to 368
     - 180 to 227
   * - ``pclk`` insertion, min to max (ps)
     - 154 to 163
     - 98 to 103
   * - ``re_tvalid`` setup and hold at the pin (ps)
     - 5 and 190
     - -18 and 129
   * - ``llr_tvalid`` after ``clk`` at 0.72 fF (ps)
     - 579
     - 337

Making the views takes about nine minutes after routing, four sessions side
by side after extraction. The Liberty models are the same from one build to
the next, and the constraints are written without a date.

Runs 27 and 28
--------------

Run 27 is ``make signoff`` from a clean checkout of 60199d9 on the new
machine. It rebuilt the routed database with the same flow timing, built
the views (with the LEF's notch still blocked, which the next commit fixed,
and ``make handoff`` at d3f1dba then rebuilt every view from the same
database in nine minutes), passed the
project's checks and ended the whole sign-off run in SIGNOFF PASS, with the
record check passing against ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 2265 s
    PASS  ir           2 of 2 items passed, 2996 s
    PASS  drc          3 of 3 items passed, 4735 s
    PASS  mutants      2 of 2 items passed, 4777 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bluebottle_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 93 minutes at six sign-off jobs. Every figure equals run 25's:
setup +12.1 ps, hold +10.7 ps, drop 1.49% and 1.07%, 98.0% of lines and
95.9% of branches, 26 of 30 and 17 of 20 mutants, 97,102 cells counted.

The bench then gained the checks of the points that the interface note
settles, and the exact ``SOFT_BUFFER_LEVEL`` check corrected the note's
wording (doc/verification.rst). Run 28 ran the function part of sign-off
(lock, design, bench, coverage, mutants and the gate-level runs) on that
bench with run 27's netlists, on commit d3f1dba, in 15 minutes::

    PASS  bench        14 of 14 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  gatesim      20 of 20 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 896 s

Coverage rose to 98.07% of lines and 95.96% of branches, and the mutant
draw and its survivors stayed as in run 27. The layout checks were not run
again, since the bench does not change the design.

Not checked
-----------

No chip-level timing has read the models, so they have not been compared
with flat timing of the block inside a top. Paths through the SRAMs rest on
their typical-only views and are estimates. The LEF abstract was read back
by OpenROAD, but no chip-level placement has used it.

Release 1.0
-----------

Run 34 built the views of release 1.0 with ``make handoff`` from the
routed database of commit f2a91b4, as part of ``make signoff``. The table
gives each file's size and the first 16 hex digits of its SHA-256, read
with ``stat`` and ``sha256sum`` in run 34's build folder. Run 33 built the
same views from another checkout of the same flow. Its LEF, netlist, Liberty
models and constraints were byte for byte the same, its GDS differed only
in the date in its header (``strmcmp`` finds no difference), and its SPEF
only in the ``*DATE`` line.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - File
     - Bytes
     - SHA-256
     - Writer, and what it leaves out
   * - ``bluebottle_pucch.gds``
     - 180,973,028
     - 19b12d33d14fdaa4
     - KLayout's merge of the routed DEF with the kit's cell layouts. The
       SRAM cells are empty, since the kit has no layout for them
   * - ``bluebottle_pucch.lef``
     - 4,111,210
     - 17f770306eb99578
     - the layout tool's abstract, with the obstructions cut back to the L
       by ``scripts/lef_notch.py``. No antenna figures
   * - ``bluebottle_pucch.v``
     - 14,502,158
     - 2a25841419e0b54c
     - the layout tool. Tap and filler cells are left out
   * - ``bluebottle_pucch.spef``
     - 191,215,020
     - b6fcdf4a5b1c2397
     - OpenROAD's extraction with the kit's one set of rules and the
       platform's via resistances, for both corners
   * - ``bluebottle_pucch_slow.lib``
     - 310,523
     - adaf89599443b1f6
     - OpenROAD, SS only, functional mode. Internal paths are left out, and
       arcs through the SRAMs rest on typical-only views
   * - ``bluebottle_pucch_fast.lib``
     - 309,754
     - cfb6abac3bb60561
     - OpenROAD, FF only, as the slow model
   * - ``bluebottle_pucch_func.sdc``
     - 226,768
     - b354aa41e74b7d29
     - OpenROAD, the functional constraints with the tree's mean arrival
       resolved to a register's clock pin
   * - ``bluebottle_pucch_scan_shift.sdc``
     - 3,013,980
     - 91b9b3371315c406
     - OpenROAD, shift mode likewise. It is large because the crossing
       bounds now start at each clock's registers, which it lists by pin
   * - ``vt_counts.txt``
     - 264
     - 75ed393d47829038
     - ``scripts/vt_mix.py`` on the routed DEF. Fill, tap and decap cells
       and the macros are left out, as the report says

No chip-level timing, placement or power run has read the views yet.

Release 1.1
-----------

Run 39 built the views of release 1.1 with ``make handoff`` from the
recovered database of commit 9fd2817, as part of ``make signoff``. The
netlist, the Liberty models and ``vt_counts.txt`` carry the swapped
flavors (RVT 83,486, LVT 17,749, SLVT 4,472 of 105,707 cells, or 79.0 %,
16.8 % and 4.2 %). Sizes and the first 16 hex digits of each SHA-256 were
read in run 39's build folder. The first release run of 1.1 (run 37,
commit 67dce12) built its views from a database without the five swaps of
the setup-item step; both constraint files are byte for byte the same as
its own.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``bluebottle_pucch.gds``
     - 181,713,938
     - 2723ba59fd77e7e4
   * - ``bluebottle_pucch.lef``
     - 3,442,486
     - 97f999ec8845abf2
   * - ``bluebottle_pucch.v``
     - 14,365,727
     - 9e075eeec28586af
   * - ``bluebottle_pucch.spef``
     - 191,860,383
     - 370ff5d9268bb864
   * - ``bluebottle_pucch_slow.lib``
     - 311,165
     - dcee6e381df4141d
   * - ``bluebottle_pucch_fast.lib``
     - 310,338
     - 2c3f92f95c33247b
   * - ``bluebottle_pucch_func.sdc``
     - 231,148
     - 36d2943d1e6dca26
   * - ``bluebottle_pucch_scan_shift.sdc``
     - 3,018,372
     - 9ab159a7f811bedd
   * - ``vt_counts.txt``
     - 266
     - e2c4b3ba025cd943

The writers are those of release 1.0. No chip-level run has read these
views either.

Release 1.2
-----------

Run 44 built the views of release 1.2 with ``make handoff`` from the
recovered database of commit 7ba1a88, as part of ``make signoff``,
on the outline of 192.24 x 346.68 um with its 76.90 x 173.34 um notch.
``scripts/lef_notch.py`` cut 200 obstructions back to the L and removed
21. The netlist, the Liberty models and ``vt_counts.txt`` carry RVT
78,818, LVT 12,038 and SLVT 3,148 of 94,004 cells (83.8 %, 12.8 % and
3.3 %). Sizes and the first 16 hex digits of each SHA-256 were read in run
44's build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``bluebottle_pucch.gds``
     - 161,423,474
     - c683040042d2b2f8
   * - ``bluebottle_pucch.lef``
     - 2,804,100
     - 9024b05bf5f21b51
   * - ``bluebottle_pucch.v``
     - 12,829,144
     - a24dc7a8c40b5480
   * - ``bluebottle_pucch.spef``
     - 165,383,255
     - d83874869fc411df
   * - ``bluebottle_pucch_slow.lib``
     - 311,006
     - 793e52b90bfdc238
   * - ``bluebottle_pucch_fast.lib``
     - 310,132
     - eb7845049a1ebe7e
   * - ``bluebottle_pucch_func.sdc``
     - 232,608
     - 197388cb9ea3c461
   * - ``bluebottle_pucch_scan_shift.sdc``
     - 2,942,614
     - 0f731f75b60cda6d
   * - ``vt_counts.txt``
     - 291
     - baf803c57b277422

The writers are those of release 1.0. No chip-level run has read these
views either.

Release 1.3
-----------

Run 49 built the views of release 1.3 with ``make handoff`` from the
metal-only ECO's database of commit 99feadb (``HANDOFF_STAGE`` is
``metal_eco``), as part of ``make signoff``. The layout view, the netlist
and the timing views are written from the spliced DEF, which OpenROAD and
the layout tool read alike. ``scripts/lef_notch.py`` cut 177 obstructions
back to the L and removed 20. The netlist, the Liberty models and
``vt_counts.txt`` carry RVT 82,120, LVT 12,224 and SLVT 2,949 of 97,293
cells (84.4 %, 12.6 % and 3.0 %), the 2,704 spare cells among them. Sizes
and the first 16 hex digits of each SHA-256 were read in run 49's build
folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``bluebottle_pucch.gds``
     - 161,153,794
     - e86c1b282fcae4f6
   * - ``bluebottle_pucch.lef``
     - 2,958,356
     - 5ae3f5d0f7eb750c
   * - ``bluebottle_pucch.v``
     - 13,168,137
     - 7c3d03ce014ab53e
   * - ``bluebottle_pucch.spef``
     - 165,838,656
     - a80ca35d798c6147
   * - ``bluebottle_pucch_slow.lib``
     - 311,097
     - 2fa47f0a81ecd2d7
   * - ``bluebottle_pucch_fast.lib``
     - 310,115
     - d50f1339bad75ed2
   * - ``bluebottle_pucch_func.sdc``
     - 218,008
     - 5574f27cb30c1483
   * - ``bluebottle_pucch_scan_shift.sdc``
     - 2,945,446
     - 9844bc101eca01e8
   * - ``vt_counts.txt``
     - 293
     - c1cc3e158ee84912

No chip-level run has read these views either.

Release 1.4
-----------

Run 50 built the views of release 1.4 with ``make handoff`` from the
routed block's final database (``HANDOFF_STAGE`` is ``final``), in the
build of the clean checkout of 3cdb33c, as part of ``make signoff`` on
aa87c51. The block holds no ECO. ``scripts/lef_notch.py`` cut 199
obstructions back to the L and removed 21. The netlist, the Liberty
models and ``vt_counts.txt`` carry RVT 79,515, LVT 11,953 and SLVT 4,629
of 96,097 cells (82.7 %, 12.4 % and 4.8 %), the 2,756 spare cells among
them. Sizes and the first 16 hex digits of each SHA-256 were read in run
50's build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``bluebottle_pucch.gds``
     - 162,163,488
     - e1856dbe07e4d815
   * - ``bluebottle_pucch.lef``
     - 3,054,467
     - 148cca0cbe701689
   * - ``bluebottle_pucch.v``
     - 13,071,547
     - 6cadac6487c81934
   * - ``bluebottle_pucch.spef``
     - 167,389,183
     - 50e4cfbf942b6130
   * - ``bluebottle_pucch_slow.lib``
     - 311,125
     - aad7ce2d9e401c53
   * - ``bluebottle_pucch_fast.lib``
     - 310,345
     - f305a53da5fdda30
   * - ``bluebottle_pucch_func.sdc``
     - 228,328
     - 2ccfe3d72954c772
   * - ``bluebottle_pucch_scan_shift.sdc``
     - 2,956,080
     - 64d5c9811e8e9a67
   * - ``vt_counts.txt``
     - 289
     - 9a9bd1da9e55210b

No chip-level run has read these views either.
