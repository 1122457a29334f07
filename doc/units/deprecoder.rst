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
* Engine, which runs the two passes of the inverse DFT in place in the ring.
  ``ANTENNA_LANES`` (L) selects one of two. At L = 1 the sweep engine
  (``deprecoder_sweep_engine.sv``) streams the words of each butterfly stage
  through two twiddle lanes (``deprecoder_twiddle_lane.sv``) and one
  butterfly (``deprecoder_sweep_butterfly.sv``) and writes them back. At L = 2
  the bank engine (``deprecoder_engine.sv``) loads batches into a register
  file and stores them back, with a datapath of three twiddle multipliers
  and the butterflies (``deprecoder_butterfly.sv``). Both read the twiddle
  table ``deprecoder_twiddle.sv``.
* Read-out (``deprecoder_readout.sv``) reads each transformed symbol in
  subcarrier order through its engine's address map, applies the output
  scale, despreads format 4 and queues the results.
* The top (``deprecoder.sv``) arbitrates the two SRAMs, merges the bypass and
  the read-out in user order and drives the clock gate.

The parameters follow from ``ANTENNA_LANES``, which the top passes to
``deprecoder``. The combiner delivers one sample every 4 / L cycles, so the
budget is 4 N cycles a symbol at L = 1 and 2 N at L = 2.

.. list-table:: Sizes by antenna lanes
   :header-rows: 1

   * - L
     - Sample interval
     - Engine
     - ``BYPASS_DEPTH``
     - Budget
   * - 1
     - 4
     - sweep
     - 8
     - 4 N
   * - 2
     - 2
     - bank, three banks
     - 16
     - 2 N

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
kA + P kB lands on position Q kA + kB. We put radix 5 in stage A, because
only three lanes of the bank engine's butterfly have a twiddle multiplier.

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

Both engines write back in place, and each leaves the result in an order of
its own, which the read-out follows (parameter ``SWEEP_MAP``). In either map
X(2b + M k2) and X(2b + 1 + M k2) share a word, half a and half b. The bank
engine stores output k1 of each column into row k1 and the outputs of pass
two through an address map:

    X(2b + M k2) and X(2b + 1 + M k2)  ->  macro k2 mod 2, address base + 6 b + floor(k2 / 2)

The sweep engine leaves output k1 of pass one in row pos(k1), where
pos(k1) = Q (k1 mod P) + floor(k1 / P) is the identity when Q = 1. With
kA = k2 mod 3 and kB = floor(k2 / 3), pass two puts the two outputs into
word 2 kA + (kB mod 2) of row pos(2b) for kB below 2 and of row pos(2b + 1)
otherwise. The row gives
the macro (row mod 2) and the address (base + 6 floor(row / 2) + word).

Neighbouring outputs share a word, so the read-out walks k2, then row pairs
b, and gets two samples in subcarrier order from every read. For odd M the
last row pair has one row, and its word carries one sample. The sweep engine
then uses row M, the spare row inside the footprint (macro 1), in place of
row pos(2b + 1). The intake never writes it and pass two writes it without
reading it first. Format 4 reads half a of row pair 0 at k2 = k.

Sweep engine
------------

The sweep engine (L = 1) has no register file. It runs every butterfly stage
of both passes as a sweep through the symbol in the ring. A group reads two
to five words, twiddles both halves of each, runs two butterflies and writes
the words back to the addresses that it read. The first butterfly (fire 1)
takes one point of each word and the second (fire 2) the other, and the word
written to slot k holds output k of both, fire 1's in half a.

.. list-table:: Sweeps of one symbol
   :header-rows: 1

   * - Stage
     - Groups
     - Slots of a group
     - Twiddle
     - Butterflies
   * - A1 (M > 1)
     - w below 6, then q below Q
     - word w of rows Q p + q, p below P
     - none
     - radix P on halves a, then on halves b
   * - B1 (Q > 1)
     - w below 6, then kA below P
     - word w of rows Q kA + q, q below Q
     - t(12 q kA)
     - radix Q on halves a, then on halves b
   * - A2
     - k1 below M, then g below 2
     - words g, g + 2, g + 4 of row pos(k1)
     - t(n2 k1)
     - radix 3 on halves a (q = 2 g), then on halves b (q = 2 g + 1)
   * - B2
     - b below ceil(M / 2), then kA below 3
     - words 2 kA and 2 kA + 1 of row pos(2b), then of row pos(2b + 1)
     - t(M q kA)
     - radix 4 on the four points of each row, row pos(2b) first

Here t(e) is exp(+j 2 pi e / N) from the quarter table, as in the
arithmetic above, and n2 is 2 w for half a and 2 w + 1 for half b. In B2,
point q of a row is half q mod 2 of its word q div 2. For odd M the spare
row stands in for the missing row of the last pair. Its slots do not read
the ring. They enter the datapath as zero, so fire 2 gives zero for half b,
and they write fire 1's outputs 2 and 3 to the spare row.

The slot sequencer offers one word a cycle. It keeps its counters one slot
ahead, so the address of the word on offer is a register. Every word takes
one of 16 credits when it is read and returns it when it is written, so the
write buffer can always take every word in flight. A stage other than the
first of a symbol starts only when all 16 credits are back, that is when the
stage before it is written back. The first stage of the next symbol works on
other words of the ring and does not wait. It reads two cycles after the last
read of the symbol before, one cycle going to take the job.

.. list-table:: Sweep datapath
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - read, with the slot's address and twiddle exponents from registers
   * - 1
     - read data registered, quarter and remainder of both exponents
   * - 2
     - two twiddle tables, quarter turn, operand sums
   * - 3, 4
     - three real products for each half, each as two partial products
   * - 5
     - complex sums and rounding, write into the collector
   * - F = 6 after the group's last read
     - fire 1 from the collector, halves b into the hold register
   * - F + 1
     - fire 2 from the hold register
   * - F to F + 3
     - pre-additions, constant multiplies, partial sums, final sums and
       rounding, for each fire
   * - F + 5
     - first two result words into the write buffer
   * - F + 6
     - earliest write

The twiddle lanes use the three-product multiply that is described under the
bank engine. The butterfly is the bank engine's arithmetic without lanes or
twiddles, with full-width sums, one rounding and the regrouped radix-5
products. Its terms that are only shifted are registered without their zero
low bits. Results
enter the write buffer two words a cycle, so a group's last words are in it
12, 13 or 14 cycles after its last read. The collector holds five words, and
the hold register takes halves b when fire 1 issues, so the next group fills
the collector at once.

The write buffer holds 16 words in two banks of eight (entry e in bank e mod
2), so the two oldest words are always in different banks. It drains in
order: the oldest word when no intake write holds its macro, and the next one
with it when that goes to the other macro. A symbol is done when its last
word is written. The buffer drains in order and every stage after the first
waits for the one before, so symbols finish in order.

Bank engine
-----------

The bank engine serves L = 2. A batch is a group of vectors in one bank of
the register file. In pass one a batch holds the columns of several column
pairs, and in pass two it holds one row pair. The port sequencer loads and
stores batches two words a cycle while the compute sequencer issues
butterflies on another bank, where there is more than one. Pass two of a
symbol starts only when every batch of its pass one is stored.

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

``ENGINE_BANKS`` sets its register-file banks, three by default. Two banks
are also tested (see the cycle figures). With one bank, as release 1.1 used
at L = 1, the load, the butterflies and the store of a batch run one after
the other.

SRAM access
-----------

Each macro serves one access a cycle. At L = 1 the priority is:

1. intake writes, one word every 8 cycles at the combiner's pace, never
   refused
2. sweep engine writes, up to one a macro from the write buffer
3. read-out reads, one word every two cycles for two-sample words
4. sweep engine reads, one word a cycle

At L = 2 it is:

1. intake writes, one word every 4 cycles at the combiner's pace, never
   refused
2. read-out reads
3. bank engine loads and stores, where each step's two words are moved
   separately, as soon as their macro is free

Read data is valid the cycle after the access and is taken at once, because
the next access to the macro overwrites it. At L = 1 every macro address comes
from a register through the priority select, the engine's write data and
address through the write buffer's bank select as well. The read-out
registers its sweep-map address from its next count, and the grant only
chooses between the held and the stepped address.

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
follows from the interval as in the RTL (the sweep engine at 4, the bank
engine with three banks at 2). ``antenna_lanes`` overrides the choice, and
``banks`` sets the bank engine's banks.

The tables give the steady state at the combiner's pace, measured over ten
symbols. The latency runs from a symbol's last sample in to its last output,
and it grows with the queue that builds up at that pace. The latency alone is
that of a single symbol with nothing queued.

.. list-table:: Cycles a symbol at L = 1
   :header-rows: 1

   * - M
     - N
     - Cycles
     - Ratio to N
     - Latency
     - Latency, release 1.1
     - Latency alone
     - Latency alone, release 1.1
   * - 1
     - 12
     - 48.0
     - 4.00
     - 73
     - 68
     - 67
     - 62
   * - 2
     - 24
     - 96.0
     - 4.00
     - 109
     - 120
     - 109
     - 115
   * - 3
     - 36
     - 144.0
     - 4.00
     - 170
     - 336
     - 158
     - 193
   * - 4
     - 48
     - 192.0
     - 4.00
     - 193
     - 232
     - 193
     - 222
   * - 5
     - 60
     - 240.0
     - 4.00
     - 239
     - 298
     - 239
     - 287
   * - 6
     - 72
     - 288.0
     - 4.00
     - 334
     - 501
     - 325
     - 360
   * - 8
     - 96
     - 384.0
     - 4.00
     - 385
     - 586
     - 384
     - 465
   * - 9
     - 108
     - 432.0
     - 4.00
     - 519
     - 1189
     - 493
     - 584
   * - 10
     - 120
     - 480.0
     - 4.00
     - 770
     - 1031
     - 551
     - 618
   * - 12
     - 144
     - 576.0
     - 4.00
     - 705
     - 819
     - 652
     - 693
   * - 15
     - 180
     - 720.0
     - 4.00
     - 806
     - 927
     - 787
     - 851
   * - 16
     - 192
     - 768.0
     - 4.00
     - 889
     - 896
     - 795
     - 861

At L = 1 the sweep engine holds 4 N for every M and format 4. Its latency
alone is shorter than release 1.1's for every M from 2 up. For M = 1 it is 5
cycles longer, because the second stage of the small symbol waits for the
first to leave the datapath. Format 4 takes 48 cycles a symbol, with a
latency of 73 cycles for either cover (75 and 74 in release 1.1).

.. list-table:: Cycles a symbol at L = 2
   :header-rows: 1

   * - M
     - N
     - Three banks
     - Ratio to N
     - Latency
     - Two banks
     - Ratio to N
   * - 1
     - 12
     - 24.0
     - 2.00
     - 79
     - 24.0
     - 2.00
   * - 2
     - 24
     - 48.0
     - 2.00
     - 265
     - 48.0
     - 2.00
   * - 3
     - 36
     - 72.0
     - 2.00
     - 428
     - 72.0
     - 2.00
   * - 4
     - 48
     - 96.0
     - 2.00
     - 355
     - 96.0
     - 2.00
   * - 5
     - 60
     - 120.0
     - 2.00
     - 376
     - 120.0
     - 2.00
   * - 6
     - 72
     - 144.0
     - 2.00
     - 362
     - 144.0
     - 2.00
   * - 8
     - 96
     - 192.0
     - 2.00
     - 372
     - 192.0
     - 2.00
   * - 9
     - 108
     - 216.0
     - 2.00
     - 566
     - 228.5
     - 2.12
   * - 10
     - 120
     - 240.0
     - 2.00
     - 533
     - 241.6
     - 2.01
   * - 12
     - 144
     - 288.0
     - 2.00
     - 459
     - 304.9
     - 2.12
   * - 15
     - 180
     - 372.8
     - 2.07
     - 579
     - 419.9
     - 2.33
   * - 16
     - 192
     - 384.0
     - 2.00
     - 588
     - 433.9
     - 2.26

At L = 2, format 4 takes 24 cycles a symbol, with a latency of 81 cycles
(SF = 2) or 76 (SF = 4).

The slot model (``python3 -m model.bluebottle.schedule``) gives these figures
at L = 1:

.. list-table:: Workload slots at L = 1
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
   * - cycles, sweep engine
     - 6,636
     - 8,933
     - 7,807
     - 5,646
   * - cycles, release 1.1
     - 6,848
     - 8,940
     - 8,098
     - 5,646

We chose the write-back through an address map over an LLR reorder buffer
after the demapper, because it reads each word once and needs no second
symbol of storage. The cost is the single-sample words of odd M.

Verification
------------

* ``tests/model/test_deprecoder.py`` checks the model against numpy's
  inverse DFT for every M, the single-tone and constant-input cases, the
  twiddle table, saturation, despreading for every cover, the gain mean and
  the stream order, and the cycle model's bookkeeping. It also runs the sweep
  engine's groups on the model's arithmetic and reads the result through the
  sweep map, which must equal the inverse DFT bit for bit for every M at
  moderate and full-scale inputs, and checks that every sweep writes every
  word of the symbol once.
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
of each (4 and 2 cycles), so the sweep engine at L = 1 and the bank engine at
L = 2. It also runs ``every_size`` and ``sustained_16`` with two banks at
L = 2. At both L, the run of ``random_mix`` at one sample a cycle, faster than
the combiner, checks that the intake holds ``sample_ready`` low where it
must. At L = 1 it also fills the write buffer, because an intake write then
holds a macro every other cycle. A further run resets the unit in the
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
   * - ``1589ac0``
     - sweep engine at L = 1
     - 30,020
     - 5,918
     - 50,903
     - 9,003

The last row comes from our script of the unit alone, which gives 37,906
and 51,255 cells for ``d96d5ef`` at L = 1 and L = 2. On equal terms the
sweep engine takes 21 % off the unit at L = 1, and L = 2 is unchanged.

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
   * - ``1589ac0``
     - 32,460
     - 6,116
     - 54,297
     - 9,334
   * - ``fbb3ab2``, twiddle entries that no exponent reaches taken out
     - 32,361
     - 6,116
     - not measured
     - not measured

The three-product twiddle multiply saves flops and area in every build
(8,504 against 8,510 um2 at L = 2 here), but under this policy its operand
adders cost 673 cells (1.2 %) at L = 2. Our script gives 41,601 and 54,570
cells for ``d96d5ef`` under this policy, so ``1589ac0`` takes 22 % off at
L = 1. The unit's area at L = 1 falls from 6,423 to 5,384 um2 (the two SRAMs
take 1,376), with 69 % RVT, 18 % LVT and 13 % SLVT cells.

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

At ``1589ac0`` the unit at L = 1 meets 1,000 ps at the synthesis estimate
with 16 ps to spare. In the synthesis timing with longer wires and no repair,
the latest paths are the read-out's scale products (-34 ps), which earlier
commits share, then the twiddle lanes' partial products (-30 ps), the
butterfly's pre-additions (-20 ps) and the sweep engine's slot address
(-14 ps). We did not try 950 or 900 ps with the sweep engine.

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

At ``1589ac0`` the parts at L = 1 are these, with registers kept (the flow's
policy) and without:

.. list-table:: Parts of ``1589ac0`` at L = 1
   :header-rows: 1

   * - Part
     - Cells, kept
     - Flops, kept
     - Cells, not kept
     - Flops, not kept
   * - sweep engine
     - 23,513
     - 4,265
     - 21,818
     - 4,087
   * - of which one twiddle lane, with its table (two lanes)
     - 4,313
     - 385
     - 3,969
     - 358
   * - of which the butterfly
     - 7,407
     - 987
     - 6,355
     - 875
   * - of which sequencer, collector, hold and result registers and the
       write buffer
     - 7,990
     - 2,508
     - 7,905
     - 2,501
   * - intake, records, gain mean, bypass and order FIFOs
     - 4,031
     - 1,002
     - 3,880
     - 990
   * - read-out with the sweep map, output scale, despreading and output FIFO
     - 3,953
     - 844
     - 3,761
     - 832
   * - the rest (arbitration, output merge, clock gate, counters)
     - 963
     - 5
     - 561
     - 9

The sub-rows of the engine were synthesized on their own, so they do not add
up to the engine exactly. The write buffer holds 1,168 of the engine's flops,
and with 12 credits instead of 16 the engine takes 834 fewer cells (22,679),
but slot 1 of the workload then takes 9,048 cycles in the slot model.

Known limits
------------

* At L = 1 the unit is 32,361 cells with registers kept (30,020 without at
  ``1589ac0``), still 2.7 times the 12,000 planned. The two twiddle lanes and the butterfly
  take 16,000 of them, the write buffer 1,168 flops, and the intake and the
  read-out together 8,000.
* The sweep engine alone (samples offered at one a cycle, when the intake
  takes a macro every other cycle) needs 3.77 N cycles a symbol for M = 15
  and 3.99 N for M = 16. At the combiner's pace M = 16 holds 4 N, but a queue
  builds up and the latency is 889 cycles against 795 for a lone symbol.
* At L = 2, M = 15 needs 2.07 N cycles a symbol, so the combiner stalls
  slightly on long users of that size. Most of the rest is the second pass
  waiting for the whole first pass to be stored back.
* After a long symbol the ring is held until its read-out ends, so short
  users behind M = 16 stall the combiner (656 cycles in ``back_to_back`` at
  L = 1, 695 in release 1.1, and 429 at L = 2).
* With three banks, synthesis warns that reads of the bank-indexed arrays could
  pass their end, and with one bank that a read of a one-entry array could.
  The bank pointers never reach the bank count, so this cannot happen.
