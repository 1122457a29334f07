De-precoder
===========

The de-precoder undoes the transform precoding of formats 3 and 4 and the
orthogonal cover of format 4. It takes the combiner's sample stream, runs an
inverse DFT of N = 12 M points on every OFDM symbol of a format 3 or 4 user,
despreads format 4, and hands the demapper one modulation symbol per output
sample, in subcarrier order, with one gain per OFDM symbol. Format 2 samples
pass through a bypass FIFO with their own gains. Users leave in the order
they arrived.

We scale the inverse DFT by 1/sqrt(N), so unit magnitude stays at 2^12:

    d(i) = 1/sqrt(N) * sum_k y(k) exp(+j 2 pi i k / N)

which inverts 38.211 clause 6.3.2.6.4. Format 4 then takes the mean of the
SF cover-weighted copies of each of its 12 / SF symbols (38.211 clause
6.3.2.6.3, tables 6.3.2.6.3-1 and 6.3.2.6.3-2).

Structure
---------

All parts run on one gated clock.

* Intake (``deprecoder_input.sv``) packs two neighbouring samples into a word
  and writes it into the symbol ring, keeps one record per symbol, computes
  the gain mean and feeds the bypass and the user-order FIFO.
* Engine (``deprecoder_engine.sv``) runs the two passes of the inverse DFT on
  batches that it loads from the ring into a register file and stores back in
  place. The butterfly datapath (``deprecoder_butterfly.sv``) holds the
  twiddle multiply and the radix-2, 3, 4 and 5 butterflies, and
  ``deprecoder_twiddle.sv`` is its twiddle table.
* Read-out (``deprecoder_readout.sv``) reads each transformed symbol in
  subcarrier order, applies the output scale, despreads format 4 and queues
  the results.
* The top (``deprecoder.sv``) arbitrates the two SRAMs, merges the bypass and
  the read-out in user order and drives the clock gate.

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
   * - ``sample_valid``, ``sample_ready``
     - in, out
     - 1
     - combiner stream handshake; ``sample_ready`` is low in reset
   * - ``sample_i``, ``sample_q``
     - in
     - 16
     - combined symbol, unit magnitude 2^12
   * - ``sample_gain``
     - in
     - 16
     - gain, U12.4
   * - ``sample_last_symbol``, ``sample_last_user``
     - in
     - 1
     - last sample of the OFDM symbol, of the user
   * - ``sample_format``
     - in
     - 2
     - 0 format 2, 1 format 3, 2 format 4
   * - ``sample_prb_count``
     - in
     - 5
     - M; taken as 1 for format 4
   * - ``sample_occ_length_4``, ``sample_occ_index``
     - in
     - 1, 2
     - format 4 cover length (0: SF = 2, 1: SF = 4) and index n
   * - ``symbol_valid``, ``symbol_ready``
     - out, in
     - 1
     - demapper stream handshake
   * - ``symbol_i``, ``symbol_q``
     - out
     - 16
     - modulation symbol, unit magnitude 2^12
   * - ``symbol_gain``
     - out
     - 16
     - format 2: the sample's own gain; formats 3 and 4: the mean gain of the
       OFDM symbol
   * - ``symbol_last_symbol``, ``symbol_last_user``
     - out
     - 1
     - last output of the OFDM symbol, of the user

The sideband (format, M, cover) must be constant within a user, and
``sample_last_symbol`` must fall on sample N - 1 of every format 3 or 4
symbol (8 M - 1 for format 2). The unit does not check either.

Inverse DFT
-----------

We split N = 12 M by Cooley-Tukey. The input index is n = 12 n1 + n2 and the
output index k = k1 + M k2, with n1, k1 below M and n2, k2 below 12.

1. Pass one runs an M-point DFT on each of the 12 columns x(12 n1 + n2) and
   gives A(n2, k1).
2. Pass two multiplies by the twiddle exp(+j 2 pi n2 k1 / N) and runs a
   12-point DFT on each of the M rows, which gives X(k1 + M k2).
3. The output scale of the next section brings the result to 1/sqrt(N).

Each small DFT of P Q points has two stages. Stage A runs Q radix-P
butterflies on the points Q p + q. Stage B multiplies point q of butterfly
kA by exp(+j 2 pi q kA / (P Q)) and runs P radix-Q butterflies. Output
kA + P kB lands on register position Q kA + kB. We put radix 5 in stage A,
because only three lanes of the butterfly have a twiddle multiplier.

.. list-table:: Factors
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
   * - P x Q
     - none
     - 2
     - 3
     - 4
     - 5
     - 2 x 3
     - 2 x 4
     - 3 x 3
     - 5 x 2
     - 3 x 4
     - 5 x 3
     - 4 x 4

The 12-point DFT of pass two is always 3 x 4.

Arithmetic
----------

Every rounding is round half up (add half an LSB, shift right arithmetically)
followed by saturation to 16 bits. Samples are 16-bit I and Q everywhere
between steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - twiddle multiply
     - ``a * t``, t = (round(2^14 cos), round(2^14 sin)) of 2 pi e / N, rounded by 2^14
   * - butterfly, radix r
     - ``y_k = sum_i b_i C(i k mod r)``, C = round(2^14 exp(+j 2 pi m / r)),
       rounded by 2^15, so every butterfly halves its output
   * - output scale
     - ``X * c_M``, real, rounded by 2^14
   * - despreading
     - sum of the SF copies times conj(w_n), exact, rounded by SF
   * - gain mean
     - ``(sum of the N gains) * ceil(2^32 / N)``, rounded by 2^32

Stage A of pass one has no twiddle. In pass two the first twiddle is the
exp(+j 2 pi n2 k1 / N) above, applied on the inputs of stage A. The twiddle
table holds the first quarter of each period (r below 3 M) and the quarter is
applied exactly by swapping and negating. The butterfly constants at 2^14 are
8,192 and 14,189 for radix 3, and 5,063, 15,582, -13,255 and 9,630 for the
cosine and sine of 72 and 144 degrees.

The butterfly sums every product at full width and rounds once, so its
products may be regrouped without changing a bit. The radix-5 butterfly uses
this to need four constant multiplies per component instead of eight. With
s1, d1 = b1 +- b4 and s2, d2 = b2 +- b3:

* ``c72 s1 + c144 s2`` and ``c144 s1 + c72 s2`` are half the sum and half the
  difference of ``(c72 + c144)(s1 + s2)`` and ``(c72 - c144)(s1 - s2)``, and
  c72 + c144 is exactly -8,192, a shift
* ``s72 d1 + s144 d2 = s144 (d1 + d2) + (s72 - s144) d1``
* ``s144 d1 - s72 d2 = s144 (d1 + d2) - (s72 + s144) d2``

The output scale is c_M = round(2^14 2^S / sqrt(12 M)), where S is the number
of butterfly stages of both passes (S = 2 for M = 1, 3 for prime M and M = 4,
otherwise 4). It lies between 1.03 and 1.89.

.. list-table:: Output scale c_M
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
   * - c_M
     - 18919
     - 26755
     - 21845
     - 18919
     - 16921
     - 30894
     - 26755
     - 25225
     - 23930
     - 21845
     - 19539
     - 18919

The gain reciprocal rounds up so that a sum exactly half an LSB above an
integer mean still rounds up. With 32 fractional bits the product is then
exactly round(sum / N) for every sum of up to 192 gains of 16 bits.

Against a floating-point inverse DFT of transform-precoded QPSK at unit
magnitude 2^12, the error stays below 8 LSB, with an RMS error of 0.4 to
2.1 LSB (SNR 66 to 80 dB) depending on M.

Format 4
--------

Format 4 is an inverse DFT of 12 points (M = 1). The read-out then fetches
the 12 values z(k) in the order m + q 12 / SF, q below SF, rotates each by
conj(w_n(m + q 12 / SF)) = j^((4 / SF) n q mod 4), and emits

    d(m) = round((sum over q of the rotated values) / SF)

for m below 12 / SF. The symbol's gain is the mean over its 12 REs.

Symbol ring
-----------

The two SRAMs (``u_deprecoder_ram0``, ``u_deprecoder_ram1``) form one ring of
128 addresses. A word holds two neighbouring samples: the even one in bits
31:0 and the odd one in bits 63:32, I in the low half of each. Row r of a
symbol (samples 12 r to 12 r + 11) lives in macro r mod 2, so a row pair
takes six addresses in both macros:

    address = base + 6 floor(r / 2) + floor(n2 / 2)

The intake claims six addresses at the first sample of every row pair and
refuses the sample while fewer than six are free. A symbol therefore takes
6 ceil(M / 2) addresses (48 for M = 16), and it is freed when its last word
is read out. The ring is a queue of symbols, so short symbols behind a long
one fill whatever is free.

Both passes write back in place. Pass one stores output k1 of each column
into row k1, and pass two stores each row pair's outputs through an address
map:

    X(2b + M k2) and X(2b + 1 + M k2)  ->  macro k2 mod 2, address base + 6 b + floor(k2 / 2)

Those are neighbouring outputs, so the read-out walks k2, then row pairs b,
and gets two samples in subcarrier order from every read. For odd M the last
row pair has one row, and its word carries one sample.

Engine
------

A batch is a group of vectors in one bank of the register file. In pass one a
batch holds the columns of several column pairs, and in pass two it holds one
row pair. The port sequencer loads and stores batches two words a cycle while
the compute sequencer issues butterflies on another bank, where there is more
than one. Pass two of a symbol starts only when every batch of its pass one is
stored.

.. list-table:: First-pass batches
   :header-rows: 1

   * - M
     - 2
     - 3
     - 4, 5, 6
     - 8
     - 9, 10, 12
     - 15, 16
   * - column pairs a batch
     - 6
     - 3
     - 2
     - 2
     - 1
     - 1
   * - column stride S (entries)
     - 2
     - 3
     - 7
     - 8
     - 12
     - 17

Column c of a batch starts at entry c S and pass two's second row at entry
12. A bank holds 35 samples as five sub-banks of seven, entry e in sub-bank
e mod 5 at row e div 5. Each sub-bank has one read and one write port on the
butterfly side and one write and two read ports on the load and store side,
and crossbars connect them to the lanes. No two lanes of a butterfly meet in
a sub-bank, because a butterfly reads points spaced 1 or Q apart and Q is
below 5. The four samples of a load are e, e + 1, e + S and e + S + 1, which
are different modulo 5 because S is 2 or 3 modulo 5. The two words of a store
may share a sub-bank, so each has its own read port.

The compute sequencer issues one butterfly a cycle. It runs stage A of the
loaded batches in order, vector after vector. When the last stage A butterfly
of a vector is issued, the vector's stage B is queued as a job (up to six),
which becomes ready 10 cycles later, when the results are in the register
file. A ready job goes before stage A, so the wait for the write-back is filled
with the stage A of the next vectors and the next batch. The datapath has nine
register stages, and a result is written 10 cycles after its issue.

.. list-table:: Butterfly pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - register file reads of five lanes, twiddle exponents
   * - 1
     - quarter and remainder of each exponent
   * - 2
     - twiddle table, quarter rotation, operand sums
   * - 3, 4
     - three real products, each as two partial products split on the
       twiddle operand's low byte, then summed
   * - 5
     - complex sum, rounding
   * - 6
     - butterfly pre-additions
   * - 7
     - constant multiplies
   * - 8
     - partial sums
   * - 9
     - final sums, rounding, register file write

Only lanes 1 to 3 have a twiddle multiplier. Stage B never twiddles its lane 0
(q = 0), and the radix-3 stage A of pass two, the only stage whose lane 0 needs
a twiddle, is issued on lanes 1 to 3 and moved down before the pre-additions.
Lane 4 is used by radix 5 only, in stage A without a twiddle.

A twiddle lane forms the complex product of the turned sample a + j b and the
table value c + j d from three real products:

    re = c (a + b) - b (c + d),    im = c (a + b) + a (d - c)

The operand sums are formed in stage 2 (a + b at 18 bits, c + d and d - c at
17 bits). Every sum is exact, so the rounded result equals that of the four
products a c - b d and a d + b c.

The engine is sized by ``ANTENNA_LANES`` (L), which the top passes to
``deprecoder``. The combiner then delivers one sample every 4 / L cycles, so
the budget is 4 N cycles a symbol at L = 1 and 2 N at L = 2. The parameters
``ENGINE_BANKS`` and ``BYPASS_DEPTH`` (see the bypass) follow from it:

.. list-table:: Sizes by antenna lanes
   :header-rows: 1

   * - L
     - Sample interval
     - ``ENGINE_BANKS``
     - ``BYPASS_DEPTH``
     - Budget
   * - 1
     - 4
     - 1
     - 8
     - 4 N
   * - 2
     - 2
     - 3
     - 16
     - 2 N

With one bank the load, the butterflies and the store of a batch run one after
the other, and the port sequencer waits for the compute sequencer. That still
holds 4 N for every M, because the butterfly issues one butterfly a cycle and
its pipeline empties in 10 cycles. Stores and butterflies then never read the
bank in the same cycle, so the first store word reads through the butterfly's
port and each sub-bank has two read ports instead of three.
``ENGINE_BANKS`` can also be set on its own, for example 2 at L = 2 (see the
cycle figures).

SRAM access
-----------

Each macro serves one access a cycle, with this priority:

1. intake writes, one word every 8 / L cycles at the combiner's pace, never
   refused;
2. read-out reads, one word every two cycles for two-sample words;
3. engine loads and stores, where each step's two words are moved
   separately, as soon as their macro is free.

Read data is valid the cycle after the access and is taken at once, because
the next access to the macro overwrites it.

Gain and records
----------------

The intake sums the gains of each format 3 or 4 OFDM symbol and at its last
sample pushes a record (ring base, M, format, cover, last-user flag). The
mean is computed in 15 cycles, two multiplier bits a cycle, and written into
the record. A symbol's last sample is refused while the previous mean is still
in progress, which happens only when samples come faster than every two
cycles. Eight records are held, and a new symbol is refused while all
eight are in use.

Bypass and user order
---------------------

Format 2 samples go into a FIFO with their own flags and gains. It holds
``BYPASS_DEPTH`` samples, 8 at L = 1 and 16 at L = 2. At the first sample of
every user the intake pushes the user's path into an eight-entry order FIFO.
The output takes samples from the bypass or the read-out as the head of the
order FIFO says, and pops it at ``symbol_last_user``. A format 2 user behind a
format 3 user therefore waits at the output, not at the input, until the
bypass fills.

The bypass is kept small because a format 2 user waits for the whole read-out
latency of the user before it (about 900 cycles after M = 16 at L = 1), which
no FIFO of a reasonable size covers. In the slot model at L = 1, 8 entries
instead of 16 lower the workload rate from 110.7 to 110.3 %, and 4 entries to
110.2 %. At L = 2, 32 or 64 entries take less than 5 % off the combiner's
stall behind four M = 16 symbols.

Cycle figures
-------------

``model/bluebottle/deprecoder_schedule.py`` is a cycle model of the
sequencers. It agrees with the RTL cycle for cycle on every bench case at both
sample intervals. For the slot model, ``symbol_timing(arrivals,
sample_interval)`` takes one item per OFDM symbol in stream order, (cycle at
which the combiner offers its last sample, N, format) with the cover length as
an optional fourth item for format 4, and returns the cycle of each symbol's
last output. ``simulate(arrivals, sample_interval=4)`` also gives the cycle at
which each symbol's last sample was accepted and the input stall. The engine
follows from the interval as in the RTL (one bank at 4, three at 2), and
``banks`` or ``antenna_lanes`` override it.

The table gives the steady state at the combiner's pace, measured over ten
symbols. The latency runs from a symbol's last sample in to its last output,
and it grows with the queue that builds up at that pace.

.. list-table:: Cycles a symbol at the combiner's pace
   :header-rows: 1

   * - M
     - N
     - L = 1, one bank
     - Ratio to N
     - Latency
     - L = 2, three banks
     - Ratio to N
     - Latency
     - L = 2, two banks
     - Ratio to N
   * - 1
     - 12
     - 48.0
     - 4.00
     - 68
     - 24.0
     - 2.00
     - 79
     - 24.0
     - 2.00
   * - 2
     - 24
     - 96.0
     - 4.00
     - 120
     - 48.0
     - 2.00
     - 265
     - 48.0
     - 2.00
   * - 3
     - 36
     - 144.0
     - 4.00
     - 336
     - 72.0
     - 2.00
     - 428
     - 72.0
     - 2.00
   * - 4
     - 48
     - 192.0
     - 4.00
     - 232
     - 96.0
     - 2.00
     - 355
     - 96.0
     - 2.00
   * - 5
     - 60
     - 240.0
     - 4.00
     - 298
     - 120.0
     - 2.00
     - 376
     - 120.0
     - 2.00
   * - 6
     - 72
     - 288.0
     - 4.00
     - 501
     - 144.0
     - 2.00
     - 362
     - 144.0
     - 2.00
   * - 8
     - 96
     - 384.0
     - 4.00
     - 586
     - 192.0
     - 2.00
     - 372
     - 192.0
     - 2.00
   * - 9
     - 108
     - 432.0
     - 4.00
     - 1189
     - 216.0
     - 2.00
     - 566
     - 228.5
     - 2.12
   * - 10
     - 120
     - 480.0
     - 4.00
     - 1031
     - 240.0
     - 2.00
     - 533
     - 241.6
     - 2.01
   * - 12
     - 144
     - 576.0
     - 4.00
     - 819
     - 288.0
     - 2.00
     - 459
     - 304.9
     - 2.12
   * - 15
     - 180
     - 720.0
     - 4.00
     - 927
     - 372.8
     - 2.07
     - 579
     - 419.9
     - 2.33
   * - 16
     - 192
     - 768.0
     - 4.00
     - 896
     - 384.0
     - 2.00
     - 588
     - 433.9
     - 2.26

Format 4 takes 48 cycles a symbol at L = 1, with a latency of 75 cycles
(SF = 2) or 74 cycles (SF = 4), and 24 cycles at L = 2, with 81 or 76.

We chose the write-back through an address map over an LLR reorder buffer
after the demapper, because it reads each word once and needs no second
symbol of storage. The cost is the single-sample words of odd M.

Verification
------------

* ``tests/model/test_deprecoder.py`` checks the model against numpy's
  inverse DFT for every M, the single-tone and constant-input cases, the
  twiddle table, saturation, despreading for every cover, the gain mean and
  the stream order, and the cycle model's bookkeeping.
* ``tests/units/deprecoder/run.sh`` runs the RTL against vectors that
  ``generate_vectors.py`` writes from the model into ``tests/cases/deprecoder``.
  Every output sample, gain and flag must match bit for bit.

.. list-table:: Bench cases
   :header-rows: 1

   * - Case
     - Content
   * - ``every_size``
     - format 3 at every M, format 4 at every cover, format 2 users between,
       30 % random stalls on ``symbol_ready``
   * - ``back_to_back``
     - six M = 16 symbols followed by one-PRB users of formats 3, 4 and 2, then
       M = 15 followed by M = 2
   * - ``random_mix``
     - forty users of random format, M, cover and length, also run at one
       sample a cycle
   * - ``sustained_*``
     - eight symbols at M = 1, 2, 5, 9 and 16

For every case run without stalls on ``symbol_ready``, ``check_timing.py``
compares the cycle at which each symbol's last sample is accepted and its last
output leaves with the cycle model, and fails on any difference. The script
builds the unit at L = 1 and L = 2 and runs every case at the sample interval
of each (4 and 2 cycles). It also runs ``every_size`` and ``sustained_16``
with two banks at L = 2. At both L, the run of ``random_mix`` at one sample a
cycle, faster than the combiner, checks that the intake holds
``sample_ready`` low where it must. A further run resets the unit in the
middle of ``back_to_back``, checks that neither handshake is active in reset
or in the first cycle after it, and then expects the whole case again.

Area and timing
---------------

Synthesis of ``deprecoder`` alone, at 1.0 GHz at the slow corner with the
three Vt flavors and a clock constraint of 1,000 ps with 30 ps of setup
uncertainty, gives these results. The ports are not constrained. They are
estimates, and each names the commit whose RTL was synthesized.

.. list-table:: Synthesis of the unit alone
   :header-rows: 1

   * - Commit
     - Change
     - Cells, L = 1
     - Flops, L = 1
     - Cells, L = 2
     - Flops, L = 2
   * - ``acabd97``
     - three banks at every L
     - 50,595
     - 9,129
     - 50,595
     - 9,129
   * - ``8676686``
     - one bank at L = 1
     - 40,537
     - 6,823
     - 50,595
     - 9,129
   * - ``47bf054``
     - twiddle multiply of three real products
     - 38,699
     - 6,697
     - 49,384
     - 9,003
   * - ``3241a9e``
     - bypass of 8 samples at L = 1
     - 37,878
     - 6,293
     - 49,384
     - 9,003
   * - ``d96d5ef``
     - one bank: store and butterflies share a read port
     - 37,181
     - 6,294
     - 49,384
     - 9,003

The flow's own synthesis keeps every register under its RTL name, so it
merges no equal registers and gives more cells. With that policy we measured
the first and the last commit, and the twiddle multiply of ``47bf054`` on its
own:

.. list-table:: Synthesis with registers kept
   :header-rows: 1

   * - Commit
     - Cells, L = 1
     - Flops, L = 1
     - Cells, L = 2
     - Flops, L = 2
   * - ``acabd97``
     - 55,207
     - 9,424
     - 55,207
     - 9,424
   * - ``d96d5ef``
     - 41,555
     - 6,623
     - 55,880
     - 9,334
   * - ``d96d5ef`` with four twiddle products
     - 41,922
     - 6,713
     - 55,207
     - 9,424

The three-product twiddle multiply saves flops and area in every build
(8,504 against 8,510 um2 at L = 2 here), but under this policy its operand
adders cost 673 cells (1.2 %) at L = 2.

.. list-table:: Results at ``d96d5ef``
   :header-rows: 1

   * - Figure
     - L = 1
     - L = 2
   * - area (um2), of which the two SRAMs take 1,376
     - 5,915
     - 7,808
   * - Vt mix (RVT, LVT, SLVT)
     - 69 %, 19 %, 11 %
     - 70 %, 19 %, 11 %
   * - setup slack at the synthesis estimate of the layout
     - 3 ps
     - 1 ps

Synthesis sizes the cells until the clock is just met, so the slack at
1,000 ps says little about the margin. The same RTL at L = 1 also meets
950 ps (37,734 cells) and 900 ps (37,994 cells), where the latest paths are
the twiddle products and the load return into the register file. We
therefore have about 100 ps of logic margin for a few hundred cells.

The parts synthesized on their own at L = 1, with untimed ports, show where
the cells go:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - butterfly datapath, with three twiddle tables of 804 cells each
     - 18,880
     - 2,783
   * - register file of one bank and the engine's sequencers
     - 9,590
     - 1,672
   * - intake, records, gain mean, bypass and order FIFOs
     - 3,995
     - 990
   * - read-out, output scale, despreading and output FIFO
     - 3,811
     - 824

With two banks, a register file whose every port reached every entry took
about 80 % more cells than the sub-banks with their crossbars.

Known limits
------------

* At L = 1 the unit is 37,181 cells, three times the 12,000 planned. The one
  bank leaves no room for a slower datapath. In the cycle model the engine
  alone (samples offered faster than the combiner's pace) needs 3.9 N cycles
  for M = 15 and 3.7 N for M = 16, so a butterfly issued every second cycle
  misses 4 N with one bank (4.5 N for M = 15). Two banks with a butterfly every
  third cycle hold 4 N for every M, but the second bank costs about as much
  as the two twiddle lanes that this saves. A unit near 12,000 cells needs a
  different engine, for example one twiddle multiplier and a two-output
  butterfly working from the SRAMs through a small pairing buffer.
* At L = 2, M = 15 needs 2.07 N cycles a symbol, so the combiner stalls
  slightly on long users of that size. Most of the rest is the second pass
  waiting for the whole first pass to be stored back.
* After a long symbol the ring is held until its read-out ends, so short
  users behind M = 16 stall the combiner (695 cycles in ``back_to_back`` at
  L = 1, 429 at L = 2).
* With three banks, synthesis warns that reads of the bank-indexed arrays could
  pass their end, and with one bank that a read of a one-entry array could.
  The bank pointers never reach the bank count, so this cannot happen.
