De-precoder engine for release 1.2
==================================

At release 1.1 the de-precoder was 37,181 cells at L = 1, synthesized alone,
against the 12,000 planned, and held 38 % of the block's cells. Its
five-lane butterfly with three twiddle multipliers (18,880 cells) and its
35-sample register file with crossbars (9,590) were the cause. Release 1.2
replaces the engine at L = 1 and keeps the ports, the two 128x64 macros, the
intake's ring layout and the arithmetic of the bit-exact model. L = 2 keeps
the bank engine of release 1.1 unchanged.

Budget and prices
-----------------

We split the 12,000 cells over the whole unit and priced the parts that
decide it by trial synthesis, each in a wrapper with registered inputs and
outputs, under the flow's synthesis policy (registers kept, three Vt
flavors, 1,000 ps with 30 ps of setup uncertainty). The wrappers lived in a
scratch folder and are not kept. Their input and output flops are taken off
in the last column.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Cells priced
     - Cells without wrapper flops
   * - one twiddle lane with its table, three real products
     - 2,000
     - 4,262
     - 4,185
   * - the twiddle table alone
     -
     - 1,192
     - 1,149
   * - radix-2/3/4/5 butterfly at full width, one a cycle
     - 3,000
     - 8,895
     - 8,567
   * - radix-5 constant products alone (four per component)
     -
     - 2,362
     - 1,832
   * - radix-3 constant products alone
     -
     - 931
     - 719
   * - pairing buffer (five-word collector, hold register, eight-word write
       buffer)
     - 1,500
     - 6,890
     - 6,219
   * - output scale, I and Q
     - in the read-out
     - 1,422
     - 1,342
   * - sequencers
     - 1,000
     - not priced
     -
   * - intake, records, gain mean, bypass and order FIFOs
     - 2,500
     - 3,995 at release 1.1
     -
   * - read-out, despreading and output FIFO
     - 1,500
     - 3,811 at release 1.1
     -
   * - top: arbitration, output merge, clock gate
     - 500
     - about 900 at release 1.1
     -

One twiddle lane and the butterfly alone come to about 12,700 cells, more
than the whole budget, before any buffer, sequencer, intake or read-out. A
timed table costs 1,150 cells, where the old datapath's tables cost 804
each between other logic. The 12,000 cells cannot be reached with this
arithmetic at full width and one rounding per butterfly, pipelined for
1.0 GHz.

Engine
------

The sweep engine runs each butterfly stage of a symbol as one sweep through
the ring, in place, with groups of two to five words. Two twiddle lanes (one
per half of a word) let every sweep take one word a cycle, and one
radix-2/3/4/5 butterfly fires twice a group, so it yields up to ten outputs
a group and at least two a cycle. A 16-word write buffer absorbs the cycles
that the intake's writes take. The last sweep pairs the outputs of two rows
in a word, so the read-out reads subcarrier order through a new address
map. The unit note gives the sweeps, the datapath and the cycle table.

The cycle model was rewritten for the engine before its RTL. At L = 1 every
size and format 4 takes 4.00 N cycles a symbol at the combiner's pace, with
the intake's writes and the read-out's reads served first:

.. list-table:: Cycles a symbol and latency at L = 1, cycle model
   :header-rows: 1

   * - M
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
     - 12
     - 15
     - 16
   * - cycles / N, sweep engine
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - latency, sweep engine
     - 73
     - 109
     - 170
     - 193
     - 239
     - 334
     - 385
     - 519
     - 770
     - 705
     - 806
     - 889
   * - latency, release 1.1
     - 68
     - 120
     - 336
     - 232
     - 298
     - 501
     - 586
     - 1,189
     - 1,031
     - 819
     - 927
     - 896

Format 4 takes 48 cycles a symbol with a latency of 73 cycles at SF = 2 and
4 (75 and 74 in release 1.1). Six M = 16 symbols followed by small users
(``back_to_back``) stall the combiner 656 cycles, against 695.

The locked bench fails a workload slot more than 5 % over the figure in its
vectors. Those figures are the schedule of release 1.0's engine, and the
vector generator keeps them by running that engine's cycle model, which
stays in the model for L = 2. The sweep engine's slot figures and the RTL's
measured cycles stay under them:

.. list-table:: Workload slots at L = 1
   :header-rows: 1

   * - Slot
     - Figure in the locked vectors
     - Bound (105 %)
     - Sweep engine, model
     - Sweep engine, RTL
     - Release 1.1, RTL
   * - 0, mixed
     - 6,848
     - 7,190
     - 6,636
     - 6,855
     - 7,048
   * - 1, M = 16 first
     - 8,940
     - 9,387
     - 8,933
     - 9,186
     - 9,198
   * - 2, M = 10 last
     - 8,098
     - 8,502
     - 7,807
     - 7,948
     - 8,163
   * - 3, 128 users
     - 5,646
     - 5,928
     - 5,646
     - 5,670
     - 5,670

The RTL figures come from the locked bench's ``workload`` run in sign-off's
bench check on commit 1589ac0 (29,659 cycles in all, sustained rate 109.6).
A model test holds every slot of every bench run under its bound.

At L = 2 the bank engine and its cycle table are those of release 1.1, and
the unit bench runs every case at sample interval 2 against the model, so no
size takes more cycles than in release 1.1. Its one miss, M = 15 at 2.07 N,
stays.

Routes tried against the 12,000 cells
-------------------------------------

1. The sweep engine as built, with two twiddle lanes: 32,361 cells at L = 1
   with registers kept (commit fbb3ab2), against 41,601 for release 1.1's
   unit under the same script. The lanes and the butterfly take 16,000 of
   them, the sequencer, collector, hold register and write buffer 8,000,
   and the intake and read-out 8,000.
2. One twiddle lane for both halves of a word, which saves about 4,300
   cells. We ran a variant of the cycle model (kept out of the repository)
   in which a twiddled sweep reads a word at most every second cycle.
   It misses 4 N at M = 12, 15 and 16 (4.35, 4.61 and 5.05 N), and the
   workload slots take 7,377, 10,325, 9,196 and 5,646 cycles, over the
   bounds of slots 0, 1 and 2. In pass two the halves of a word always need
   different twiddles (n2 k1 against (n2 + 1) k1), so one table cannot
   serve both.
3. A write buffer of 12 words instead of 16, which saves 834 cells. Slot 1
   then takes 9,048 cycles in the model, 108 over the figure in the locked
   vectors, and the RTL has run up to 253 cycles over the model on that
   slot, which would leave less than 90 cycles under the bound. We kept 16.

The unit therefore stays 2.7 times over the 12,000 cells, and the plan's
size is corrected to the measured count. The first item of the pending list
carries the figure.

Checks
------

* The sweeps were replayed on the bit-exact model's arithmetic and match
  its inverse DFT for every M, with random, full-scale and saturating
  inputs; this is now a model test.
* The unit bench passes at L = 1, at L = 2 and with two banks at L = 2:
  every case bit-exact, every timing check at no difference from the cycle
  model at the sample interval of each L, the reset in the middle of
  ``back_to_back`` and the run at one sample a cycle included.
* Sign-off's lock, design, bench, coverage and mutant checks passed on
  commit 1589ac0. Coverage then read 97.996 % of lines and 95.882 % of
  branches, under release 1.1's 98.1 % and 96.0 %, because the sweep
  engine has fewer lines than the bank engine while the twiddle table's 28
  unvisited entries stayed. No exponent of the inverse DFT reaches those
  entries (the model test that now holds the table to the reachable ones
  computes them), so they were taken out in fbb3ab2. In the release run
  (run 44) coverage read 98.745 % of lines and 97.400 % of branches.
* The L = 2 build ran through the locked top bench: sign-off's design and
  bench checks on a copy of release 1.2's checkout (commit b16c437) with the
  top's ``ANTENNA_LANES`` default set to 2. All 14 items passed, and the
  ``workload`` run took 4,144, 5,215, 4,447 and 4,379 cycles (18,185 in
  all, a sustained rate of 89.3 % of one RE every 2 cycles). The same run
  on a copy of release 1.1 (commit 9fd2817) gave the same cycles, as it
  should with the bank engine unchanged at L = 2. The rate goal of 100 is
  the specification's at L = 1, the build that is signed off; at L = 2 the
  bench does not hold the slots to the schedule model.
