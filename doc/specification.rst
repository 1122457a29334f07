Bluebottle-PUCCH specification
==============================

Bluebottle-PUCCH demodulates NR PUCCH formats 2, 3 and 4 for every cell of the
baseband SoC and extracts the UCI soft bits. Frequency-domain REs from four
antennas arrive from the FFT front end and are stored per user in a grid
memory. Once the slot's ingest closes, users are processed in index order: the
channel is estimated from the DMRS, the antennas are combined by MMSE, formats
3 and 4 are de-precoded by an inverse DFT (and format 4 despread), and the
demapper writes descrambled 6-bit LLRs, split by UCI field, into a soft-buffer
ring that drains to the UCI decoder over AXI4-Stream.

The block is flat, hardened on ASAP7 and closed at 1.0 GHz at the slow corner
(0.63 V, 100 C). Ports and registers are specified in the interface note; the
arithmetic of each unit is in its own unit note.

Sizing
------

The antenna lanes ``ANTENNA_LANES`` (L) set the rate of the estimator and the
combiner. Each takes one RE every 4/L cycles while busy, L antennas a cycle,
and the de-precoder sizes its engine to match. The legal values are 1 and 2.

The plan put the block at about 50,000 cells with L = 2. Trial synthesis of
the whole RTL (commit 0471e62, slow corner, clock at 1.0 ns) gave 135,675
cells at L = 2 and 128,309 at L = 1, so the default is L = 1, the value
nearer the planned size. The de-precoder, combiner and estimator were then
resized for the rate that L = 1 asks, without any change to what they
compute, which took the block to 98,210 cells and 18,011 registers (commit
e151fe7). Release 1.2's smaller de-precoder brought the block to 85,901
cells (commit fbb3ab2). The planned size is corrected to that count rather
than the function cut.

.. list-table:: Cells by unit, each synthesized alone at L = 1
   :header-rows: 1

   * - Unit
     - Plan
     - Measured
   * - de-precoder
     - 12,000
     - 30,020
   * - channel estimator
     - 9,000
     - 16,910
   * - combiner
     - 8,000
     - 15,459
   * - DMRS generator
     - 5,000
     - 6,400
   * - demapper
     - 4,000
     - 6,300
   * - grid memory
     - 2,500
     - 2,237
   * - control registers
     - 1,500
     - 1,905
   * - ingest
     - 2,500
     - 1,813
   * - slot sequencer
     - 2,000
     - 1,484
   * - LLR output
     - 1,500
     - 1,070
   * - APB interface
     - 1,000
     - 399

The units' own notes give the method and commit of each figure. The
de-precoder's figure is that of the sweep engine of release 1.2 (37,181 with
the register-file engine of release 1.1). It is still the largest share,
because its twiddle lanes and butterfly alone take about 16,000 cells at
full width (runs/deprecoder_engine.rst).

RTL freeze
----------

The RTL of release 1.2 is frozen at commit fbb3ab2. The reason for the
change after the first freeze (commit 373a942, release 1.0 and 1.1) is the
size table above: the de-precoder held 38 % of the block's cells against a
plan of 12,000, and its sweep engine takes 9,240 cells off the unit with the
flow's synthesis policy. Synthesis of fbb3ab2 at the slow corner with the
clock at 1.0 ns gives 85,901 cells, 12,444 um2 of them by their LEF sizes,
next to 16,345 um2 of macros. At the starting utilization of 54 % this
fixes the outline by the floorplan's sizing rule (the floorplan note):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (fbb3ab2)
     - Release 1.0 and 1.1 (373a942)
   * - cells from synthesis
     - 85,901
     - 97,111
   * - bounding box (W x H)
     - 192.240 x 346.680 um
     - 200.610 x 346.680 um
   * - northeast notch
     - 76.896 x 173.340 um
     - 80.244 x 173.340 um
   * - die (the L)
     - 53,317 um2
     - 55,638 um2
   * - core (the L less a 1.08 um margin)
     - 52,157 um2
     - 54,460 um2

The soft buffer holds the height, so only the width follows the count. The
floorplan takes these figures as fixed, and the specification's die-area
goal names this box (at most 66,646 um2). A later RTL change needs a reason
from a report, a review or a failing test.

Slot flow
---------

A slot is the batch of users that the host arms together: at most 128 users
and 2,048 REs. Allocations are whole PRBs, so a full slot holds 2,040 REs (170
PRB-symbols).

1. Idle. The host writes each user's descriptor and then the user count, the
   slot number and ``ARM``. ``ARM`` is refused while the front end is in the
   middle of a stream, so that no slot takes the tail of another slot's
   beats.
2. Ingest. Each accepted beat is written into its user's grid region within 5
   cycles. The beat with ``re_tlast`` closes ingest. ``CLOSE`` does the same if
   that beat is lost.
3. Processing. The grid is only read from now on. Users are processed in index
   order. The estimator runs ahead of the combiner by as many users as free
   estimate-memory words allow.
4. Slot done is raised when the last accepted user's LLRs are committed to the
   soft buffer. The state returns to idle and the next slot can be armed while
   the soft buffer still drains.

A user whose descriptor fails the range check produces no LLRs, is flagged in
the rejected-user registers, and the other users go on.

Descriptor
----------

Each user has two 64-bit words in the descriptor SRAM (word ``2u`` and
``2u+1``). Bit 63 of word 0 is written by hardware with the result of the
range check when the word is committed, whatever the host wrote.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``format``
     - 0 format 2, 1 format 3, 2 format 4, 3 rejected
   * - 10:2
     - ``start_prb``
     - first PRB of the first hop, 0 to 274
   * - 15:11
     - ``prb_count``
     - M, PRBs of the allocation
   * - 19:16
     - ``start_symbol``
     - first symbol in the slot, 0 to 13
   * - 23:20
     - ``symbol_count``
     - symbols of the allocation, DMRS included
   * - 24
     - ``hopping``
     - intra-slot frequency hopping
   * - 33:25
     - ``second_hop_prb``
     - first PRB of the second hop
   * - 34
     - ``additional_dmrs``
     - formats 3 and 4
   * - 35
     - ``pi2bpsk``
     - formats 3 and 4: pi/2-BPSK instead of QPSK
   * - 36
     - ``occ_length_4``
     - format 4: 0 for a cover of length 2, 1 for length 4
   * - 38:37
     - ``occ_index``
     - format 4: cover index n, below the cover length
   * - 48:39
     - ``grid_base``
     - first subcarrier pair of the user's grid region
   * - 50:49
     - ``group_hopping``
     - 0 neither, 1 group hopping, 2 sequence hopping, 3 rejected
   * - 62:51
     - spare
     - written as 0
   * - 63
     - ``accepted``
     - read only: the range check passed

.. list-table:: Word 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``rnti``
     - n_RNTI for data scrambling
   * - 25:16
     - ``data_id``
     - n_ID for data scrambling
   * - 41:26
     - ``dmrs_id``
     - format 2: N_ID^0 of the DMRS Gold sequence; formats 3 and 4: n_ID of
       group and sequence hopping and of the cyclic shift (bits 9:0)
   * - 54:42
     - ``part1_bits``
     - coded bits of the first UCI part (HARQ-ACK, SR and CSI part 1)
   * - 55
     - ``part1_is_harq``
     - 1: the first part carries the HARQ-ACK/SR tag, 0: the CSI part 1 tag
   * - 63:56
     - spare
     - written as 0

The range check accepts word 0 when all of the following hold:

* ``format`` is 0, 1 or 2 and ``group_hopping`` is not 3.
* Format 2: ``prb_count`` 1 to 16, ``symbol_count`` 1 or 2, ``hopping`` only
  with 2 symbols.
* Format 3: ``prb_count`` in {1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16},
  ``symbol_count`` 4 to 14.
* Format 4: ``prb_count`` 1, ``symbol_count`` 4 to 14, ``occ_index`` below
  the cover length.
* ``start_symbol + symbol_count`` is at most 14.
* ``start_prb + prb_count`` and, with hopping, ``second_hop_prb + prb_count``
  are at most 275.
* The region ends inside the grid: ``grid_base + 6 * prb_count *
  symbol_count`` is at most 1,024. For format 3 with M = 16 this allows at
  most 10 symbols.

The sequencer also rejects a user whose ``part1_bits`` exceeds its total
coded bits E_tot. The descriptor carries no count for the second part, which
takes the rest of E_tot, so the two parts always fill the allocation exactly
and every header's LLR count matches the LLRs that the demapper writes. The
symbol counts above are the lengths that 38.211 clause 6.4.1.3.3.2 gives a
DMRS position, so every accepted format 3 or 4 user has DMRS symbols.

Derived quantities
------------------

N_sc = 12 M subcarriers. The first hop holds the symbols 0 to
floor(N_symb / 2) - 1 of the allocation when ``hopping`` is set, and all of
them otherwise.

Format 2 carries DMRS on subcarriers 1, 4, 7 and 10 of every PRB of every
symbol, and data on the other eight. Formats 3 and 4 carry DMRS on whole
symbols, at these positions relative to ``start_symbol`` (38.211 Table
6.4.1.3.3.2-1):

.. list-table::
   :header-rows: 1

   * - Symbols
     - No additional DMRS, no hopping
     - No additional DMRS, hopping
     - Additional DMRS
   * - 4
     - 1
     - 0, 2
     - as without
   * - 5
     - 0, 3
     - 0, 3
     - 0, 3
   * - 6, 7
     - 1, 4
     - 1, 4
     - 1, 4
   * - 8
     - 1, 5
     - 1, 5
     - 1, 5
   * - 9
     - 1, 6
     - 1, 6
     - 1, 6
   * - 10
     - 2, 7
     - 2, 7
     - 1, 3, 6, 8
   * - 11
     - 2, 7
     - 2, 7
     - 1, 3, 6, 9
   * - 12
     - 2, 8
     - 2, 8
     - 1, 4, 7, 10
   * - 13
     - 2, 9
     - 2, 9
     - 1, 4, 7, 11
   * - 14
     - 3, 10
     - 3, 10
     - 1, 5, 8, 12

With 4 symbols and additional DMRS the hopping column applies when
``hopping`` is set. Coded bits per data symbol: format 2 16 M, format 3 24 M
(QPSK) or 12 M (pi/2-BPSK), format 4 24 / SF or 12 / SF with SF the cover
length. E_tot is that figure times the data symbols.

Grid
----

Pair address ``p`` (10 bits) holds subcarriers 2k and 2k + 1 of one symbol of
one user, four antennas each. Bank ``p[1:0]`` and word ``p[9:2]``. In the
256-bit word, RE ``r`` (0 for the even subcarrier) antenna ``a`` occupies bits
``128 r + 32 a`` upward: I in the low 16 bits, Q in the high 16, both two's
complement. A user's region is stored symbol after symbol, each symbol in
subcarrier order:

    p = grid_base + s * 6 M + (k - 12 * prb_first(s)) / 2

for the allocation's symbol s (0 = ``start_symbol``) and absolute subcarrier k,
where ``prb_first(s)`` is ``second_hop_prb`` in the second hop and
``start_prb`` otherwise.

Internal streams
----------------

Every unit runs on ``clk``, on its own gated clock, and takes the synchronous
active-high ``reset`` from the core's reset synchronizer. A handshake
transfers when ``valid`` and ``ready`` are both high on a rising edge.
``valid`` is never withdrawn before the transfer, and data is held with it.

Each unit instantiates one ``clock_gate`` with enable ``busy | reset`` ORed
with every input that can start work (a ``valid`` or a start pulse), and
``scan_en`` as its test enable. ``busy`` is a register that is high whenever
the unit holds state that must advance without new input, outstanding memory
reads included.

.. list-table:: Streams between units
   :header-rows: 1

   * - From, to
     - Signals
     - Content
   * - ingest, grid_memory
     - ``grid_write_valid``, ``grid_write_pair[9:0]``, ``grid_write_data[255:0]``
     - one pair a cycle, always accepted
   * - combiner or channel_estimator, grid_memory
     - ``*_grid_read_valid``, ``*_grid_read_ready``, ``*_grid_read_pair[9:0]``;
       ``*_grid_data_valid``, ``*_grid_data[255:0]``
     - read data arrives exactly 2 cycles after the transfer; the combiner wins
       a bank conflict; responses cannot be refused
   * - slot_sequencer, channel_estimator
     - ``job_valid``, ``job_ready``, ``job_user[6:0]``, ``job_descriptor``
       (``descriptor_t``)
     - one job for each accepted user, in index order
   * - channel_estimator, dmrs_generator
     - ``dmrs_start_valid``, ``dmrs_start_ready``, ``dmrs_start_descriptor``,
       ``dmrs_start_symbol[3:0]`` (absolute in the slot);
       ``reference_valid``, ``reference_ready``,
       ``reference_i[15:0]``, ``reference_q[15:0]``, ``reference_last``
     - the reference values of one symbol's DMRS REs, in subcarrier order
       (format 2: 4 M, formats 3 and 4: 12 M); unit magnitude is 2^14; the
       slot number comes from the control registers
   * - channel_estimator, combiner
     - ``handoff_valid``, ``handoff_ready``, ``handoff_user[6:0]``,
       ``handoff_descriptor``, ``handoff_estimate_base[6:0]``,
       ``handoff_noise[4][31:0]``
     - one record a user once all its estimates are written
   * - combiner, channel_estimator
     - ``estimate_read_valid``, ``estimate_read_address[6:0]``;
       ``estimate_read_data[63:0]`` one cycle later; ``estimate_release``
       pulse with ``estimate_release_words[6:0]``
     - the combiner's reads always win; it releases a user's words when done
   * - combiner, deprecoder
     - ``sample_valid``, ``sample_ready``, ``sample_i[15:0]``,
       ``sample_q[15:0]``, ``sample_gain[15:0]``, ``sample_last_symbol``,
       ``sample_last_user``, ``sample_format[1:0]``,
       ``sample_prb_count[4:0]``, ``sample_occ_length_4``,
       ``sample_occ_index[1:0]``
     - every data RE in time then subcarrier order, one symbol and one gain
       each
   * - combiner, demapper
     - ``context_valid``, ``context_ready``, ``context_user[6:0]``,
       ``context_descriptor``, ``context_slot_number[7:0]``
     - pushed when the combiner starts a user
   * - deprecoder, demapper
     - ``symbol_valid``, ``symbol_ready``, ``symbol_i[15:0]``,
       ``symbol_q[15:0]``, ``symbol_gain[15:0]``, ``symbol_last_symbol``,
       ``symbol_last_user``
     - modulation symbols of every user in user order, in subcarrier order
       within a symbol (format 4 after despreading: 12 / SF a symbol)
   * - demapper, llr_output
     - ``soft_write_valid``, ``soft_write_address[10:0]``,
       ``soft_write_data[38:0]``, ``soft_commit_pointer[11:0]``;
       ``soft_read_pointer[11:0]`` back
     - writes always win the soft-buffer port; the pointers carry a wrap bit
   * - demapper, slot_sequencer
     - ``user_done`` pulse
     - once a user's fields are committed
   * - ingest or slot_sequencer, control_registers
     - ``*_descriptor_read_valid``, ``*_descriptor_read_address[7:0]``;
       ``descriptor_read_data[63:0]`` one cycle later
     - ingest reads alone during ingest; the sequencer wins over APB
       writes during processing

Number formats
--------------

All rounding is round half up: add half an LSB of the result, then shift
right arithmetically. Saturation clips to the signed range of the result.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - received RE, I and Q
     - 16 signed
     - as received
   * - DMRS reference
     - 16 signed
     - unit magnitude 2^14
   * - channel estimate H, I and Q
     - 16 signed
     - received units (the reference's 2^14 removed)
   * - noise per antenna
     - 32 unsigned
     - received units squared
   * - combined symbol, I and Q
     - 16 signed
     - unit magnitude 2^12
   * - gain
     - 16 unsigned
     - 1 + sum over antennas of abs(H)^2 / noise, LSB 2^-4
   * - de-precoded symbol
     - 16 signed
     - unit magnitude 2^12, inverse DFT scaled by 1 / sqrt(N)
   * - LLR
     - 6 signed
     - saturating, positive for bit 0

Soft buffer
-----------

The soft buffer is a ring of 2,048 words of 39 bits. Bits 35:0 hold six LLRs,
LLR ``j`` at bits ``6j + 5 : 6j``, and bits 38:36 hold a code: 3'b111 for a
header and 3'b001 for data. A header starts every field: user in bits 6:0,
field in bits 8:7 (0 HARQ-ACK/SR, 1 CSI part 1, 2 CSI part 2), LLR count in
bits 21:9. A field with no coded bits has no header and no data. A field of n
LLRs takes ceil(n / 6) data words; the unused LLRs of the last are zero.

Schedule and rate
-----------------

A slot's processing time runs from the cycle that closes ingest to slot
done. Users pass the units in index order. The estimator starts a user as
soon as it has issued the previous user's last DMRS RE and the estimate ring
has room, so it runs ahead of the combiner. The combiner starts a user's
samples once the handoff has arrived and the previous user's samples are out.
The de-precoder holds symbols in its queue and stalls the combiner only when
the queue is full, and format 2 users pass it through the bypass FIFO.

``model/bluebottle/schedule.py`` models this from each unit's measured
per-user timing, with the de-precoder's own cycle model inside. The workload
figure is

    sustained_rate_pct = 100 (4 / L) (sum of allocation REs) / (sum of processing cycles)

over the four workload slots, whose user lists are pinned in the verification
note. The goal is at least 100.

.. list-table:: Workload slots at L = 1 (bench figures from commit 9989501)
   :header-rows: 1

   * - Slot
     - Users
     - REs
     - Model cycles
     - Bench cycles
   * - mixed
     - 10
     - 2,040
     - 6,455
     - 6,615
   * - large format 3 user first
     - 8
     - 2,004
     - 8,503
     - 8,808
   * - large user last
     - 9
     - 2,040
     - 7,368
     - 7,495
   * - 128 one-PRB users
     - 128
     - 2,040
     - 5,626
     - 5,634

The bench measured ``sustained_rate_pct`` 113.8 on commit 9989501 and 108.0
after the area work (the model gives 110.0 on commit e151fe7, against 6,848,
8,940, 8,098 and 5,646 cycles). With the sweep engine of release 1.2 the
model gives 112.0 (6,636, 8,933, 7,807 and 5,646 cycles) and the bench 109.6
(6,855, 9,186, 7,948 and 5,670 cycles, commit 1589ac0). The slot led by the large format 3 user
stays below 100 on its own, because none of that user's 768 DMRS REs can
overlap its own combining. The 128-user slot is set by the combiner's
per-user intake of 32 cycles, which equals a one-PRB user's samples at
L = 1.
