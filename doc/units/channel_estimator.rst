Channel estimator
=================

The channel estimator takes one accepted user at a time from the slot
sequencer, reads the user's DMRS REs from the grid, multiplies each by the
conjugate of its reference from the DMRS generator, and writes one estimate per
PRB, per hop and per antenna into the estimate SRAM. It also measures one noise
figure per antenna from the spread of the products about their PRB means. Once
a user's estimate words are written and its noise is known, the unit hands the
user to the combiner and goes on with the next one, as far ahead as free
estimate words allow.

Structure
---------

All parts run on the unit's gated clock.

* Front end (``channel_estimator.sv``). It accepts a job, derives the DMRS
  layout, sends one DMRS start per DMRS symbol, reads the symbol's DMRS pairs
  from the grid into an RE buffer and issues one RE every 4/L cycles to the
  lanes, ``ANTENNA_LANES`` antennas a cycle. The buffer has L places for
  even REs and two for odd ones, each fed from one half of the grid word. A
  user's REs alternate between the halves in both DMRS patterns, so no place
  needs a multiplexer on its input.
* Lanes (``channel_estimator_lane.sv``). Each lane forms ``z = y conj(r)``
  for one antenna a cycle from three real products over two register stages.
  It sums ``z`` and its scaled copy over each PRB of each DMRS symbol, shifts
  the finished sum to its share, and keeps the noise residual of each of its
  antennas for two users.
* Group stage (``channel_estimator_group.sv``). One stage serves all lanes.
  At the end of every PRB-symbol group it holds the four antennas' shares and
  scaled sums, and squares the scaled sums, one value a cycle. Each square
  goes back to its lane's residual. A word of a 4-RE group leaves as soon as
  both of its antennas are held. The shares of a 12-RE group go through the
  division by 3 one at a time and are assembled into words there.
* Estimate writer. It queues the words (2 + 2 L of them) and writes them
  into ``u_estimate_ram`` whenever the combiner is not reading.
* Noise dividers (``channel_estimator_noise.sv``). Four serial dividers, one
  per antenna, load a user's residual and take 17 cycles, two quotient bits
  a cycle.

The DMRS generator starts are issued from the cycle after a job is accepted,
so the references are usually ready before the first grid data returns.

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
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1
     - one accepted user from the slot sequencer
   * - ``job_user``, ``job_descriptor``
     - in
     - 7, 128
     - user index and its descriptor
   * - ``grid_read_valid``, ``grid_read_ready``
     - out, in
     - 1
     - grid read request; the combiner wins bank conflicts
   * - ``grid_read_pair``
     - out
     - 10
     - pair address of the request
   * - ``grid_data_valid``, ``grid_data``
     - in
     - 1, 256
     - read data, exactly 2 cycles after the transfer
   * - ``dmrs_start_valid``, ``dmrs_start_ready``
     - out, in
     - 1
     - one start per DMRS symbol
   * - ``dmrs_start_descriptor``, ``dmrs_start_symbol``
     - out
     - 128, 4
     - the user's descriptor and the absolute symbol
   * - ``reference_valid``, ``reference_ready``
     - in, out
     - 1
     - reference stream in DMRS subcarrier order
   * - ``reference_i``, ``reference_q``
     - in
     - 16
     - reference value, unit magnitude 2^14
   * - ``reference_last``
     - in
     - 1
     - not used, the unit counts the references itself
   * - ``handoff_valid``, ``handoff_ready``
     - out, in
     - 1
     - one record a user once its words are written
   * - ``handoff_user``, ``handoff_descriptor``
     - out
     - 7, 128
     - user index and descriptor
   * - ``handoff_estimate_base``
     - out
     - 7
     - first estimate word of the user
   * - ``handoff_noise``
     - out
     - 4 x 32
     - noise per antenna, received units squared
   * - ``estimate_read_valid``, ``estimate_read_address``
     - in
     - 1, 7
     - combiner read, always served in its cycle
   * - ``estimate_read_data``
     - out
     - 64
     - read data one cycle after the read
   * - ``estimate_release``, ``estimate_release_words``
     - in
     - 1, 7
     - words given back by the combiner, in user order

``job_ready``, ``reference_ready`` and every valid output are low while
``reset`` is high.

DMRS reads
----------

A user's DMRS symbols are taken in time order. For format 2 every symbol of
the allocation is a DMRS symbol. For formats 3 and 4 they are the positions of
the table in the specification. For each DMRS symbol ``s`` (counted from
``start_symbol``) the unit sends a start with symbol ``start_symbol + s`` and
reads the pairs

    p = grid_base + 6 M s + 6 b + q

for PRB ``b``, with ``q`` in 0 to 5 for formats 3 and 4 and ``q`` in {0, 2, 3,
5} for format 2. Format 2 keeps only the DMRS RE of each pair: the odd RE of
pairs 0 and 3 (subcarriers 1 and 7) and the even RE of pairs 2 and 5
(subcarriers 4 and 10). The i-th reference of a symbol belongs to its i-th
DMRS RE.

A grid read is requested only when the RE buffer, the reads in flight and the
waiting request together leave room for its REs (one for format 2, two for
formats 3 and 4), so returning data never finds the buffer full. The places
that each format may fill are these.

.. list-table::
   :header-rows: 1

   * - L
     - Even places
     - Odd places
     - Formats 3 and 4
     - Format 2
   * - 2
     - 2
     - 2
     - 4
     - 4
   * - 1
     - 1
     - 2
     - 3
     - 2

At L = 1 a pair of formats 3 and 4 lasts 8 cycles, so its successor can be
requested once the even RE has issued and still arrives in time. The place
left then always holds an odd RE, which is why one even place is enough.

Arithmetic
----------

Each PRB of each DMRS symbol forms a group of ``n_s`` DMRS REs (4 for format
2, 12 for formats 3 and 4). A hop holds ``k`` DMRS symbols (1, 2 or 4), so a
PRB has ``n = k n_s`` DMRS REs in a hop. Everything below is per antenna. All
divisions are floor divisions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - product ``z``
     - ``zi = yi ri + yq rq``, ``zq = yq ri - yi rq``
     - 33 signed
   * - group sum ``S``
     - sum of ``z`` over the group
     - 36 signed
   * - share ``C``
     - ``sat16(floor((S + n 2^13) / (n 2^14)))``
     - 16 signed
   * - estimate ``H``
     - ``C`` of the hop's first DMRS symbol, then ``H = sat16(H + C)`` for
       each later one
     - 16 signed
   * - scaled product ``x``
     - ``sat18(floor((z + 2^13) / 2^14))``, I and Q apart
     - 18 signed
   * - scaled group sum ``T``
     - sum of ``x`` over the group
     - 22 signed
   * - power ``P``
     - sum of ``|x|^2`` over all the user's DMRS REs
     - 45 unsigned
   * - group power ``Q``
     - sum of ``|T|^2`` over all the user's groups
     - 49 unsigned
   * - residual ``R``
     - ``n_s P - Q``
     - 50 unsigned
   * - divisor ``D``
     - ``n_s (n_s - 1) G``, ``G`` = M times the user's DMRS symbols
     - 14 unsigned
   * - noise
     - ``min(floor((R + floor(D / 2)) / D), 2^32 - 1)``
     - 32 unsigned

The share is the exact round-half-up of ``S / (n 2^14)``, with ``n = d
2^(e + 2)`` and ``d`` 1 or 3. We compute it as ``t = (S + d 2^(15 + e)) >>
(16 + e)``. For ``d = 1`` the share is ``sat16(t)``. For ``d = 3``, ``t`` is
clamped to ``[-3 2^15, 3 2^15 - 1]``, offset by ``3 2^15`` to ``u``, and
``floor(u / 3)`` is taken as ``(u * 174763) >> 19``, which is exact for every
``u`` below ``3 2^16``. The share is that quotient minus ``2^15``.

The lane works with ``z' = z + 2^13``, which is what the scaled product
rounds, so ``x`` is ``z'`` shifted and saturated with no adder of its own.
The first RE of a group starts the PRB sum from ``d 2^(15 + e) - n_s 2^13``
instead of zero, which takes the offsets back out and adds the rounding bias
of the share. The finished sum then only needs the shift and the clamp, and
the group stage holds 18 bits for each I or Q value instead of 36. The bias is 0,
``d 2^15`` or ``3 d 2^15`` for ``e`` of 0, 1 and 2.

The complex product uses three real products, ``k1 = ri (yi + yq)``, ``k2 =
yi (ri + rq)`` and ``k3 = yq (ri - rq)``, so that ``zi = k1 - k3`` and ``zq =
k1 - k2``. The reference sum and difference are formed once for all lanes.

No register holds ``P`` or ``Q``. A user's first RE starts its antenna's
residual from ``floor(D / 2)``, every RE adds ``n_s |x|^2``, and each group
subtracts ``|T|^2`` a few cycles after its last RE. The running value is
therefore never below the bias and fits 50 bits unsigned, and the dividers
take ``R + floor(D / 2)`` as it stands. Bits 49:32 at or above ``D`` mean the
noise saturates.

``R / n_s`` is the sum of ``|x - mean|^2`` over all groups, each about its
own mean, and a group has ``n_s - 1`` degrees of freedom. The noise is
therefore the unbiased residual variance of the scaled products about their
PRB-symbol means, in received units squared, per complex RE.

We chose PRB-symbol groups for the noise and per-symbol shares for the
estimate because a hop's DMRS symbols are read one after the other, and
holding 36-bit sums of 16 PRBs and four antennas across symbols would take
about 4,600 flops. The estimate SRAM holds the running ``H`` instead. Where a
hop has more than one DMRS symbol, ``H`` can differ from the rounded hop mean
by up to ``k / 2`` LSB.

Estimate memory
---------------

``u_estimate_ram`` (``sram_128x64``) is used as a ring. A user needs
``2 M hops`` words, hops being 2 with ``hopping`` and 1 otherwise. PRB-hop
``k = hop M + b`` of a user with base ``B`` uses words ``B + 2k`` and
``B + 2k + 1`` modulo 128.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - ``B + 2k``
     - antenna 0 I
     - antenna 0 Q
     - antenna 1 I
     - antenna 1 Q
   * - ``B + 2k + 1``
     - antenna 2 I
     - antenna 2 Q
     - antenna 3 I
     - antenna 3 Q

The unit counts free words from 128. A job is accepted only when its words are
free, and the next user's base follows the last one's words. The combiner
gives words back with ``estimate_release``. The count and the base return to
128 and 0 on reset.

A combiner read takes the SRAM in its own cycle and the writer waits. The first
DMRS symbol of a hop writes its shares. Every later one reads the word and
writes the saturated sum of the read data and its shares in the next cycle,
so a word takes one SRAM cycle or two. A combiner read in that next cycle
sends the writer back to read the word again. The combiner only reads words of users already handed
off, so it never sees a word that is still being summed.

Flow control
------------

* The last RE of a PRB-symbol may issue only when the writer queue (2 + 2 L
  words) can take the group's two words, counted from that RE's issue until
  each word is written. The check is made at the last RE's first step, so an
  RE is never split across a stall.
* The residuals are kept for two users, so the next user can issue while the
  last one's group terms are still on their way. The finished user waits in a
  tail register until the noise dividers are free. A third user is accepted
  only once the second has moved into the tail.
* ``handoff_valid`` rises when the noise is done and the user's last word is
  written.

Reset
-----

A reset drops every user in flight, returns the free-word count to 128 and the
ring base to 0, and empties the writer queue. The residuals are not reset,
because each user's first RE starts them afresh. The estimate SRAM keeps its
contents, which is harmless because every word of a user is written before
the user is handed off. The first cycle after reset can accept
a job.

Per-user timing
---------------

The bench prints these figures for runs without stalls. The latencies are
those of a one-PRB format 2 user with one DMRS symbol, the smallest user.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, L = 2
     - Cycles, L = 1
   * - job accepted to first RE issued
     - 7
     - 7
   * - each DMRS RE
     - 2
     - 4
   * - last RE issued to next job accepted
     - 1
     - 1
   * - job accepted to handoff
     - 50
     - 53
   * - shortest interval between handoffs
     - 18
     - 23

A run of one-PRB format 2 users with one symbol is limited by the
noise dividers to one user every 18 cycles at L = 2, against 24 cycles of
combining for the 12 REs of such a user. At L = 1 issue sets the pace at 23
cycles against 48. The latencies overlap with the next user's issue. Before
the dividers loaded the biased residual in one step, the handoff came one
cycle later and the shortest interval was 19 cycles.

Verification
------------

The model tests (``tests/model/test_estimator.py``) check the exact division
against the rational definition, a flat noiseless channel with references on
the axes (noise 0, ``H`` within ``k / 2`` LSB), QPSK references within
rounding, and noise power estimated within three standard errors of its
degrees of freedom for 400, 900 and 2,500.

The unit bench (``tests/units/channel_estimator``) runs the RTL at L = 2 and
L = 1 against cases that ``make_cases.py`` writes from the model. Stand-ins for
the grid, the DMRS generator and the combiner stall at random. The combiner
stand-in takes up to four handoffs ahead of its releases, reads every word of
each user back and checks it, and reads the SRAM at random while it has
nothing to check, to take write cycles away. Each user's handoff record and
noise are compared too. Each run ends with the per-user timing line.

.. list-table::
   :header-rows: 1

   * - Case
     - Users
     - Content
     - Cycles, L = 2 / L = 1, no stalls
   * - ``mixed``, ``mixed_second``
     - 13, 15
     - every format, hopping and additional DMRS, three signal levels
     - 1,331 / 2,529 and 1,441 / 2,735
   * - ``small``
     - 80
     - one-PRB format 2 users, one or two symbols
     - 1,535 / 2,308
   * - ``large``
     - 6
     - format 3 with M = 16 and four DMRS symbols, then small users
     - 1,717 / 3,344
   * - ``extreme``
     - 10
     - full-scale received values and references, saturating shares and noise
     - 1,375 / 2,634

Two runs per lane count slow the combiner stand-in down (releases 1,500 or
2,000 cycles after the read-back, up to 32 or 100 users ahead), so that jobs
wait for free estimate words for 250 to 900 cycles. Two more reset the unit in
mid-traffic (37 and 700 cycles
after the first release) and then run the ``mixed`` case again from its first
job, which the job stand-in offers during reset. The bench also fails if any
ready or valid output is high during reset.

Every case passes at both lane counts with 25% and 50% stalls, with every
register starting from a random value. The ``mixed``, ``small`` and
``extreme`` cases with a mid-traffic reset also pass in four-state
simulation at both lane counts, where the bench checks that no control
output is unknown from the first cycle of reset on.

A corrupted expected word and a corrupted noise value were each reported by
the bench, an RTL change that dropped the noise saturation failed the
``extreme`` case, and a ``handoff_valid`` left ungated by reset was reported
as unknown in four-state simulation. After the residual moved into the
lanes, a corrupted noise value in the ``mixed`` case was reported again, and
an RTL change that dropped the group term arriving in the same cycle as an
RE's power gave wrong noise in every case.

Size
----

Synthesis of the unit alone on the slow libraries, at 1.0 GHz by the
synthesis estimate, gives these counts. They are estimates before placement,
and they move by a few hundred cells between runs of nearly the same RTL.
Each step below includes the ones above it.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Cells, L = 2
     - Registers, L = 2
     - Cells, L = 1
     - Registers, L = 1
   * - starting point
     - ``7dc61e5``
     - 28,518
     - 5,325
     - 24,425
     - 4,771
   * - shares shifted in the lanes from biased sums, lane output registers
       dropped, one reference register
     -
     - 28,234
     - 5,066
     - 24,003
     - 4,597
   * - three real products, writer queue of six reserved at the last RE
     - ``1a81b7d``
     - 27,437
     - 4,883
     - 23,374
     - 4,441
   * - RE buffer in even and odd halves
     -
     - 26,718
     - 4,884
     - 23,110
     - 4,442
   * - dividers load the biased residual in one step, shared ``3 D``
     -
     - 26,252
     - 4,841
     - 22,354
     - 4,399
   * - rounding offset carried in the products
     -
     - 25,976
     - 4,841
     - 22,373
     - 4,399
   * - one multiplier for the symbol pair bases
     - ``1ee4707``
     - 26,034
     - 4,814
     - 21,973
     - 4,372
   * - residual kept in the lanes, no group power registers
     - ``62dda2f``
     - 23,714
     - 4,542
     - 19,328
     - 4,063
   * - residual started from the bias with no reset, rotating lane sums,
       32-bit dividends, unreset tag fields
     - ``2f79e59``
     - 22,801
     - 4,501
     - 18,375
     - 4,022
   * - three RE places at L = 1, writer merges the read data directly
     - ``f70b29d``
     - 22,605
     - 4,436
     - 17,778
     - 3,828
   * - shares of 4-RE groups straight from the select stage, queue of 4 + L
     - ``3eed0e1``
     - 22,530
     - 4,391
     - 17,216
     - 3,710
   * - words of 4-RE groups as soon as both antennas are held, queue of
       2 + 2 L
     - ``a173b5b``
     - 22,189
     - 4,393
     - 16,910
     - 3,636

Synthesized alone at the last step, the parts come to these counts. Their
sum is larger than the whole unit because nothing is optimized across their
ports.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, L = 2
     - Registers, L = 2
     - Cells, L = 1
     - Registers, L = 1
   * - front end, RE buffer, writer queue and records
     - 6,621
     - 1,689
     - 5,637
     - 1,411
   * - group stage
     - 2,542
     - 605
     - 2,541
     - 605
   * - one noise divider
     - 374
     - 53
     - 374
     - 53
   * - one lane
     - 6,726
     - 974
     - 8,438
     - 1,408

The plan allowed 9,000 cells at L = 2. The lanes are now more than half of
the unit. What remains of the other parts is mostly storage that the rate
needs: 512 bits of RE buffer at L = 2 (384 at L = 1) and 438 of writer
queue at L = 2 (292 at L = 1) that keep format 2 at full rate, three copies of the 128-bit
descriptor for the job, tail and handoff stages, the group stage's 320 bits
of held shares and scaled sums, two users' residuals, and four dividers fast
enough for a one-PRB user every 18 cycles. A writer queue of five words at
L = 2 lost 34 cycles in the ``mixed_second`` case. With three
RE places at L = 2 the next pair of a format 3 or 4 user could only be
requested once the current pair's first RE has issued, which leaves a gap in
every pair.

Three further savings would change what the unit promises, so we left them
out:

* Reading the job's descriptor from the job port until the user has issued,
  and accepting the job only then, would save the 135 bits of the job
  register. The next job would then be accepted a user later than now.
* Loading each antenna's divider as soon as its own last group term is in,
  with the result held in a handoff register, would let one residual per
  antenna serve both users and save about 70 registers and the parity
  multiplexers. It needs four more load paths and a stall when the combiner
  holds the handoff.
* Dropping the tail at L = 1 would save about 160 registers and half the
  residuals, but the estimator would then wait for each user's last group
  term before it starts the next one.
