Demapper
========

The demapper turns each user's modulation symbols into descrambled 6-bit
LLRs, splits them into the user's two UCI parts and writes them into the
soft-buffer ring held by ``llr_output``. A context record from the combiner
announces every user before its symbols arrive. For each user we lay out the
ring space of both fields, write their header words, stream the LLRs into
data words and then commit the user, which moves ``soft_commit_pointer`` past
its words and pulses ``user_done``.

LLRs
----

Every LLR is the product of one signed component and the symbol's gain,
rounded half up, clipped and descrambled:

* QPSK: bit ``2n`` from I and bit ``2n + 1`` from Q, shifted right by 14.
* pi/2-BPSK (formats 3 and 4 with ``pi2bpsk``): ``I + Q`` for even ``n`` and
  ``Q - I`` for odd ``n``, shifted right by 15. This removes the pi/2 rotation
  of 38.211 clause 5.1.1. The symbol index ``n`` counts across the whole user,
  not per OFDM symbol, so a format 4 user with a cover of length 4 (three
  symbols a data symbol) alternates across symbol boundaries.
* The rounded value is clipped to -31 .. +31. The code -32 is never produced,
  so the negation below cannot overflow.
* The LLR is negated where the scrambling bit ``c(k)`` is 1, with ``k`` the
  coded bit's position in the user's stream from 0. ``c`` is the Gold sequence
  with ``c_init = n_RNTI * 2^15 + n_ID`` (``rnti`` and ``data_id``), as in
  38.211 clauses 6.3.2.5.1 and 6.3.2.6.1.

A positive LLR means bit 0. The extra shift for pi/2-BPSK gives a noiseless
unit symbol the same LLR in both modulations: at gain 10 (160 in U12.4) a
QPSK component of 2,896 and a BPSK sum of 5,792 both give 28.

.. list-table:: Arithmetic
   :header-rows: 1

   * - Quantity
     - Width
     - Note
   * - I, Q
     - 16 signed
     - unit magnitude 2^12
   * - gain
     - 16 unsigned
     - U12.4, one per de-precoded symbol, one per RE for format 2
   * - component
     - 17 signed
     - I, Q, ``I + Q`` or ``Q - I``
   * - product
     - 33 signed
     - component times gain
   * - rounded
     - 35 signed
     - ``product + 2^13`` (QPSK) or ``+ 2^14`` (BPSK), then the shift
   * - LLR
     - 6 signed
     - -31 .. +31

UCI field split
---------------

The first part carries the HARQ-ACK/SR tag (0) when ``part1_is_harq`` is set
and the CSI part 1 tag (1) otherwise. The second part carries the CSI part 2
tag (2). Its size is ``G2 = E_tot - G1``, with ``G1 = part1_bits`` and
``E_tot`` as in the specification's derived quantities. With QPSK an odd
``part1_bits`` gives part 1 ``G1 - 1`` LLRs and part 2 ``E_tot - G1 + 1``,
and the headers and the ring layout's word counts follow these sizes. A part
of size 0 has no header and no words.

Format 2 takes the first ``G1`` coded bits in stream order for part 1 and the
rest for part 2.

Formats 3 and 4 follow 38.212 clause 6.3.1.6. The data symbols fall into the
sets of its Table 6.3.1.6-1. A data symbol is in set 0, 1 or 2 when its
distance to the nearest DMRS symbol is 1, 2 or 3, which gives the table for
every duration and DMRS position. With ``N_sc`` modulation symbols per data
symbol (``12 M`` for format 3, ``12 / SF`` for format 4), ``Q_m`` bits each,
and ``P = floor(G1 / Q_m)`` part 1 modulation symbols:

* Set ``j`` is the first set at which the cumulative capacity
  ``N_sc * (n_0 + ... + n_j)`` reaches ``P``. Sets below ``j`` go wholly to
  part 1 and sets above it wholly to part 2.
* Set ``j`` holds ``R = P - N_sc * (n_0 + ... + n_{j-1})`` part 1 symbols.
  Each of its ``n_j`` data symbols gets ``floor(R / n_j)`` of them, and the
  first ``R mod n_j`` data symbols of the set in time order get one more.
  These are ``N-bar`` and ``M`` of the clause, with ``gamma`` 1 for the first
  ``M`` symbols.
* In a data symbol of set ``j`` the part 1 symbols are the lowest subcarriers,
  so they come first in the stream. Both bits of a QPSK symbol go to the same
  part.

Because the split is in whole modulation symbols, an odd ``part1_bits`` with
QPSK loses its last bit to part 2. The standard's rate matching never produces
one. A ``part1_bits`` above ``E_tot`` is clipped to ``E_tot``, although the
sequencer rejects such users first.

Ring layout
-----------

Each user takes one contiguous run of ring words:

#. the part 1 header, then ``ceil(G1 / 6)`` data words,
#. the part 2 header, then ``ceil(G2 / 6)`` data words.

Word formats are those of the specification's soft buffer. Six LLRs fill a
word from LLR 0 upward, and a field's last word has zeros above its last LLR.
Before it writes anything, the planner waits until the ring has room for the
whole run:

``run <= 2048 - (reserve_pointer - soft_read_pointer)``

where ``reserve_pointer`` is the end of the space already reserved, which can
be ahead of ``soft_commit_pointer`` by one user. All pointers are 12 bits,
the top bit being the wrap bit. We compute ``ceil(n / 6)`` as
``floor((n + 5) * 10923 / 2^16)``, which is exact for ``n`` below 32,768.

The user is committed when its last LLR has been written. The word with that
LLR, the new ``soft_commit_pointer`` and the ``user_done`` pulse appear in the
same cycle. Header words are always written before the user's first LLR is
issued.

Structure
---------

The unit runs on one gated clock whose enable is ``busy | reset |
context_valid | symbol_valid``.

* Planner (``demapper_planner.sv``). It takes a context as soon as it is free,
  walks the user's symbols to find the sets and their capacities, divides the
  split set's part 1 symbols by its symbol count one quotient bit a cycle,
  computes the word counts, reserves the run and writes the headers. A plan
  takes 13 cycles for a one-symbol format 2 user and up to 34 for a 14-symbol
  format 3 user, and it overlaps the previous user's stream.
* Scrambler (``demapper_scrambler.sv``). One ``gold_sequence`` generator
  delivers 4 bits a step into a 32-bit queue, user after user in stream order.
  It positions for the next user (16 cycles) as soon as the current user's
  last bits are queued, so the queue covers the gap for long users.
* Front end (``demapper.sv``). It holds one symbol, issues one LLR a cycle,
  chooses the field, word address and slot from per-field counters, and
  promotes the next plan when the current user's last LLR issues.
* Arithmetic (``demapper_llr.sv``). Partial products of the component with
  the low and high gain bytes, then their sum with the rounding constant, then
  the shift, clip and negation, one register stage each.
* Packing (``demapper.sv``). Two 36-bit accumulators, one per field, because
  the fields interleave in the stream of formats 3 and 4. Data words win the
  write port over header words.

Timing
------

* One LLR a cycle: a QPSK symbol every 2 cycles and a pi/2-BPSK symbol every
  cycle, sustained within a user.
* Between users the stream does not stop when the next plan and its
  scrambling bits are ready. The scrambler needs about ``17 + E_tot / 4``
  cycles per user, so the shortest users (format 2, one PRB, one symbol, 16
  LLRs) take 21 cycles each at full input rate, against the 24 that the
  combiner spends on such a user.
* A data word is on the write port 5 cycles after the LLR that completes it
  issues, which is at most 6 cycles after its symbol was accepted.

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
   * - ``context_valid``, ``context_ready``
     - in, out
     - 1
     - one user; ready while the planner is free and low in reset
   * - ``context_user``, ``context_descriptor``
     - in
     - 7, 128
     - user index and ``descriptor_t``
   * - ``context_slot_number``
     - in
     - 8
     - not used, because data scrambling does not depend on the slot
   * - ``symbol_valid``, ``symbol_ready``
     - in, out
     - 1
     - one modulation symbol; ready only once the user's plan is in place
   * - ``symbol_i``, ``symbol_q``, ``symbol_gain``
     - in
     - 16 each
     - see Arithmetic
   * - ``symbol_last_symbol``
     - in
     - 1
     - not used, because symbol boundaries are counted from ``N_sc``
   * - ``symbol_last_user``
     - in
     - 1
     - last symbol of the user
   * - ``soft_write_valid``, ``soft_write_address``, ``soft_write_data``
     - out
     - 1, 11, 39
     - one ring word a cycle at most
   * - ``soft_commit_pointer``
     - out
     - 12
     - end of the committed words, with wrap bit
   * - ``soft_read_pointer``
     - in
     - 12
     - start of the unread words, from ``llr_output``
   * - ``user_done``
     - out
     - 1
     - one-cycle pulse per committed user

Special cases
-------------

* The context is taken as soon as the planner is free, which is normally while
  the previous user's symbols are still streaming. It is not held until the
  user's last symbol.
* Every user must bring exactly ``E_tot / Q_m`` symbols, the last one marked
  with ``symbol_last_user``. A shorter or longer stream is not detected and
  misplaces the following users.
* A core reset clears the plan, the held symbol, the pipeline, the scrambling
  queue and all pointers. ``context_ready`` and ``symbol_ready`` are gated by
  ``reset``, so no context or symbol is accepted in any reset cycle.

Verification
------------

``tests/model/test_demapper.py`` checks the model: the signs of noiseless QPSK
and pi/2-BPSK users for all three formats, descrambling as its own inverse,
the rounding and clipping, and the field split against the pseudo-code of
38.212 clause 6.3.1.6 for every row of Table 6.3.1.6-1 (with and without
additional DMRS, and the hopping case of 4 symbols) at several sizes.

``tests/units/demapper/run.sh`` runs the RTL on vectors that
``generate_vectors.py`` writes into ``tests/cases/demapper``. A consumer in
the bench advances ``soft_read_pointer``, checks every ring word against the
model when it reads it, and flags a word written twice before it is read.

.. list-table:: Unit bench runs
   :header-rows: 1

   * - Run
     - Traffic
     - Result
   * - random_flow
     - 70 mixed users, random gaps on both inputs, consumer at 30%
     - pass
   * - full_rate
     - the same users with no gaps
     - pass, 31,818 LLRs in 31,904 cycles
   * - slow_consumer
     - consumer at 3%, the ring fills and the planner waits
     - pass
   * - reset_mid_traffic
     - reset after 19 users, then the whole run again
     - pass
   * - small_users
     - 128 one-PRB, one-symbol format 2 users, no gaps
     - pass, 2,691 cycles (21 a user)

A corrupted ring word and a corrupted commit pointer in the vectors were both
reported as errors. The bench also passes in
four-state simulation and from random register contents at power-up.

Synthesis of the unit alone on the slow RVT libraries gives about 6,300 cells
(1,191 registers) and meets 1.0 GHz by the synthesis estimate. The Gold
generator accounts for about 1,400 of them and the planner for 2,300.
