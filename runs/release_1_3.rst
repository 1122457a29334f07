Release 1.3
===========

Release 1.3 is release 1.2's design, RTL frozen at fbb3ab2 and outline
unchanged, with 104 groups of spare cells in the layout and one functional
change made on them as a metal-only ECO. Run 49 is its release run: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 99feadb, with the
build folder a link to an empty folder under ``/var/cache``. It rebuilt
the base from synthesis to GDS, the metal-only ECO on it, the ECO's timing
and bench, and the hand-off views from the ECO's database, ran the checks
beside sign-off, and then started the base's and the ECO's sign-off runs
side by side with seven cores each. The base's ended in SIGNOFF PASS (28
checks passed, record 17 of 17) after 106 minutes in all, about 50 of them
before sign-off started. The ECO's was stopped by the kernel for want of
memory after its design check, because two whole runs do not fit in the
machine's 48 GB together. It was run again alone in the same build folder
with the same command and twelve cores, and ended in SIGNOFF PASS (29 checks, record 17 of 17).
Commit 31a5f91, the release commit, makes ``make signoff`` run the two
one after the other and differs from 99feadb in nothing else. The lock
check had nothing to compare in that checkout, since no locked copy lies
beside it there; ``signoff lock`` in the working checkout passed.

Spare set
---------

The groups were placed after the first global placement of run 45 and
stand the same in every later run, since the flow repeats exactly. Each
holds 26 cells, 11.50 um of one row:

.. list-table::
   :header-rows: 1

   * - Cell
     - RVT
     - LVT
     - In the block
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
     - 312 each
   * - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OAI22x1``, ``AO32x1``,
       ``XOR2x1``, ``BUFx4f``
     - 1 each
     - 1 each
     - 208 each
   * - ``SDFHx1``
     - 2
     - 0
     - 208
   * - ``TIELOx1``
     - 1
     - 0
     - 104

In all 2,080 RVT and 624 LVT cells. 80 groups stand on the 22 um grid (32
grid points fell in macros or keep-outs and were dropped), 3 around the
control registers, 2 around the descriptor lookup, 2 around the slot
sequencer, and 17 where the macros left cells more than 22 um from a group.
68 groups lie in the bottom arm and 36 in the west column. They take
323 um2, 2.35 % of the standard-cell area, and about 17.8 uW of leakage at
SS, 1.75 uW at TT and 0.98 uW at FF by their Liberty tables. The farthest
placed cell is 23.5 um from a group (Manhattan, centre to centre). The
floorplan note derives the pitch and keeps the rules, ``spare_groups.txt``
beside the placed design lists every group, and ``doc/layout.png`` marks
them.

Before and after
----------------

Release 1.2 is run 44, the base with spares is run 49's base, and the ECO
is run 49's ECO, which moves no cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 44)
     - Release 1.3 (run 49)
   * - cells without taps and fillers
     - 94,004
     - 97,293 (2,704 spares)
   * - cell area, utilization of the L (cells and macros)
     - 14,004 um2, 56.9 %
     - 14,425 um2, 57.7 %
   * - global-route overflow
     - 12 edges, all with free tracks
     - 13 edges, all with free tracks
   * - static drop, VDD and VSS
     - 1.48 %, 0.97 %
     - 1.50 %, 0.98 %
   * - power at TT, sign-off's workload
     - 43.65 mW
     - 44.54 mW
   * - standard-cell leakage at SS, TT, FF
     - 414.1, 50.44, 31.94 uW
     - 426.9, 51.12, 32.21 uW
   * - RVT, LVT, SLVT
     - 83.8 %, 12.8 %, 3.3 %
     - 84.4 %, 12.6 %, 3.0 %
   * - hold cells (repair and ECO)
     - 3,821 (3,514 and 307)
     - 4,195 (3,872 and 323)

The 374 more hold cells are mostly the scan hops into the 208 spare flops,
which hold repair pads like any other. Every slack item of sign-off, base
against release 1.2 and ECO against base:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (ps)
     - Base (ps)
     - ECO (ps)
   * - ``setup/func/SS``
     - 43.99
     - 46.91
     - 46.91
   * - ``output_setup/func/SS``
     - 189.59
     - 191.79
     - 191.86
   * - ``hold/func/SS``
     - 33.09
     - 34.92
     - 34.92
   * - ``output_hold/func/SS``
     - 171.63
     - 164.89 (under)
     - 164.96
   * - ``pulse_width/func/SS``
     - 416.21
     - 415.04 (under)
     - 415.04
   * - ``min_period/func/SS``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/func/TT``
     - 201.48
     - 213.03
     - 213.04
   * - ``output_setup/func/TT``
     - 277.69
     - 275.10 (under)
     - 275.09 (under the base)
   * - ``hold/func/TT``
     - 22.22
     - 22.44
     - 22.45
   * - ``output_hold/func/TT``
     - 112.81
     - 107.47 (under)
     - 107.46 (under the base)
   * - ``pulse_width/func/TT``
     - 445.86
     - 445.28 (under)
     - 445.28
   * - ``min_period/func/TT``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/func/FF``
     - 256.61
     - 265.56
     - 265.56
   * - ``output_setup/func/FF``
     - 323.08
     - 317.85 (under)
     - 317.86
   * - ``hold/func/FF``
     - 11.54
     - 10.36 (under)
     - 10.36
   * - ``output_hold/func/FF``
     - 77.51
     - 74.92 (under)
     - 74.92
   * - ``pulse_width/func/FF``
     - 460.18
     - 461.18
     - 461.18
   * - ``min_period/func/FF``
     - 843.00
     - 843.00
     - 843.00
   * - ``setup/scan_shift/SS``
     - 722.84
     - 729.63
     - 729.52 (under the base)
   * - ``output_setup/scan_shift/SS``
     - 5561.60
     - 5571.60
     - 5571.60
   * - ``hold/scan_shift/SS``
     - 33.09
     - 34.92
     - 34.92
   * - ``output_hold/scan_shift/SS``
     - 171.63
     - 164.89 (under)
     - 164.96
   * - ``pulse_width/scan_shift/SS``
     - 4916.20
     - 4915.00 (under)
     - 4915.00
   * - ``min_period/scan_shift/SS``
     - 9843.00
     - 9843.00
     - 9843.00
   * - ``setup/scan_shift/TT``
     - 816.35
     - 822.01
     - 821.93 (under the base)
   * - ``output_setup/scan_shift/TT``
     - 5688.10
     - 5698.50
     - 5698.50
   * - ``hold/scan_shift/TT``
     - 22.22
     - 22.44
     - 22.45
   * - ``output_hold/scan_shift/TT``
     - 112.81
     - 107.47 (under)
     - 107.46 (under the base)
   * - ``pulse_width/scan_shift/TT``
     - 4945.90
     - 4945.30 (under)
     - 4945.30
   * - ``min_period/scan_shift/TT``
     - 9843.00
     - 9843.00
     - 9843.00
   * - ``setup/scan_shift/FF``
     - 864.91
     - 868.54
     - 868.48 (under the base)
   * - ``output_setup/scan_shift/FF``
     - 5761.00
     - 5769.20
     - 5768.90 (under the base)
   * - ``hold/scan_shift/FF``
     - 11.54
     - 10.36 (under)
     - 10.36
   * - ``output_hold/scan_shift/FF``
     - 77.51
     - 74.92 (under)
     - 74.92
   * - ``pulse_width/scan_shift/FF``
     - 4960.20
     - 4961.20
     - 4961.20
   * - ``min_period/scan_shift/FF``
     - 9843.00
     - 9843.00
     - 9843.00

The paths of each item are in ``runs/slack_items_run49.csv`` (base) and
``runs/slack_items_run49_eco.csv`` (ECO), written by
``scripts/slack_items.py`` from the two reports. The ECO's seven items
under the base's, by 0.01 to 0.30 ps, lie near the control registers or
are output items whose port budgets follow the tree's mean arrival, and
move with the load and coupling of the 13 rerouted nets.

The ECO
-------

``make eco-nets`` found the hook signals of the base RTL on the routed
netlist of the base, each on a net of its own, and proved them equal to
the RTL's signals with probe ports on both sides (the proof with a probe
moved to the driver's input fails, as it must):

.. list-table::
   :header-rows: 1

   * - Signal
     - Net
     - Polarity
     - Use in the patch
   * - ``decode_error``
     - ``_058094_``
     - inverted
     - its one load moves to the new error net
   * - ``decode_commit``
     - ``_057917_``
     - as is
     - its two loads move to the gated commit
   * - ``decode_staging``
     - ``_058123_``
     - as is
     - sets ``staging_valid``
   * - ``sram_write_enable``
     - ``_071895_``
     - inverted
     - clears ``staging_valid``
   * - ``reset``
     - ``net4085``
     - inverted
     - clears ``staging_valid``

The patch took the two spare groups nearest to the patched pins,
``spare_086`` (14.3 um) for the register and its next state and
``spare_062`` (23.2 um) for the commit and error gates: ``spare_086_flop0``
(``staging_valid``, its ``QN`` the complement), ``spare_086_invx2_r0``,
``spare_086_ao32x1_r0``, ``spare_062_and2x2_r0``, ``spare_062_nand2x1_r0``
and ``spare_062_and2x2_l0``. It rewired 13 nets: the six above and the
flop's ``QN`` net, which gain or lose loads, the five new nets, and the
two groups' tie nets, which lose the used inputs. In the scratch session
101,439 nets were held as special wiring shape for shape and the 13 nets
were routed with no violation in about a minute. Their wiring changed on
M2 to M5 and on the cuts between M1 and M5 (M5 only lost two segments of
``_058094_``). M1, M6 to M9 and their cuts, every cell, the clock tree and
every other net are as the base left them.

Sign-off's frozen check compared the ECO's DEF with the base's routed DEF
and found no change in placement, base layers (the same cells in the same
places, fill too), clock tree, ports, pins, pin order or outline. Its
figures, held by the ECO's own goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 49
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
     - 0 each
   * - ``nets_rerouted``
     - 13
     - at most 16

The paths through the six spares keep at least 92.1 ps of setup at SS
(the gated commit into the access state) and 58.7 ps of hold at FF (into
``staging_valid``), over the flow's 20 and 15 ps margins, in both modes
(``make eco-timing``).

The first ECO on run 46's base took one group for the whole patch and
unrouted every changed net. Its scratch route left 12 violations, shorts
on M2 over the group's row and on M3 in the column east of the grid banks
where the control registers sit, and the next four groups in turn left
16, 33, 47 and 24; the sixth routed. Sign-off read 3 shorts in the spliced
layout of the first try (its LVS), which the scratch session had reported
and the flow had not stopped on. The scratch session now fails on any
violation left, the gates are split over two groups, and the nets that
only gain a load keep their wiring as the router's start. The nearest
pair then routed at once.

Runs before the release run
---------------------------


Run 45 was the first whole flow with the spare set and the aims of R35
(commit cbf2165). The spares cost nothing at placement: the worst setup
after placement was 31.7 ps at SS and the tree and repair stages closed as
before. The hold ECO's targets, now run 44's items with their guards,
padded every output port under 172.3 ps of hold at SS with one delay cell,
without looking at the port's setup. On ``llr_tvalid``, whose path comes
from the core reset synchronizer through the reset tree, the cell took
about 100 ps of setup at SS, and the recovery's setup-item step could only
bring it back to 139.2 ps against run 44's 189.6 ps::

    restore func_slow  llr_tvalid at 139.22 ps, under its target of 191.59 ps with no cell left to swap on its path

The ECO now keeps a port's delay cell only while the port's setup at every
corner stays on run 44's output setup item with the recovery's 2 ps guard
(commit 42f2fbc). The metal-only ECO ran end to end on run 45's database:
one group, six spares, twelve nets routed again in a scratch session in
about a minute, no router violation.

Run 46 is the flow of commit 42f2fbc. The ECO left ten ports unpadded,
among them ``scan_out[13]``, ``re_tready`` and ``llr_tvalid``::

    ECO leaves port llr_tvalid: hold 165.127929 at slow, a delay cell would leave setup 55.7 at slow under 191.6

The recovery then ended at 186.8 ps of output setup at SS. Output hold
stayed under run 44's items at every corner (118.7, 76.9 and 53.3 ps in
the flow, against 171.6, 112.8 and 77.5 ps), because the ports whose setup
and hold share one budget cannot take a cell for one without losing the
other. The FF hold item was 10.38 ps against 11.55 ps, on bank 1's write
data bit 52, which the ECO had not found under its 13.1 ps target at
routing.

Run 47 tried a wider window (10 ps over the target, against 5) for the
other loads of a padded net, on the idea that the bank 1 pin had lost its
hold when the same bit was padded at banks 2 and 3. It ran the whole flow
again from synthesis in a build folder of its own and gave a routed DEF
identical to run 46's, byte for byte. So the window does not reach that
pin, which lies behind a hold cell of its own, and the flow repeats exactly
from its committed files. The setting went back to 5 ps.

The ECO on run 46's base went through three tries, recorded in the ECO
section above: one group and every changed net unrouted (12 shorts left,
which sign-off's LVS of the spliced layout read as 3 shorts between nets),
the next five groups in turn (the sixth routed), and two groups with the
gaining nets' wiring kept (clean at the nearest pair). Sign-off of that
ECO with its own configuration ended in SIGNOFF PASS (29 checks) and wrote
the ECO's figures to the record, and the base's cell area and power were
recorded from run 46 with ``--record`` on the placement and power checks.

Run 48 started the release run from a clean checkout of 17b2db9. The flow
and the checks beside sign-off passed in 15 minutes, and make then stopped
at "no rule to make target 'metal-eco'": rewriting the sign-off target to
run both configurations side by side had dropped the ECO's rules from the
Makefile. Commit 99feadb restores them.
