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

* Intake (``combiner.sv``). It turns the four noise values of a handoff into
  reciprocals, queues the context record and forms the ratios. A walker then
  issues one weight job per data PRB-symbol.
* Weights (``combiner_weights.sv``). At ``L = 1`` one interleaved engine
  (``combiner_interleaved_engine.sv``) runs the first pass of a job beside the
  second pass of the job before on a single 17x17 multiplier. At ``L = 2``
  three sequential engines (``combiner_engine.sv``) each run one job at a time
  on a multiplier of their own. Either way a job reads the PRB's estimate
  words, computes ``D``, has the shared reciprocal (``reciprocal.sv``) invert
  it, and writes the four weights, the gain and the output shift into one of
  three weight slots. Noise values and denominators share the reciprocal.
* Stream (``combiner_stream.sv``). It reads the grid pairs of the oldest ready
  slot, queues the data REs and combines ``ANTENNA_LANES`` antennas a cycle.

Every 16x16 product is split at bit 8 of the received value over two register
stages. The first stage adds the two products of each component by halves,
the second adds the halves of every lane, and the accumulate has its own
stage.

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
     - one user; ready is high only in the cycle in which the fourth noise
       value enters the reciprocal, and never in reset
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
once per PRB-hop, so only one weight set per slot is ever stored. Because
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

so ``1 / x`` is close to ``q 2^-(k+16)``. The unit normalizes in two
pipeline stages and then runs a restoring division of radix 8, three quotient
bits a cycle against the seven multiples of ``m``. The first quotient bit is
always one, so five steps give the other 15. A value takes 8 cycles from entry
to result, and a new value can enter every 5 cycles. Denominators enter in job
order and ahead of noise values.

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

Weight jobs
~~~~~~~~~~~

A job has two passes on its multiplier. The first reads estimate words 0 and
1 for the normalization ``n``, then reads one antenna every three cycles and
issues its two squares and, three cycles later, its term ``p_a r_a``. ``T`` is
complete on cycle 26 of the pass, ``D`` on cycle 28 and the gain on 29. The
second pass starts once the inverse of ``D`` is in and the job's slot is free.
It reads one antenna every three cycles and issues the factor ``r_a q_d`` and,
four and five cycles later, the weights ``W_I`` and ``W_Q``, which are written
into the slot 8 to 17 cycles after its start.

The interleaved engine (``L = 1``) runs on a frame of 30 cycles:

.. list-table::
   :header-rows: 1

   * - Frame cycle
     - First pass of job ``j``
     - Second pass of job ``j - 1``
   * - 0 to 8
     - estimate reads on 1, 4 and 6, job taken on 6
     - factors and weights, estimate reads on 0 and 3
   * - 9 to 23
     - squares and terms on the multiplier
     - idle
   * - 24 to 29
     - ``T``, ``D``, gain
     - starts on 24, estimate reads on 24 and 27, first factors

A finished first pass moves into the second-pass context as soon as that is
free (cycle 5 at the latest), and ``D`` then goes to the reciprocal, whose
result is back well before cycle 24. Each context keeps its own copy of the
user's ratios, so the walker can take the next user as soon as it has issued
the last job. An idle engine starts a frame on the cycle a job arrives, and a
second pass with no first pass beside it starts at once. Because the second
pass lands on cycle 24 of the frame after its first pass, the first weights of
a burst come about 15 cycles later than from a sequential engine.

Sequential engine ``e`` (``L = 2``) issues jobs, reads the estimate SRAM and
starts its second pass only on cycles of phase ``e`` of a free-running count
of three, so the three engines never meet on the estimate port or the slot
write port. A job takes about 58 cycles on its engine when the reciprocal is
free, which is a PRB-symbol every 20 cycles with three engines.

Slots and stream
~~~~~~~~~~~~~~~~

The stream reads the weights, shift and gain from the slot itself. A slot is
written when a second pass starts and released when the PRB's last sample
leaves the output shift, so every stage of the pipeline can still read it.
With three slots the second pass of PRB ``k`` has the two PRBs before it to
find its start, which the frame needs.

The RE queue holds three REs at ``L = 1`` and four at ``L = 2``. A pair is
requested only when the queue has room for its data REs, counting those
already requested, because responses cannot be refused. Three REs cover the
four cycles from a request to queued data at one RE every four cycles.

The multiply-accumulate pipeline never stalls. An RE starts only when the
output queue has a place for its sample, counting the samples still in the
pipeline, so a result is never refused. The output queue holds three samples
at ``L = 1`` and six at ``L = 2``, which covers the pipeline at the lane rate.
Each stage carries a few flags (first and last group, slot, end of symbol,
user and PRB) rather than the sample's attributes.

Intake
~~~~~~

The handoff is held until its fourth noise value has entered the reciprocal,
so the noise values are read from the port and never stored. The context
record is queued when the handoff is accepted, and the queue holds three
records, so the next users' intake and weights run while the demapper still
holds an earlier context. A queue of two cost 2.4 points of the workload
figure. Every queued context belongs to the slot in process, because the next
slot is armed only after slot done, so one slot number register serves the
queue.

Per-user timing
~~~~~~~~~~~~~~~

.. list-table:: Per-user timing for the slot schedule model (unit bench, seed 0)
   :header-rows: 1

   * - Figure
     - L = 1
     - L = 2
   * - handoff valid to its transfer (four noise values into the reciprocal)
     - 8
     - 8
   * - handoff transfer to first sample, idle unit
     - 106
     - 89
   * - spacing of back-to-back one-PRB, one-symbol format 2 users
     - 32 (57 once, between the second and third user)
     - 31 and 34 in turn
   * - PRB-symbols of one format 2 user, shortest spacing
     - 32 (samples)
     - 20 (engines)

At ``L = 1`` the samples of a one-PRB user take 32 cycles and set the spacing,
while the engine needs 30 and the reciprocal 25 (four noise values and one
denominator). The previous design took 93 cycles from handoff to first sample
and spaced one-PRB users 32 cycles apart at ``L = 1`` and 29 at ``L = 2``. A
format 2 user of several PRBs at ``L = 2`` runs at the engines' 20 cycles per
PRB-symbol instead of the lanes' 16, so its samples come about 25% slower.
Formats 3 and 4 (24 cycles a PRB at ``L = 2``) keep the lane rate.

In the top-level workload run at L = 1 the four slots take 30,079 cycles
(``sustained_rate_pct`` 108.0) against 29,972 (108.4) with the previous
combiner on the same tree. The later first weights of a burst account for
most of the difference.

Clock gating
------------

One ``clock_gate`` is enabled by ``busy | reset | handoff_valid``. ``busy``
is a register that is high while the intake, the walker, a weight job, the
grid reader, the pipeline or the output queue holds work.

Verification
------------

The bench ``tests/units/combiner`` drives the handoffs, models the estimate
SRAM and the grid with its two-cycle latency, and checks every sample, context
and release against vectors that ``make_cases.py`` writes from the model.
``run.sh`` runs every case at both lane counts with seed 0 (no back-pressure)
and seeds 1 and 2 (random ready on the grid, sample and context ports).

.. list-table:: Cycles from the first handoff transfer to the last sample, seed 0
   :header-rows: 1

   * - Case
     - Users
     - Samples
     - L = 2
     - L = 1
   * - ``mixed``
     - 14
     - 1,376
     - 2,971
     - 5,606
   * - ``extreme``
     - 7
     - 544
     - 1,196
     - 2,278
   * - ``small``
     - 48
     - 512
     - 1,648
     - 2,150
   * - ``large``
     - 3
     - 1,228
     - 2,549
     - 5,014
   * - ``boundary``
     - 1
     - 256
     - 689
     - 1,126
   * - ``single``
     - 32
     - 256
     - 1,109
     - 1,151

At the lane rate the samples alone take ``4 / L`` cycles each. The
``boundary`` case, one format 2 user of 16 PRBs and two symbols, takes 1,020
cycles for its samples at L = 1 after the 106 cycles from the handoff transfer
to the first sample, so no PRB boundary stalls the stream. The ``single`` case
of 32 one-PRB, one-symbol format 2 users has the same latency, one gap of 57
cycles and then one user every 32 cycles. At L = 2 both cases are bound by the
engines and the intake, as the timing section says.

Each case also runs with a reset of four cycles in mid-traffic (cycle 300),
after which the bench checks that no port is active during the reset and
then expects the whole case again. A corrupted expected sample, a corrupted
end flag and a ``handoff_ready`` that ignores reset were each seen to fail
the bench, and so was a corrupted sample of the ``single`` case.

Size and timing
---------------

We measure the unit alone with the flow's synthesis (registers kept, as the
flow runs it) on a 1.0 ns clock, and with a quick generic mapping onto the RVT
slow cells that expands enabled flip-flops into multiplexers. Cells, with
flip-flops in parentheses:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Synthesis, L = 1
     - Synthesis, L = 2
     - Quick mapping, L = 1
   * - ``c59a6e0``
     - four weight slots, pipelined reciprocal, four engine multipliers
     - 24,576 (5,751)
     - 27,831 (6,139)
     - 33,643 (5,584)
   * - ``46acda3``
     - one sequential engine per slot, iterative reciprocal, weights read in
       place, flags through the pipeline, lane sum in the multiply
     - 19,009 (3,435)
     - 25,546 (4,459)
     - 26,040 (3,428)
   * - ``cf84eca``
     - noise read from the held handoff, ratios formed in place, only the
       walker's descriptor fields kept
     - 18,530 (3,243)
     - 25,349 (4,267)
     - 25,898 (3,236)
   * - ``7d2c3bd``
     - products paired in the first stage, pipeline without stalls and an
       output queue, walker fields derived
     - 17,866 (3,189)
     - 24,725 (4,299)
     - 24,490 (3,184)
   * - ``ce19bb8``
     - one interleaved engine and three slots at L = 1
     - 15,754 (3,047)
     - 24,576 (4,299)
     - 21,687 (3,039)
   * - ``bf8962e``
     - one slot number for the context queue, reader without copies
     - 15,459 (3,019)
     - 24,714 (4,271)
     - 21,283 (3,011)

Commit ``474d229`` only drops flags that synthesis had already removed and
gives the same netlist size. Synthesis meets the 1.0 ns clock at every step
(0 to 7 ps to spare by its estimate). The quick mapping gives Q_BASE2 cells at L = 2 before these changes
and 35,626 (4,266) at ``bf8962e``.

At L = 1 the unit is now 63% of its former size by the flow's synthesis and
63% by the quick mapping, short of the half that was sought. A flip-flop costs
about three cells in the flow's synthesis (the flop, an inverter on its
inverted output and, with an enable, a multiplexer), so the size follows the
register count. Of the 3,019 flip-flops at L = 1, the interleaved engine holds
596 (82 in its multiplier and 128 in its two contexts' copies of the ratios),
the three weight slots 523, the context queue 415, the RE queue 387, the
reciprocal 188 and the output queue 183. The four lane multipliers take about 2,800 cells and the engine's
multiplier about 850.

We tried these and dropped them:

* a context queue of two records, which saves 143 flip-flops but loses 2.4
  points of the workload figure
* two slots with the interleaved engine, where the frame misses the slot and
  PRBs come about 40 cycles apart
* three real products per antenna in the lanes, 223 cells larger at L = 1
  for its pre-adders and wider operands
* a second pass that goes ahead of the next first pass at the start of a
  burst, which brings the first sample 10 to 14 cycles earlier but lengthens
  the workload run to 30,103 cycles
