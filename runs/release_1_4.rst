Release 1.4
===========

Release 1.4 makes a change of the APB crossing that the layout of release
1.3 could not take as a metal-only ECO, so the block was laid out again
from synthesis. The RTL changes in ``control_registers`` alone, the
outline, the floorplan scripts, the spare set's rules and the flow's
margins and aims are those of release 1.3, and the layout holds no ECO.

Cause and fix
-------------

A core reset cleared ``acknowledge``, ``response_error`` and
``response_read_data`` on one ``clk`` edge. When the acknowledge was
already in the APB side's synchronizer, the APB side took the cleared
response on its next ``pclk`` edge, so a ``HW_CONFIG`` read ended with
``apb_pslverr`` 0 and ``apb_prdata`` 0, and a refused ``SLOT_CONFIG``
write ended as done. With a 60-cycle reset this happened wherever the
reset took effect 11 to 30 ``clk`` cycles before the access ended. The
clearing edge was also asynchronous to the ``pclk`` edge at which the 33
response flops are sampled.

The core now holds a raised acknowledge and its response through the
reset, and its wait-low state drops a held acknowledge once it sees the
request low (commit 3cdb33c). The response therefore never changes while
the acknowledge is high, which is the premise of the crossing's qualified
scheme in the sign-off configuration. Where the core answered an access
before the reset, the access ends with that answer, and that is possible
only when the reset took effect in the last four ``pclk`` cycles of the
access, as the interface note now states. Since the block was laid out
again, release 1.3's descriptor rule (a high half with no low half since
the last commit or core reset is refused) moved from the ECO into the RTL,
with ``staging_valid`` on the unit's gated clock.

The access bench (verification note, section Access bench) fails on the
RTL before the change and passes after it::

    BENCH FAIL HW_CONFIG read with a 60-cycle core reset at k=27 (effect 29.2 ns, end 89.2 ns) ended at 60.0 ns with pslverr 0 prdata 00000000
    core_reset HW_CONFIG read: 264 trials, 39 error, 225 normal
    core_reset SLOT_CONFIG write: 264 trials, 189 error after the reset, 75 refused undisturbed

The locked bench's ``registers`` and ``resets`` runs pass on the new RTL.
Its short-reset sweep across an ``ARM`` now gives B from the reset taking
effect about 19 ns after ``apb_psel`` on, within the last four ``pclk``
cycles of the 52 ns write, for one cycle::

    AAAAAaAAAAAAAARrRRRBBBBBBbBBBBBBBBBbBBBBBBBBBbBBBBBBBBBbBBB

Runs
----

Run 50 built the flow from synthesis to GDS in a clean checkout of
3cdb33c (18 minutes), then, with the checkout moved to aa87c51, whose
further commits change no input of a flow stage, ``make signoff
SIGNOFF_FLAGS=--release``. make rebuilt no flow stage, since every
stage's inputs had the same content, and built the hand-off views. The checks beside sign-off passed, the access
bench passed on the RTL and failed on the old copy, and sign-off ran 28
checks, of which 27 passed and one failed, in 59 minutes::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 6652, recorded as 6650 (within 0.02)
    SIGNOFF FAIL bluebottle_pucch (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two more excepted endpoints come with the RTL change, which adds a
register, and the other 16 figures lay within the record's bounds of
release 1.3's (2 %, and 2 % of the period for a slack). Run 51 renewed
every recorded figure from the same build with ``--record`` on the checks that
make them (bench, size, placement, routing, power, slack, exceptions,
constrained and sdc), and run 52 repeated the whole sign-off with the
release bars on the committed record.

Run 52 ran ``make signoff SIGNOFF_FLAGS=--release`` again in the same
checkout, moved to 735558f, which adds the renewed record. make rebuilt
nothing before sign-off, the access bench and the checks beside sign-off
passed again, and sign-off ended in 56 minutes with the same slack items
as run 50, every one equal::

    PASS  crossings    12 of 12 items passed, 456 s
    PASS  slack        36 of 36 items passed, 1785 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bluebottle_pucch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that checkout, which has no
locked copy beside it; ``signoff lock`` in the working checkout passed.
``make slack-items`` then found 16 of the 36 items under release 1.2's,
and ``make correlation`` passed.

Before and after
----------------

Release 1.3's base is run 49's, release 1.4 is run 50's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 base (run 49)
     - Release 1.4 (run 50)
   * - cells at synthesis (sign-off)
     - 85,892
     - 84,318
   * - cells without taps and fillers
     - 97,293 (2,704 spares)
     - 96,097 (2,756 spares)
   * - spare groups, area, farthest cell
     - 104, 2.35 %, 23.5 um
     - 106, 2.40 %, 22.1 um
   * - cell area, utilization of the L (cells and macros)
     - 14,425 um2, 57.7 %
     - 14,307 um2, 57.5 %
   * - global-route overflow
     - 13 edges, all with free tracks
     - 18 edges, all with free tracks
   * - wire length
     - 610,644 um
     - 618,900 um
   * - static drop, VDD and VSS
     - 1.50 %, 0.98 %
     - 1.51 %, 1.00 %
   * - power at TT, sign-off's workload
     - 44.54 mW
     - 44.42 mW
   * - standard-cell leakage at SS, TT, FF
     - 426.9, 51.12, 32.21 uW
     - 546.3, 71.56, 45.33 uW
   * - RVT, LVT, SLVT
     - 84.4 %, 12.6 %, 3.0 %
     - 82.7 %, 12.4 %, 4.8 %
   * - hold cells (repair and ECO)
     - 4,195 (3,872 and 323)
     - 4,457 (4,275 and 182)
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.7 %, 97.4 %
     - 98.7 %, 97.4 %

The new netlist places differently. Before the leakage recovery the
worst setup at SS read 16.0 ps in the flow (15.98 ps, against the setup
repair's 20 ps aim), on the de-precoder's read-out sweep address, whose
gates were already SLVT. The recovery's setup-item step brought it to
37.0 ps by keeping 4,629 cells SLVT, about 1,700 more than in run 49, which
is where the extra leakage comes from (305.7 uW of the 546.3 at SS is in
SLVT cells). Sign-off reads its worst setup at SS, 34.1 ps, on another
path, from ``re_tvalid`` to the slot state in ``control_registers``, which
the flow reads 8.2 ps better.

Every slack item of sign-off against release 1.2's bars (run 44) and
release 1.3's base (run 49):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (ps)
     - Release 1.3 base (ps)
     - Release 1.4 (ps)
   * - ``setup/func/SS``
     - 43.99
     - 46.91
     - 34.13 (under)
   * - ``output_setup/func/SS``
     - 189.59
     - 191.79
     - 219.50
   * - ``hold/func/SS``
     - 33.09
     - 34.92
     - 33.84
   * - ``output_hold/func/SS``
     - 171.63
     - 164.89
     - 126.13 (under)
   * - ``pulse_width/func/SS``
     - 416.21
     - 415.04
     - 416.61
   * - ``min_period/func/SS``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/func/TT``
     - 201.48
     - 213.03
     - 196.73 (under)
   * - ``output_setup/func/TT``
     - 277.69
     - 275.10
     - 285.69
   * - ``hold/func/TT``
     - 22.22
     - 22.44
     - 22.83
   * - ``output_hold/func/TT``
     - 112.81
     - 107.47
     - 81.77 (under)
   * - ``pulse_width/func/TT``
     - 445.86
     - 445.28
     - 446.59
   * - ``min_period/func/TT``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/func/FF``
     - 256.61
     - 265.56
     - 251.86 (under)
   * - ``output_setup/func/FF``
     - 323.08
     - 317.85
     - 322.98 (under)
   * - ``hold/func/FF``
     - 11.54
     - 10.36
     - 12.39
   * - ``output_hold/func/FF``
     - 77.51
     - 74.92
     - 55.99 (under)
   * - ``pulse_width/func/FF``
     - 460.18
     - 461.18
     - 458.87 (under)
   * - ``min_period/func/FF``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/scan_shift/SS``
     - 722.84
     - 729.63
     - 688.27 (under)
   * - ``output_setup/scan_shift/SS``
     - 5561.60
     - 5571.60
     - 5563.60
   * - ``hold/scan_shift/SS``
     - 33.09
     - 34.92
     - 33.84
   * - ``output_hold/scan_shift/SS``
     - 171.63
     - 164.89
     - 126.13 (under)
   * - ``pulse_width/scan_shift/SS``
     - 4916.20
     - 4915.00
     - 4916.60
   * - ``min_period/scan_shift/SS``
     - 9843.00
     - 9843.00
     - 9843.00
   * - ``setup/scan_shift/TT``
     - 816.35
     - 822.01
     - 797.92 (under)
   * - ``output_setup/scan_shift/TT``
     - 5688.10
     - 5698.50
     - 5688.80
   * - ``hold/scan_shift/TT``
     - 22.22
     - 22.44
     - 22.83
   * - ``output_hold/scan_shift/TT``
     - 112.81
     - 107.47
     - 81.77 (under)
   * - ``pulse_width/scan_shift/TT``
     - 4945.90
     - 4945.30
     - 4946.60
   * - ``min_period/scan_shift/TT``
     - 9843.00
     - 9843.00
     - 9843.00
   * - ``setup/scan_shift/FF``
     - 864.91
     - 868.54
     - 856.35 (under)
   * - ``output_setup/scan_shift/FF``
     - 5761.00
     - 5769.20
     - 5744.80 (under)
   * - ``hold/scan_shift/FF``
     - 11.54
     - 10.36
     - 12.39
   * - ``output_hold/scan_shift/FF``
     - 77.51
     - 74.92
     - 55.99 (under)
   * - ``pulse_width/scan_shift/FF``
     - 4960.20
     - 4961.20
     - 4958.90 (under)
   * - ``min_period/scan_shift/FF``
     - 9843.00
     - 9843.00
     - 9843.00

16 of the 36 items are under release 1.2's (and 19 under release 1.3's
base), against 14 in run 49. The FF hold item, under its bar in run 49,
is above it again. The paths are in ``runs/slack_items_run50.csv``.

* Setup, 6 items. The worst functional setup path at SS runs from
  ``re_tvalid`` (400 ps input budget) through the stream flag's
  next-state logic to the slot state, and the flow's setup repair reads
  it 8.2 ps better than sign-off. At TT and FF and in shift mode the items
  lie 4.8 to 34.6 ps under, on other paths.
* Output hold, 6 items, 21.5 to 45.5 ps under, on ``llr_tuser[1]``. The
  hold ECO left four LLR output ports (``llr_tuser[1]``, ``[5]``, ``[9]``
  and ``llr_tlast``) without a delay cell because one would have taken
  the port's output setup under release 1.2's output setup item plus
  2 ps (187.1 ps against 191.6 ps for ``llr_tuser[1]``). A port's setup
  and hold share one budget, and the rule keeps setup.
* Output setup at FF, 2 items, 0.1 and 16.2 ps under, and pulse width at
  FF, 2 items, 1.3 ps under.

``make correlation`` passes on run 50: the flow's 20 worst endpoints of
each mode, corner and side agree with sign-off's within 8.2 ps, and at FF
hold within 0.1 ps, so the correlation miss of run 49 is gone.

Hand-off
--------

``make handoff`` built the views from run 50's final database
(``HANDOFF_STAGE`` is now ``final``), and ``make picture`` redrew
``doc/layout.png`` from it. ``runs/handoff_views.rst`` lists them.

What was not run
----------------

* The metal-only ECO of release 1.3, its hook-net proof, timing and
  sign-off configuration are outside the build. They run from commit
  31a5f91 and were not run again.
* The layout at ``ANTENNA_LANES`` = 2 was not built.
* Releases 1.3 and earlier were not rebuilt.
