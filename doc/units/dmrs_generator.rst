DMRS generator
==============

The DMRS generator produces the reference values of one DMRS symbol at a time
for the channel estimator. The estimator starts a symbol with the user's
descriptor and the symbol's number in the slot, and the unit returns one
value ``r`` (not conjugated) per DMRS RE in subcarrier order, at unit
magnitude 2^14, with ``reference_last`` on the last one.

* Format 2 (38.211 clause 6.4.1.3.2): 4 M QPSK values, for subcarriers 1, 4,
  7 and 10 of each PRB, taken from the Gold sequence.
* Formats 3 and 4 (38.211 clauses 5.2.2 and 6.4.1.3.3.1): the 12 M values of
  the low-PAPR sequence with group or sequence hopping and the slot's cyclic
  shift.

The unit sets up the next symbol while the current one streams, so at full
output rate a symbol follows the previous one without a gap once its set-up
is shorter than the previous stream.

The Gold sequence generator ``gold_sequence`` of 38.211 clause 5.2.1 belongs
to this unit but is also used on its own by the demapper. It is described at
the end of this note.

Structure
---------

All parts run on the unit's gated clock. The clock gate is enabled by
``reset``, ``dmrs_start_valid`` and the two busy terms: set-up not idle, and
stream active or any pipeline stage valid.

* Set-up (``dmrs_generator_setup.sv``). It takes a start, derives the Gold
  start values, runs the Gold engine, reads the hopping and cyclic-shift bits
  and computes the sequence parameters. The result is a context record, held
  until the stream takes it.
* Gold engine (``gold_sequence_pair.sv``). One jump-ahead engine loads either
  of two running positions. Format 2 streams its bits from one position while
  the next symbol is positioned in the other.
* Stream (``dmrs_generator_stream.sv``). A sequencer advances the phase terms
  one value a cycle. A six-stage pipeline turns each phase into I and Q through
  the octant table (``dmrs_generator_unit_table.sv``). The phase table of the
  12- and 24-point base sequences is in ``dmrs_generator_phi_table.sv``.
  Format 2 values go from the Gold bits straight to the output register.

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
     - n_s from the control registers, sampled with the start
   * - ``dmrs_start_valid``, ``dmrs_start_ready``
     - in, out
     - 1
     - one DMRS symbol to generate
   * - ``dmrs_start_descriptor``
     - in
     - 128
     - the user's descriptor (``descriptor_t``)
   * - ``dmrs_start_symbol``
     - in
     - 4
     - symbol l of the DMRS symbol, absolute in the slot
   * - ``reference_valid``, ``reference_ready``
     - out, in
     - 1
     - reference stream
   * - ``reference_i``, ``reference_q``
     - out
     - 16
     - reference value, two's complement, unit magnitude 2^14
   * - ``reference_last``
     - out
     - 1
     - last value of the symbol

The descriptor, the symbol and the slot number are captured when the start
transfers, and the unit uses its own copy for the whole symbol.
``dmrs_start_ready`` is high while the set-up is idle and low during reset.
It rises again once the stream has taken the previous context, which is when
that symbol's first value issues. Starts are served strictly in order, and
the values of one symbol are never interleaved with those of another.

Format 2
--------

Value ``m`` of the symbol is::

    r(m) = (11585 (1 - 2 c(2 m')), 11585 (1 - 2 c(2 m' + 1)))

with ``m' = 4 P + m`` and ``P`` the first PRB of the symbol's hop
(``second_hop_prb`` in the second hop, ``start_prb`` otherwise). The PRB
numbers in the descriptor are common resource block numbers, so ``m'`` counts
from common resource block 0. The Gold sequence starts at bit ``8 P`` with::

    c_init = (2^17 (14 n_s + l + 1) (2 N_ID^0 + 1) + 2 N_ID^0) mod 2^31

and ``N_ID^0 = dmrs_id`` (16 bits). The second hop starts with the symbol
``floor(symbol_count / 2)`` of the allocation when ``hopping`` is set. 11585
is 2^14 / sqrt(2) rounded.

Formats 3 and 4
---------------

The reference of the symbol is the low-PAPR sequence of length 12 M with
delta = 0::

    r(n) = exp(j alpha n) rbar(n),   alpha = 2 pi k / 12,   n = 0 .. 12 M - 1

Group, sequence and cyclic shift
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We take ``n_ID = dmrs_id[9:0]`` for all three quantities. ``n_hop`` is 1 in the
second hop and 0 otherwise. Each Gold read below is LSB first, that is the
value is the sum of ``2^m c(offset + m)``.

.. list-table::
   :header-rows: 1

   * - ``group_hopping``
     - Gold ``c_init``
     - Offset
     - Result
   * - 0, neither
     - none
     -
     - ``u = n_ID mod 30``, ``v = 0``
   * - 1, group hopping
     - ``floor(n_ID / 30)``
     - ``8 (2 n_s + n_hop)``
     - ``f_gh`` = 8 bits mod 30, ``u = (f_gh + n_ID mod 30) mod 30``, ``v = 0``
   * - 2, sequence hopping
     - ``32 floor(n_ID / 30) + n_ID mod 30``
     - ``2 n_s + n_hop``
     - ``u = n_ID mod 30``, ``v`` = 1 bit for M of 6 or more, else 0
   * - every code, cyclic shift
     - ``n_ID``
     - ``8 (14 n_s + l)``
     - ``n_cs`` = 8 bits, ``k = (m0 + n_cs) mod 12``

These follow 38.211 clauses 6.3.2.2.1 and 6.3.2.2.2 with ``m_cs = 0``.
``m0`` is 0 for format 3. For format 4 it follows 38.211 Table 6.4.1.3.3.1-1:

.. list-table::
   :header-rows: 1

   * - Cover length
     - ``occ_index`` 0
     - 1
     - 2
     - 3
   * - 2
     - 0
     - 6
     -
     -
   * - 4
     - 0
     - 6
     - 3
     - 9

Base sequence
^^^^^^^^^^^^^

For M of 1 and 2, ``rbar(n) = exp(j phi(n) pi / 4)`` with ``phi`` from 38.211
Tables 5.2.2.2-2 (length 12) and 5.2.2.2-4 (length 24), row ``u``. Both
tables are typed into the model and the RTL.

For M of 3 or more, ``rbar(n) = exp(-j pi q m (m + 1) / N_ZC)`` with
``m = n mod N_ZC`` and ``N_ZC`` the largest prime below 12 M. We compute the
root without fractions:

* ``A = floor(2 N_ZC (u + 1) / 31)``, which is ``floor(2 qbar)``.
* ``q = floor((A + 1) / 2) + v`` for even ``A`` and ``- v`` for odd ``A``,
  then reduced mod ``N_ZC``.

.. list-table:: N_ZC by PRB count
   :header-rows: 1

   * - M
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - N_ZC
     - 31
     - 47
     - 59
     - 71
     - 83
     - 89
     - 107
     - 113
     - 131
     - 139
     - 151
     - 167
     - 179
     - 191

The range check admits only the format 3 PRB counts of the specification, so
M of 7, 11, 13 and 14 are never started. They are tabulated to keep the unit's
behaviour defined.

Phase to I and Q
----------------

The phase of every value of formats 3 and 4 is an exact fraction ``P / D`` of
a turn:

* Tabulated sequences: ``D = 24`` and ``P = (2 k n + 3 phi(n)) mod 24``.
* Zadoff-Chu sequences: ``D = 12 N_ZC`` and
  ``P = (N_ZC k n - 12 q m (m + 1) / 2) mod D``.

It is rounded half up to a table address of 10 bits, 1/1024 turn::

    a = floor((2048 P + D) / (2 D)) mod 1024

The octant table holds ``C(x) = round(2^14 cos(2 pi x / 1024))`` and
``S(x) = round(2^14 sin(2 pi x / 1024))`` for ``x = 0 .. 128``, 15 bits
unsigned each. With ``o = a[9:7]``, ``x = a[6:0]`` for even ``o`` and
``x = 128 - a[6:0]`` for odd ``o``, the value is:

.. list-table::
   :header-rows: 1

   * - ``o``
     - I
     - Q
   * - 0
     - C(x)
     - S(x)
   * - 1
     - S(x)
     - C(x)
   * - 2
     - -S(x)
     - C(x)
   * - 3
     - -C(x)
     - S(x)
   * - 4
     - -C(x)
     - -S(x)
   * - 5
     - -S(x)
     - -C(x)
   * - 6
     - S(x)
     - -C(x)
   * - 7
     - C(x)
     - -S(x)

The tabulated points land on the QPSK values (+-11585, +-11585) exactly. Over
all PRB counts, groups, both ``v`` and every ``k``, the largest distance from
``2^14 exp(j 2 pi P / D)`` is 50.6 LSB, below the bound of 51 LSB that the
model tests hold. The bound follows from half an address (pi/1024 rad) plus
the table's own rounding.

The RTL keeps every phase as a pair: whole addresses (10 bits) and a remainder
below ``D`` in 1/(1024 D) turn. The steps are exact in this form, so the
stream adds pairs and rounds without a multiplier:

* The cyclic shift term ``N_ZC k n`` grows by ``N_ZC k`` a value, which is
  ``floor(256 k / 3)`` addresses and a remainder of ``4 N_ZC (k mod 3)``
  (with ``N_ZC`` taken as 2 for the tables).
* The Zadoff-Chu term ``12 q m (m + 1) / 2`` grows by ``12 q (m + 1)`` from
  ``m`` to ``m + 1``, and that step grows by ``12 q``. ``12 q`` is
  ``floor(1024 q / N_ZC)`` addresses and a remainder of
  ``12 (1024 q mod N_ZC)``. The set-up divides ``1024 q`` by ``N_ZC`` one
  quotient bit a cycle. Both restart when ``m`` wraps to 0.
* The table term of the tabulated sequences, ``-3 phi / 24`` turn, is a whole
  number of addresses.
* The address is the whole part plus 1 when twice the remainder reaches
  ``D``.

Set-up
------

After a start the set-up runs these steps, one state each:

1. Derive (1 cycle): hop, first PRB, ``floor(n_ID / 30)`` and the Gold
   offsets. The format 2 product ``(14 n_s + l + 1) (2 N_ID^0 + 1) mod 2^14``
   is then formed two multiplier bits a cycle over 7 cycles, which ends before
   the engine takes ``c_init``.
2. Launch. Format 2 loads the engine position that the stream does not hold.
   Formats 3 and 4 wait until no format 2 symbol streams.
3. Position (12 cycles a load). Formats 3 and 4 load the hopping value into
   position 0 when group hopping or sequence hopping with M of 6 or more
   applies, then the cyclic shift into position 1. The 8 hopping bits are
   read while the second load runs.
4. Read (4 cycles, formats 3 and 4): the 8 cyclic-shift bits.
5. Parameters (8 cycles, formats 3 and 4): a chain of registers for ``u``,
   ``k``, the phase steps and ``q``. The constant divisions use multiply and
   shift: ``floor(x / 30) = (1093 x) >> 15`` for ``x < 1024``,
   ``(274 x) >> 13`` for ``x < 256``, ``floor(x / 12) = (342 x) >> 12`` for
   ``x < 256`` and ``floor(x / 31) = (16913 x) >> 19`` for ``x < 11,461``.
6. Divide (10 cycles, M of 3 or more): ``1024 q / N_ZC``.

Format 2 hands its context over in the cycle that the position is loaded.

Timing
------

The stream issues one value a cycle. The phase pipeline of formats 3 and 4
adds 6 cycles and format 2 adds 1. A format 2 symbol is therefore taken only
once the phase pipeline is empty, which costs up to 5 cycles after a format 3
or 4 symbol. Every stage holds while ``reference_valid`` is high and
``reference_ready`` low. The bench measures, with ``reference_ready`` always
high:

.. list-table::
   :header-rows: 1

   * - Symbol
     - First value after ``dmrs_start_valid``
     - Symbol after symbol
   * - format 2
     - 18 cycles
     - one every 16 cycles, or 4 M cycles when longer
   * - M of 1 or 2, no hopping value
     - 36 cycles
     -
   * - M of 1 or 2, hopping value
     - 49 cycles
     - one every 38 cycles
   * - M of 3 or more, no hopping value
     - 46 cycles
     -
   * - M of 3 or more, hopping value
     - 59 cycles
     - 12 M cycles for M = 16

A one-PRB format 2 symbol therefore costs 16 cycles, which is within the 24
cycles that the estimator and combiner spend on a one-PRB, one-symbol user at
L = 2. Formats 3 and 4 carry at most four DMRS symbols for 4 to 14 symbols of
data, so their set-up stays well inside the combiner's time per user.

Special cases
-------------

* Reset clears the set-up, the stream and the pipeline's valid bits. Values
  in flight are dropped, ``reference_valid`` is low from the first edge in
  reset, and a start offered in the first cycle after reset is taken.
* Descriptors that fail the range check are not started by the estimator. If
  one is, the symbol still ends: a PRB count of 0 streams 512 values, and
  formats 3 and 4 with more than 16 PRBs stream 12 M values that are not a
  defined reference.
* For ``N_ZC = 31``, ``u = 29`` and ``v = 1`` the root would be 31, a constant
  sequence. It cannot occur because ``v`` is 0 below six PRBs.

Gold sequence generators
------------------------

``gold_sequence`` gives ``c(n)`` of 38.211 clause 5.2.1 with ``N_C = 1600``,
``BITS_PER_CYCLE`` bits a step (default 2). It has no clock gate of its own and
runs on its parent's gated clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - clock, synchronous active-high reset
   * - ``start``
     - in
     - 1
     - one-cycle pulse: load ``c_init`` and position at ``offset``
   * - ``c_init``
     - in
     - 31
     - initial value of the second register
   * - ``offset``
     - in
     - 15
     - first bit ``c(offset)``, 0 to 32,767
   * - ``ready``
     - out
     - 1
     - positioned, until the next start
   * - ``advance``
     - in
     - 1
     - consume ``BITS_PER_CYCLE`` bits, ignored unless ``ready``
   * - ``bits``
     - out
     - ``BITS_PER_CYCLE``
     - bit ``i`` is ``c(position + i)``, valid while ``ready``

``ready`` rises 16 cycles after the edge that samples ``start``, for every
offset, and a start while positioning restarts. Reset drops ``ready``. We do
not clock the registers up to ``1600 + offset`` times. Each register is
moved ahead by ``K = 1600 + offset`` with its characteristic polynomial
``p(z)`` (``z^31 + z^3 + 1`` and ``z^31 + z^3 + z^2 + z + 1``):

1. Eight steps form ``z^K mod p`` for both polynomials from the most
   significant end of ``K``, two bits a step. Each step raises the residue to
   the fourth power and multiplies it by ``z^d`` for the digit ``d``. Squaring
   mod ``p`` is linear over GF(2), so each step is a fixed XOR network.
2. The window ``x(K) .. x(K + 30)`` is the sum of the windows
   ``x(i) .. x(i + 30)`` for every ``i`` whose residue coefficient is 1,
   because ``z^K - (z^K mod p)`` is a multiple of ``p``. For the second
   register eight steps form this sum, four coefficients a step, while its
   window runs ahead four positions. The first register always starts from
   ``x1(0) = 1``, so its sum is a fixed map of the residue with one or two
   terms a bit.

``gold_sequence_pair`` used in this unit has the same arithmetic with one
engine and two running positions, a ``target`` input that picks the position
a start loads, and ``ready``, ``advance`` and ``bits`` per position. It sums
eight coefficients a step, so a load takes 12 cycles. A load never disturbs
the other position. The offset is taken with the start, but ``c_init`` only
on the eighth cycle after it, when the sums first need it, and it must be
held until then.

Verification
------------

The model is ``model/bluebottle/gold.py`` (``gold_bits(c_init, first,
count)``) and ``model/bluebottle/dmrs.py`` (``references(descriptor, symbol,
slot_number)``). The model tests check:

* ``test_gold.py``: Gold bits against both registers clocked directly from
  ``n = 0`` in the test, for eleven ``c_init`` and offsets from 0 to 32,767.
* ``test_dmrs.py``: the phi tables hold only -3, -1, 1 and 3 and give QPSK
  points; Zadoff-Chu autocorrelation is zero off peak; the 12 cyclic shifts of
  a base sequence are orthogonal over 12 M; the root matches the standard's
  fractional formula for every ``u`` and ``v``; the quantization error stays
  below 51 LSB against the floating-point formula; hopping results and
  format 2 values match values formed in the test; the constant divisions are
  exact over their ranges; the table address is within half an address.

The unit benches run in seconds with Verilator against vectors that the model
writes:

.. list-table::
   :header-rows: 1

   * - Bench
     - Content
     - Result
   * - ``tests/units/gold_sequence``
     - 46 offsets and ``c_init`` values at 2 and 8 bits a step, random
       advance, restart while positioning, reset while positioning; the pair
       engine loading one position while the other is read, 23 times
     - pass, 16 cycles to ``ready`` in every case, 12 for the pair
   * - ``tests/units/dmrs_generator``
     - 147 symbols of 62 users: format 2 with M of 1, 2, 3, 4, 5 and 16, hopping;
       format 3 with every PRB count and every hopping code; format 4 with
       every cover; slot numbers 0 to 255. Full rate, then random gaps and
       60 % ready, then a reset in mid-stream and a start in the first cycle
       after it
     - pass, 20,484 values

The DMRS bench also passes on the four-state simulator, and every control
output of the unit is known from the first cycle of reset. Before the DMRS
bench runs, ``check_tables.py`` compares every entry of the
RTL's phi tables, octant table, ``N_ZC`` table and phase steps with the model,
because the vectors reach only some of them. A corrupted expected value made
each bench report a failure, and a corrupted octant entry made the table check
fail.

A quick Yosys synthesis of the unit on the slow RVT libraries gives about
6,400 cells, 861 of them registers, against 5,000 planned: about 1,800 in
the Gold engine, 1,800 in the set-up, 2,200 in the stream and 800 in the two
tables. ``gold_sequence`` alone at 2 bits a step is about 1,250 cells.
With ABC's buffering and sizing, a pre-layout static timing run of that
netlist at 1.0 GHz (30 ps uncertainty, no wire load) leaves 142 ps of slack.
The worst paths are the stream's phase accumulators (805 ps). These are
estimates without placement.
