Combiner
========

The combiner turns each user's data REs into one modulation symbol and one
gain per RE by MMSE combining of the four antennas. It takes a user from the
channel estimator once the user's estimates are in the estimate SRAM, reads the
user's data REs from the grid in time then subcarrier order, and streams the
combined samples to the de-precoder. At the start of every user it pushes a
context record to the demapper.

For every data PRB of every data symbol we compute one set of weights:

* ``D = 1 + sum_a |H_a|^2 / noise_a``
* ``w_a = H_a / noise_a / D``

and for every data RE of that PRB:

* ``s = sum_a conj(w_a) * y_a`` at unit magnitude 2^12
* gain ``g = D`` in U12.4

With ``y_a = H_a x`` and no noise the result is ``s = x (D - 1) / D``, the
usual MMSE bias.

Structure
---------

The unit has three parts, all on one gated clock.

* Intake (``combiner.sv``). It accepts a handoff, queues the context record,
  and turns the four noise values into reciprocals. A walker then issues one
  weight job per data PRB-symbol into one of four weight slots.
* Weight engine (``combiner_weights.sv``). It reads the PRB's two estimate
  words, computes ``D``, its reciprocal and the four weights, and writes them
  with the gain and output shift into the job's slot. The reciprocal unit
  (``reciprocal.sv``) is shared between noise values and denominators. The
  engine has four multipliers, two of which serve both of its phases.
* Stream (``combiner_stream.sv``). It reads the grid pairs of the oldest ready
  slot, queues the data REs, and combines ``ANTENNA_LANES`` antennas a cycle
  through four 16x16 multipliers per lane.

Every multiply is split into two partial products over two register stages
(``combiner_multiplier.sv``), and the accumulate has a stage of its own.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - core clock, synchronous active-high reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gate
   * - ``slot_number``
     - in
     - 8
     - sampled into the context record when a handoff is accepted
   * - ``handoff_valid``, ``handoff_ready``
     - in, out
     - 1
     - one user; ready is low in reset, while the previous user is still in
       intake, and while three contexts wait for the demapper
   * - ``handoff_user``, ``handoff_descriptor``
     - in
     - 7, 128
     - user index and ``descriptor_t``
   * - ``handoff_estimate_base``
     - in
     - 7
     - first estimate word of the user in the ring
   * - ``handoff_noise``
     - in
     - 4 x 32
     - noise per antenna, unsigned, received units squared
   * - ``estimate_read_valid``, ``estimate_read_address``
     - out
     - 1, 7
     - estimate SRAM read, always granted
   * - ``estimate_read_data``
     - in
     - 64
     - the cycle after the read
   * - ``estimate_release``, ``estimate_release_words``
     - out
     - 1, 7
     - pulse once a user's last estimate word has been read, with the
       user's word count ``2 M`` or ``4 M`` with hopping
   * - ``grid_read_valid``, ``grid_read_ready``, ``grid_read_pair``
     - out, in, out
     - 1, 1, 10
     - grid pair request
   * - ``grid_data_valid``, ``grid_data``
     - in
     - 1, 256
     - exactly two cycles after the transfer
   * - ``sample_valid``, ``sample_ready``
     - out, in
     - 1
     - sample stream to the de-precoder
   * - ``sample_i``, ``sample_q``
     - out
     - 16
     - combined symbol, signed, unit magnitude 2^12
   * - ``sample_gain``
     - out
     - 16
     - unsigned U12.4, saturating
   * - ``sample_last_symbol``, ``sample_last_user``
     - out
     - 1
     - last data RE of the OFDM symbol, of the user
   * - ``sample_format``, ``sample_prb_count``, ``sample_occ_length_4``,
       ``sample_occ_index``
     - out
     - 2, 5, 1, 2
     - from the user's descriptor, with every sample
   * - ``context_valid``, ``context_ready``
     - out, in
     - 1
     - one record a user, queued when its handoff is accepted, up to three
       waiting in user order
   * - ``context_user``, ``context_descriptor``, ``context_slot_number``
     - out
     - 7, 128, 8
     - the handoff's user and descriptor, and ``slot_number``

Stream order
------------

Samples follow the data symbols in time order, then the PRBs, then the data
subcarriers of the PRB. Format 2 skips subcarriers 1, 4, 7 and 10 of every
PRB. Formats 3 and 4 skip the DMRS symbols of the specification's table.
Hence a format 2 PRB gives 8 samples and a format 3 or 4 PRB gives 12.

The weights of a PRB are computed again for every data symbol rather than
once per PRB-hop, so no more than four weight sets are ever stored. Because
the inputs are the same, every symbol of a hop gets the same weights and gain.

The pair of PRB ``p`` in allocation symbol ``s`` starts at
``grid_base + 6 M s + 6 p``, and its estimate words are at
``(estimate_base + 2 (hop M + p) + w) mod 128`` for word ``w``.

The first grid read of a user waits until that user's context has been
accepted, so no sample ever precedes its context.

Arithmetic
----------

Every rounding is round half up: ``round(v / 2^s) = (v + 2^(s-1)) >> s``
with an arithmetic shift, and ``v`` itself when ``s`` is 0. The model
(``model/bluebottle/combiner.py``) follows these steps bit for bit.

Reciprocal
~~~~~~~~~~

The reciprocal takes ``x`` with ``2^16 <= x < 2^50``. With ``k`` the position
of the leading one, the mantissa ``m = floor(x / 2^(k-15))`` has 16 bits and

* ``q = floor((2^31 - 1) / m)``, which lies in ``[2^15, 2^16)``,

so ``1 / x`` is close to ``q 2^-(k+16)``. The unit normalizes in two stages
and then runs a restoring division, one quotient bit a stage. Its latency is
18 cycles and it takes one value a cycle.

Per user
~~~~~~~~

* ``(q_a, k_a) = reciprocal(max(noise_a, 1) 2^16)``. A noise of zero is
  taken as one LSB, which gives the largest weights and a saturated gain.
* ``K = min_a k_a``, 16 to 47.
* ``r_a = round(q_a / 2^min(k_a - K, 17))``, 16 bits unsigned, so
  ``1 / noise_a`` is close to ``r_a 2^-K``.

Per PRB-symbol
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - normalization ``n``
     - ``15 -`` bit length of the OR over the eight estimate components of
       ``v`` (``v >= 0``) or ``-v - 1`` (``v < 0``)
     - 4 unsigned
   * - ``H'_a``
     - ``floor(H_a 2^(n-1))`` per component
     - 15 signed
   * - ``p_a``
     - ``round((H'_I^2 + H'_Q^2) / 2^14)``
     - 16 unsigned
   * - ``T``
     - ``sum_a p_a r_a``
     - 33 unsigned
   * - ``X``
     - ``min(K + 2 n - 16, 50)``
     - 6 unsigned
   * - ``D``
     - ``2^16 + round(T 2^16 / 2^X)``, 16 fraction bits
     - 50 unsigned
   * - gain
     - ``min(2^16 - 1, round(D / 2^12))``
     - 16 unsigned
   * - ``(q_d, k_d)``
     - ``reciprocal(D)``
     - 16, 6
   * - ``z_a``
     - ``round(r_a q_d / 2^16)``
     - 16 unsigned
   * - ``W_a``
     - ``round(H'_a z_a / 2^15)`` per component
     - 16 signed
   * - output shift ``S``
     - ``min(n + K + k_d - 32, 47)``
     - 6 unsigned

The weight of antenna ``a`` is close to ``W_a 2^(32 - n - K - k_d)``.

Per RE
~~~~~~

* ``A_I = sum_a (W_I y_I + W_Q y_Q)`` and
  ``A_Q = sum_a (W_I y_Q - W_Q y_I)``, each 34 bits signed.
* ``s = saturate16(round(A 2^12 / 2^S))`` per component.

Special cases
~~~~~~~~~~~~~

* Estimates all zero or minus one give ``n = 15``, ``D = 2^16``, a gain of 16
  (one) and zero samples.
* A component of magnitude 2^14 or more gives ``n = 0``, and then
  ``H' = floor(H / 2)`` drops the LSB. Every other ``n`` keeps ``H`` whole.
* A very large ``S`` rounds every sample to zero, and an overflowing ``A``
  saturates to 16 bits.

Timing
------

Weight jobs are issued on the first cycle of an eight-cycle frame, so at most
one job every eight cycles. The engine has a fixed schedule, counted from the
issue cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1, 2
     - estimate reads of words 0 and 1
   * - 4
     - normalization ``n``
   * - 5 to 14
     - ``H'``, squares, ``p_a r_a`` and the sum, one antenna a cycle
   * - 15, 16
     - ``D``
   * - 17
     - gain, and ``D`` enters the reciprocal
   * - 35
     - reciprocal result and output shift
   * - 37, 39
     - estimate words read again
   * - 42 to 50
     - ``z_a`` and ``W_a``, one antenna a cycle
   * - 48 to 51
     - weights written into the slot, which is then ready

The second reads fall on frame cycles 5 and 7 and the first ones on 1 and 2,
so jobs never meet on the estimate port. The squares and the factor
``r_a q_d`` share one multiplier, and the term ``p_a r_a`` and the I weight
share another. The factor step waits four cycles after the reciprocal so that
each shared multiplier is used by its two steps on disjoint frame cycles.
Noise values enter the reciprocal on any cycle on which no denominator does.

The reader copies a slot's pair base and format when it requests the PRB's
first pair, and the multiply-accumulate copies the weights, gain and flags
when the PRB's first RE enters it. The slot is released at that moment, one
PRB earlier than if it were held to the PRB's end. With four slots this hides
the 52 cycles from issue to a ready slot behind the PRBs already queued, so
PRB boundaries cost nothing at either lane count. Back-to-back one-PRB users
take about 29 cycles each, set by the intake and its four noise reciprocals,
which overlaps the previous user's stream.

The context queue holds three records, so a handoff is accepted while two
earlier contexts still wait for the demapper. The user's intake and first
weights are then done by the time its context is taken. In the top-level
workload run at L = 1 this raised the sustained rate from 103.7 to 113.9
(31,340 to 28,528 cycles), most of it on the slot of 128 one-PRB users
(6,977 to 5,634 cycles).

The RE queue holds four REs. A pair is requested only when the queue has room
for its data REs, counting those already requested, because responses cannot
be refused. The multiply-accumulate pipeline stalls as a whole on a registered
``advance``, which is low while a two-entry skid buffer at the output holds a
sample, so ``sample_ready`` reaches only the buffer.

Clock gating
------------

One ``clock_gate`` is enabled by ``busy | reset | handoff_valid``. ``busy``
is a register set by an accepted handoff and kept while intake, the walker, a
weight slot, the grid reader, the pipeline or an output holds work.

Verification
------------

The bench ``tests/units/combiner`` drives the handoffs, models the estimate
SRAM and the grid with its two-cycle latency, and checks every sample, context
and release against vectors that ``make_cases.py`` writes from the model.
``run.sh`` runs every case at both lane counts with seed 0 (no back-pressure)
and seeds 1 and 2 (random ready on the grid, sample and context ports).

.. list-table:: Cycles from the first handoff to the last sample, seed 0
   :header-rows: 1

   * - Case
     - Users
     - Samples
     - L = 2
     - L = 1
   * - ``mixed``
     - 14
     - 1,376
     - 2,845
     - 5,597
   * - ``extreme``
     - 7
     - 544
     - 1,181
     - 2,269
   * - ``small``
     - 48
     - 512
     - 1,381
     - 2,141
   * - ``large``
     - 3
     - 1,228
     - 2,549
     - 5,005
   * - ``boundary``
     - 1
     - 256
     - 605
     - 1,117

At the lane rate the samples alone take ``4 / L`` cycles each. The
``boundary`` case, one format 2 user of 16 PRBs and two symbols, takes 512
cycles for its samples at L = 2 after the 93 cycles from the handoff to the
first sample, the same latency as at L = 1, so no PRB boundary stalls the
stream. The ``small`` case of one-PRB format 2 users is bounded by the
per-user intake rather than the lanes, and still stays below the 1,536
cycles that its REs (DMRS included) are allowed at L = 2.

Each case also runs with a reset of four cycles in mid-traffic (cycle 300),
after which the bench checks that no port is active during the reset and
then expects the whole case again. A corrupted expected sample, a corrupted
end flag and a ``handoff_ready`` that ignores reset were each seen to fail
the bench.

Size and timing
---------------

A quick synthesis estimate (generic mapping onto the RVT cells, flip-flops
with enables expanded into multiplexers) gives:

.. list-table::
   :header-rows: 1

   * - ``ANTENNA_LANES``
     - Cells
     - Flip-flops
     - Area (um2)
   * - 2
     - 39,608
     - 5,970
     - 4,955
   * - 1
     - 33,636
     - 5,584
     - 4,297

This is far above the 8,000 cells planned at L = 2. A 16x16 multiplier maps
to about 1,370 cells here, so the eight lane multipliers alone take about
11,000. The weight slots, the RE queue and the reciprocal pipeline hold most
of the flip-flops. Clock gating of the enabled register banks in synthesis
removes most of the enable multiplexers, which this estimate counts.

At L = 2 the stream takes about 22,200 cells (2,775 flip-flops), the weight
engine with its reciprocal about 13,500 (2,273 flip-flops, of which the
reciprocal holds 833), and the intake with its context queue the rest.

We also placed that netlist at the slow corner with RVT cells only, without a
clock tree, and let the placer's repair size and buffer it. The worst
endpoints then arrive between 1.26 and 1.34 ns: the first stage of the
multipliers (a 16x8
product with its carry-propagate add), the lane sum, the SNR accumulate and
the denominator add, and the load enables of the current-PRB and output
registers, whose buffer chains the quick repair builds poorly. No stage holds
more than one adder or one half multiply, so closing 1.0 GHz rests on the
real synthesis and the LVT and SLVT cells, which this estimate does not use.
