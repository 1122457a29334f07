Verification
============

The top-level testbench ``bluebottle_pucch_tb`` drives one instance ``dut`` of
``bluebottle_pucch`` with its default parameters, only through its ports. We
wrote it from the specification and the interface note, not from the RTL. The
expected outputs come from the slot-level Python model, which chains the
stage models of ``model/bluebottle`` from the RE beats a slot receives to the
LLR beats the block must send. The model also drives a test transmitter and
channel, so the bench sees realistic received REs rather than random words.

Bench
-----

``clk`` runs at the period given by ``+period_ns`` (1.0 ns by default).
``pclk`` runs at 10 ns and starts 3.1831 ns late, so its edges never meet
``clk`` edges and the crossings see a spread of phases. Both resets start
low and are released with the clocks running. ``scan_en``, ``test_mode`` and
``scan_in`` are held low.

The bench contains:

* an APB3 master that starts each access on a ``pclk`` edge, waits for
  ``apb_pready`` and returns ``apb_prdata`` and ``apb_pslverr``;
* an RE source that plays the beats of a slot, with random idle cycles in
  some runs. The front end cannot stall, so the source never waits for
  ``re_tready``, and a beat offered while the core is in reset is lost;
* an LLR sink with ``llr_tready`` random at a per-run percentage, or held low;
* a scoreboard that compares every accepted LLR beat (``llr_tdata``,
  ``llr_tuser`` and ``llr_tlast``) with the next expected beat, bit for bit;
* in the ``review`` run, a field check that works from the descriptors
  alone. Each accepted user owes a first part of ``part1_bits`` LLRs (whole
  modulation symbols in formats 3 and 4) and a second part of the rest of
  E_tot, in user order and first part first. Every beat but a field's last
  must carry six LLRs, and the valid counts of a field must add up to its
  count, which is the count its header holds;
* port monitors that copy the two reset synchronizers from the pins, so that
  ``re_tready``, ``llr_tvalid``, ``apb_pready`` and ``irq_slot_done`` are
  judged from the pins' edges as the interface note states them. They also
  check that ``llr_tvalid`` is never withdrawn and the beat never changes
  before the transfer, and that no control output is unknown;
* a count of ``irq_slot_done`` rising edges, and a watchdog
  (``+watchdog_us``, 2 ms by default).

After every slot the bench reads the state, the three drop counters, the
rejected-user registers and ``PROCESSING_CYCLES``. ``STATUS`` must then give
users fetched equal to the user count and users done equal to the count less
the rejected users. The processing count must end within 100 ns before the
interrupt's rising edge, counted from the beat with ``re_tlast``, which leaves
room for the slot-done synchronizer (about 30 ns in the RTL today).

A passing run ends with the line ``BENCH PASS``. A failure prints
``BENCH FAIL`` with the reason, raises ``$error`` and stops. ``+mismatches=N``
lets the scoreboard print up to N differing LLR beats before it stops, which
helps to tell a rounding difference from a lost beat.

Every input changes a quarter period after its clock's rising edge, and the
monitors and the APB master sample outputs on the falling edge. Each unit
runs on its own gated clock, and a simulator may let an input that changes
on the raw clock edge reach flops on a gated clock in the same edge.

Runs
----

Each run is selected by ``+test=NAME`` and reads its vectors from
``tests/cases/bench/NAME`` (``+vectors=DIR`` changes the root). Every run
starts from both resets.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review findings
   * - ``registers``
     - Values out of reset, ``HW_CONFIG``, read and write of ``SLOT_CONFIG``
       and ``IRQ_ENABLE``, unmapped addresses, descriptor write and read back
       with the range-check bit for 22 cases, ``DROP_UNARMED`` and
       ``DROP_USER`` up to saturation and the counter clear, access by slot
       state while ingesting, ``CLOSE`` by APB, the interrupt masked and
       unmasked, ``ARM`` and ``CLOSE`` in one write. The unarmed beats
       leave the stream open, so ``CLOSE`` ends it before the next ``ARM``.
       Writes to the 11 read-only registers must be refused and leave their
       values, and ``SLOT_CONFIG`` with 129 or 255 users must be refused. Two
       low halves and a high half written to three different words must
       commit the second low half with the high half, and reads in between
       return the SRAM. ``ARM`` with a count of 0 must open ingest, and the
       closing beat, counted in ``DROP_USER``, must end the slot within 16
       processing cycles
     - R5, R13
   * - ``workload``
     - The four pinned slots below, every LLR beat, counters and rejected
       users after each slot, each slot's ``PROCESSING_CYCLES`` against the
       schedule model; prints the sustained rate
     - R4, R9, R11, R16
   * - ``formats``
     - Formats 2, 3 and 4, hopping, additional DMRS, covers of length 2 and 4
       at every index, pi/2-BPSK, M = 1, 2, 3, 9, 12, 15 and 16, group and
       sequence hopping, a user with no first part. The third slot holds
       four format 3 users with M = 3 over 4 to 14 symbols
     - R1, R10
   * - ``errors``
     - Beats before ``ARM`` and after ``re_tlast``, users at or above the
       count, rejected descriptors mid-slot (M = 7, a region past pair
       1,023, format 3 with M = 16 and 11 symbols, a first part beyond
       E_tot), beats outside their symbols or PRBs, an odd subcarrier, a
       pair written twice, and a second slot whose ``re_tlast`` is lost and
       which ``CLOSE`` ends, sent on the first ``pclk`` edge after the last
       beat. In the third slot, ten users have a first part
       of exactly E_tot (accepted) or E_tot + 1 (rejected by the sequencer),
       most of them over an even number of data symbols. Drop counters and
       rejected users are checked after each slot and the other users
       bit-exactly. The beats before ``ARM`` and those after ``re_tlast``
       each end with ``re_tlast`` of their own, because ``ARM`` is refused
       while a stream is open
     - R3, R5, R12, R13
   * - ``backpressure``
     - ``llr_tready`` held low across a slot with a rejected user and
       partial last beats and across the next slot's ``ARM``. With one slot
       held and a beat offered, ``SOFT_BUFFER_LEVEL`` must equal the
       model's word count less two, for the offered beat and its field's
       header. When that beat ends its field and another field follows, the
       next header has been taken too and the level is one lower (43 of 46
       here). The second slot raises it by exactly its own word count.
       The two slots then drain in order
     - R3
   * - ``back_to_back``
     - Three slots. The next slot's descriptors are written during
       processing, retried while the block refuses them, and the slot is
       armed at slot done. A descriptor write during ingest must be refused.
       During processing of the long first slot, a descriptor read, a
       ``SLOT_CONFIG`` write, ``ARM`` and a descriptor write for the user at
       the count must be refused, and ``CLOSE`` must change nothing. The last
       slot is armed at the interrupt with ``SLOT_CONFIG`` and ``ARM`` alone
       and its first beat follows at once. While it ingests, ``STATUS`` must
       still give the previous slot's user counts and ``PROCESSING_CYCLES``
       its count, and the slot-done crossing and the two accesses must take
       at most 150 ns. The run prints the time from each ``re_tlast`` to the
       next slot's first beat
     - R8
   * - ``resets``
     - Each reset alone in mid-traffic and the R6 sequences, listed below,
       then a bit-exact slot
     - R6, R15
   * - ``random``
     - Three slots of random users of every format, up to 1,800 REs each,
       with 20% idle cycles in the RE stream and ``llr_tready`` high 60% of
       the time
     -
   * - ``stream``
     - The stream state of ``STATUS`` bit 2 and the refusal of ``ARM`` in an
       open stream, listed below, with three bit-exact slots
     - R5
   * - ``review``
     - Coded-bit counts at their limits, ring order behind a large user,
       fields split over 14 symbols and a dropped final beat, listed below,
       all bit-exact and under the field check
     - R1, R3, R12, R13

The ``resets`` run holds these cases, in order:

* a core reset in the middle of a slot's beats, followed by a
  ``SLOT_CONFIG`` write in the first cycle after release, which must either
  be refused and change nothing or take effect. The core registers must be
  cleared and the descriptor SRAM kept;
* the core held in reset while ``SLOT_CONFIG`` is read and written, ``ARM``
  is written and both halves of a descriptor word are written. Every access
  must end with ``apb_pslverr``, and none may leave a trace once the core is
  out of reset;
* a core reset while LLR beats stall at the output. ``llr_tvalid`` must drop
  from the second ``clk`` edge, and nothing of that slot may follow;
* an APB reset while LLRs flow. The LLR stream goes on bit-exactly, the
  first access after release completes without error, ``IRQ_ENABLE`` reads
  0 and the slot done still sets ``IRQ_STATUS``;
* the APB side held in reset across slot done. ``IRQ_STATUS`` must be set
  after release, with exactly one interrupt;
* a core reset with slot done pending while the APB side is held in reset.
  The slot done is discarded and no interrupt follows;
* a core reset after an ``ARM``, repeated with an odd and an even number of
  accesses before it, so that a toggle handshake would replay it. The slot
  must stay idle;
* an APB reset in the middle of a ``SLOT_CONFIG`` write, at eight points of
  the access. The register must hold either the old or the new value, and
  the slot must stay idle;
* a core reset of 1, 2 and 3 ``clk`` cycles across an ``ARM`` write, with
  ``rst_n`` falling at every whole nanosecond from ``apb_psel`` to 5 ns
  past the end of an undisturbed write (52 ns today). Such a reset is
  mostly too short for the APB side to see. After each position
  ``SLOT_CONFIG`` must read 0, and a beat with ``re_tlast`` is sent.

Each position of the sweep ends in one of three ways:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Error
     - Afterwards
   * - A, the reset was over before the request reached the core
     - no
     - ingest with no users; the beat closes it and slot done follows
   * - R, the access was outstanding
     - yes
     - idle and the stream closed; the beat is dropped as unarmed
   * - B, the access ended before the reset
     - no
     - idle; the beat is dropped as unarmed

At positions where no ``pclk`` edge falls inside the core reset, the
outcomes must follow the order A, R, B along the sweep, and at least one
must be R. B is accepted only where the reset takes effect in the last four
``pclk`` cycles of the undisturbed write, after the core executed it, as the
interface note allows. Where a ``pclk`` edge does fall inside the reset,
the APB side may see it and refuse the access at any position, but a
refusal must still change nothing.

The ``stream`` run holds these cases:

* the next slot's beats begin while the block is idle. ``STATUS`` bit 2
  must read 1, ``ARM`` (sent while beats still arrive) and ``ARM`` with
  ``CLOSE`` in one write must be refused and change nothing, and the whole
  stream, ``re_tlast`` included, must count in ``DROP_UNARMED``. ``ARM``
  after that ``re_tlast`` must be accepted and its slot processed;
* beats after the slot's ``re_tlast`` open a stream during processing.
  ``ARM`` is refused, and ``CLOSE`` must clear bit 2 and leave processing
  to finish as usual;
* a stream open while idle and ended by ``CLOSE``, after which ``ARM`` is
  accepted;
* a stream left open across slot done. ``ARM`` after slot done must be
  refused until a beat with ``re_tlast`` arrives.

The ``review`` run holds six slots:

#. Coded-bit counts: a format 2 user of one PRB and one symbol (16 coded
   bits) with ``part1_bits`` 22, rejected by the sequencer; a format 3 user
   of 3 symbols, rejected by the range check, with two beats of its own
   counted in ``DROP_USER``; users with a first part of 0, E_tot - 1 and
   E_tot around them. ``llr_tready`` stays low through this slot and the
   next, and with a beat offered ``SOFT_BUFFER_LEVEL`` must equal the
   slot's words less two (85 of 87), because the first field has more than
   one beat.
#. A format 3 user with M = 16 over 10 symbols first and a one-PRB format 2
   user last. At the interrupt, ``SOFT_BUFFER_LEVEL`` must have risen by
   exactly the slot's words in the model (one header per non-empty field and
   ceil(n / 6) data words), and it must not change in the next 2,000
   cycles. The output stage has already read ahead into the first slot's
   words, so the rise counts every word of this one. Both slots then drain
   in order.
#. Two format 3 users over 14 symbols, DMRS in symbols 3 and 10, whose
   first parts (250 and 60 bits) fill the symbols next to the DMRS and part
   of the next set, so 38.212 clause 6.3.1.6 places second-part bits in
   symbols 0 and 1, ahead of first-part symbols. Each field must come out
   whole, with one header, first part first.
#. Eight users whose last beat, the one with ``re_tlast``, belongs to user
   7, rejected by the range check (format 3 with M = 7).
#. The same with the last beat tagged user 9, at or above the count.
#. The same with the last beat outside user 3's symbols.

In the last three slots ingest must close at that beat, the valid users
are processed and slot done follows, and the drop is counted in
``DROP_USER``, ``DROP_USER`` and ``DROP_REGION``.

Runs are kept short: the full set takes well under the 40 seconds allowed
in Verilator, and only the workload uses full slots.

Vectors
-------

``tests/cases/generate_bench_vectors.py`` writes the vectors from
``model/bluebottle/workload.py``, which fixes every slot and the random seed
of each run. Regenerate them after any change to a stage model.
``tests/model/test_pucch.py`` writes every run again and fails when a
committed file differs, so stale vectors are caught by the model tests
rather than by a bench failure. Each folder
holds four files of hexadecimal numbers, one record a line, fields separated
by spaces, with ``//`` comments.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Record
   * - ``slots.hex``
     - one line a slot: user count, slot number, descriptors, beats, of which
       before ``ARM``, LLR beats, REs of the processed users, the three
       expected drop counts, rejected users (128 bits), flags (bit 0: closed
       by ``CLOSE``), soft-buffer words, the schedule model's processing
       cycles at L = 1
   * - ``descriptors.hex``
     - user, word 0 and word 1 as written, word 0 as the SRAM holds it
   * - ``beats.hex``
     - ``re_tlast``, ``re_tuser``, ``re_tdata`` of every beat in the order
       sent, the beats before ``ARM`` first
   * - ``llr.hex``
     - ``llr_tlast``, ``llr_tuser``, ``llr_tdata`` of every expected beat of
       the run

Model chain
-----------

``model/bluebottle/pucch.py`` follows a slot as the block does:

#. Ingest applies the drop rules of the interface note in their order
   (unarmed, user, region), writes accepted beats into a grid of pairs, and
   closes at the beat with ``re_tlast``.
#. Each user below the count whose descriptor passes the range check and
   the sequencer's E_tot test goes through the estimator, the combiner, the
   de-precoder and the demapper models. The others set their rejected bit.
#. The soft-buffer model turns the fields into ring words and LLR beats.

The generator refuses a slot that leaves a pair of an accepted user
unwritten, so no expected value depends on what an earlier slot left in the
grid.

The transmitter (``model/bluebottle/transmitter.py``) draws random coded
bits for both UCI parts, multiplexes them by the symbol sets of 38.212
clause 6.3.1.6, scrambles them (38.211 clauses 6.3.2.5.1 and 6.3.2.6.1),
maps them to QPSK or pi/2-BPSK, spreads format 4 with its cover and applies
the forward DFT scaled by 1/sqrt(N). The DMRS come from the DMRS model. The
channel (``model/bluebottle/channel.py``) applies flat or per-PRB Rayleigh
gains for each antenna, adds white noise at the user's SNR, and quantizes to
16 bits at a unit-gain amplitude of 3,000.

``tests/model/test_pucch.py`` checks that at 30 dB the LLR signs give back
every transmitted coded bit of every format, and ``test_transmitter.py``
checks the multiplexing against the demapper's field split for every symbol
count.

Workload
--------

The ``workload`` run plays four slots with every LLR beat checked and the
sink always ready. After each slot it reads ``PROCESSING_CYCLES``, and at the
end it prints::

    FIGURE sustained_rate_pct N

with N = 100 (4 / L) R / C, where L is the lane count read from
``HW_CONFIG``, R the REs of all allocations (DMRS and data) and C the sum of
``PROCESSING_CYCLES`` over the four slots. It also prints ``FIGURE cycles C``.
SNRs are drawn from -3, 0, 3, 10 and 30 dB.

At L = 1 the run fails when a slot's ``PROCESSING_CYCLES`` is more than 5%
above the figure of the schedule model (``model/bluebottle/schedule.py``),
which the generator writes into ``slots.hex``. The model has no demapper
stall, because the combiner's queue of three contexts covers the demapper's
per-user latency. The bench is 0.4 to 2.9% above the model today. With a
queue of two the 128-user slot takes 6,158 cycles, 9% above the model's
5,646, so a lost context place fails the run. The check is not applied at
L = 2, where the model has not been compared with the bench.

.. list-table:: Slot 1, mixed (n_s = 3, 10 users, 2,040 REs)
   :header-rows: 1

   * - User
     - Format
     - M
     - Symbols
     - Options
   * - 0
     - 2
     - 4
     - 2
     - hopping
   * - 1
     - 3
     - 6
     - 8
     - hopping
   * - 2
     - 4
     - 1
     - 14
     - cover length 4, index 2
   * - 3
     - 3
     - 5
     - 5
     - additional DMRS
   * - 4
     - 2
     - 3
     - 1
     -
   * - 5
     - 3
     - 3
     - 6
     - pi/2-BPSK
   * - 6
     - 4
     - 1
     - 10
     - cover length 2, index 1, additional DMRS
   * - 7
     - 3
     - 4
     - 5
     -
   * - 8
     - 2
     - 8
     - 2
     -
   * - 9
     - 3
     - 2
     - 4
     - hopping, pi/2-BPSK

Slot 2 (n_s = 7, 8 users, 2,004 REs) is led by a format 3 user with M = 16
over 10 symbols, with hopping and additional DMRS, followed by seven format 2
users of one PRB and one symbol.

Slot 3 (n_s = 12, 9 users, 2,040 REs) holds six format 2 users of one PRB
over two symbols (users 1, 3 and 5 hopping), two format 4 users over 14
symbols (cover index 1, lengths 2 and 4), and ends with a format 3 user with
M = 10 over 13 symbols with hopping.

Slot 4 (n_s = 19, 128 users, 2,040 REs) holds 128 format 2 users of one PRB.
Users 0, 3, ..., 123 have two symbols, every second of them hopping, and the
other 86 users one symbol.

Mutants
-------

Sign-off draws mutants from the RTL and counts a mutant as caught when a run
fails or hangs with it. The draw on commit e151fe7 left six survivors among
the 30 drawn over all modules and three among the 20 drawn in control logic.
Each new test was seen to fail on a copy of the RTL with its mutant made by
hand, and on the mutated design that sign-off builds with that one mutant
selected, and to pass on the RTL as it is. With them, the mutant check
catches 26 of 30 over all modules (at least 26 needed) and 17 of 20 in
control logic (at least 14) on commit 9e29fc7. On commit 7697ab6, with the
same RTL and bench, it caught 27 of 30, because sign-off set the twiddle
mutant aside there and drew another. The four survivors left over all
modules cannot be caught at the ports, as explained below, so 26 is the
most this draw allows. On the frozen RTL with the ``stream`` and ``review``
runs (commit ece48f0) the check again caught 26 of 30 and 17 of 20, with the
survivors below.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Place
     - Change
     - Answer
   * - ``slot_sequencer.sv`` line 114
     - bit 0 of the data-symbol count stuck at 1 in the E_tot test
     - caught by ``errors``: a format 2 user of two symbols with a first
       part of E_tot + 1 is accepted and its LLRs appear
   * - ``combiner.sv`` line 211
     - context queue full at two records instead of three
     - caught by ``workload``: the 128-user slot takes 6,158 cycles against
       a limit of 5,928
   * - ``channel_estimator_noise.sv`` line 91
     - saturation threshold of the noise raised
     - unreachable, below
   * - ``deprecoder_twiddle.sv`` line 28
     - lane 3's entry for M = 3 and remainder 6 moved to remainder 2
     - unreachable, below
   * - ``deprecoder_engine.sv`` line 861
     - de-precoder busy held high
     - clock gate only, below
   * - ``sram_128x64.sv`` line 11
     - write enable of de-precoder RAM 1 held high
     - no port effect, below
   * - ``demapper.sv`` line 405 (control)
     - demapper busy inverted
     - timing only, below
   * - ``ingest.sv`` line 89 (control)
     - ``ingest_close`` reset to 1
     - no port effect, below
   * - ``dmrs_generator_stream.sv`` line 108 (control)
     - stream table mode loaded in every cycle
     - not reached, below

The noise of an antenna is R / D, with R = n (sum of abs(z)^2) - (sum over
groups of abs(sum of z)^2) and D = n (n - 1) G. Here n is the number of DMRS
REs in a group of one PRB and one symbol (4 for format 2, 12 for formats 3
and 4) and G the number of groups. The references have unit magnitude at
2^14 and the REs are 16-bit, so every abs(z)^2 is at most about 2^31. Then
R is at most n^2 G 2^31 and R / D at most 2^31 n / (n - 1), below 2^32 for
n of 4 or more. The 32-bit noise therefore never saturates from any input,
and the mutant only raises a threshold that is never reached.

Lane 3 of the butterfly carries a twiddle in the radix-4 stages and in the
radix-3 stage of the 12-point pass. For M = 3 the schedule gives it the
remainders 0, 1, 2, 4, 7 and 8 and never 6, whatever the data, as a probe in
the de-precoder's unit bench showed. At remainder 2 the earlier table entry
still wins in the mutated design. The ``formats`` run's M = 3 slot passes
with the mutant.

The de-precoder's busy term feeds only its clock gate, so the mutant clocks
the unit in idle cycles. The registers that load on every edge hold data
that is read only under a valid flag, and we found none whose later use
relies on the gate holding it. Every run passes with the mutant, and the
de-precoder's unit bench passes with the gate's enable tied high.

With RAM 1's write enable held high, a read cycle also writes whatever is on
the data pins. The macro returns the old word in that cycle, so the read is
right, and the spoiled word is written again before it is next read: each
pass of the engine reads and writes every word once, and the read-out reads
each word once. The de-precoder's unit bench passes with that pin tied high,
over every size, back-to-back symbols and a reset.

The inverted demapper busy term closes the demapper's clock gate while it is
active with no operation in flight. The gate opens again when a context or
a sample arrives. A planner that waits for ring space with the gate closed
goes on once the user's first sample arrives, and the combiner sends that
sample whatever the demapper does. The mutant therefore only moves the
demapper by a cycle (5,642 instead of 5,641
processing cycles in the first ``back_to_back`` slot). The bench does not
pin cycle counts that closely.

With ``ingest_close`` reset to 1, the pulse is high during a core reset and
in the first cycle after it. The same reset leaves the slot idle in that
cycle, and the control registers read ``ingest_close`` only while a slot is
ingesting, so nothing at the ports changes.

The DMRS stream's table mode is used when a reference is issued. With the
mutant it follows the setup's flag in every cycle, and that flag changes
only when the setup accepts a start for a user with two PRBs or fewer after
one with more, or the other way round.
The estimator asks for that start only after it has issued the previous
user's last grid read, and by then the stream has issued that user's last
reference. We found no port-level case, and every run passes with the
mutant.

Release 1.2 changed the de-precoder's RTL, so sign-off drew again on the
frozen commit fbb3ab2. In the release run (run 44) it caught 29 of 30 over
all modules, with two more proved equivalent and one set aside, and 17 of 20
in control logic, with one more proved equivalent (the countdown reset at
``dmrs_generator_setup.sv`` line 109) and one set aside. The survivors are
the noise threshold at ``channel_estimator_noise.sv`` line 91 and the three
control mutants above (``demapper.sv`` line 405, ``ingest.sv`` line 89,
``dmrs_generator_stream.sv`` line 108). Run 43 drew the same mutants but
judged the one set aside in control as a survivor, so it caught 16 of 20
there:

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Place
     - Change
     - Answer
   * - ``ingest.sv`` line 68 (control)
     - ingest busy stuck at 1 in the clock gate's enable
     - clock gate only, below

The busy term feeds only the ingest's clock gate, so the mutant clocks the
ingest in idle cycles, as the de-precoder's busy mutant does its unit. A
copy of the RTL with that enable held high passes the ingest's unit bench
and the front-end bench that connects it to the control registers and the
slot sequencer. The bench is locked at release 1.0, so no run can be added
for it. The twiddle mutant of the earlier draws is gone with the 28
unreachable table entries, and the de-precoder busy mutant at
``deprecoder_engine.sv`` line 861 is in the bank engine, which the L = 1
build no longer contains.

Release 1.4 draws on the RTL with the acknowledge hold and the descriptor
rule. Outside a release the access bench's runs count with the locked
bench's, and at a release sign-off counts the locked bench alone. Run 50,
a release run, caught 29 of 30 over all modules and 17 of 20 in control,
setting the ingest's clock-gate mutant aside, with the other survivors
above. The CI run on commit 04afc1a, with the same draw and both benches,
judged that mutant a survivor and caught 16 of 20 in control, as runs 43
and 46 did.

Results
-------

All ten runs pass on the RTL in Verilator and on the synthesized and routed
netlists from every start, in sign-off's bench and gate-level checks on
commit d3f1dba (run 28). After the build the ten runs take about 3.4 s
together, well inside the 40 s allowed. The table below is older. It comes
from commit 7697ab6, when the bench had eight runs, which also passed in the
four-state simulator with ``+period_ns=1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time (us)
     - Wall time (s)
   * - ``registers``
     - 159
     - 0.52
   * - ``workload``
     - 82
     - 0.39
   * - ``formats``
     - 31
     - 0.16
   * - ``errors``
     - 14
     - 0.06
   * - ``backpressure``
     - 8
     - 0.03
   * - ``back_to_back``
     - 17
     - 0.08
   * - ``resets``
     - 42
     - 0.17
   * - ``random``
     - 33
     - 0.18
   * - ``review``
     - 40
     - 0.20

The ``stream`` run and the short core reset sweep at the end of ``resets``
came later. Sign-off's bench check passed all 14 of its items in run 50
(commit aa87c51), where the ten runs took 3.7 s of simulation. With the
acknowledge held through a core reset, the sweep gives B from about 19 ns
after ``apb_psel`` on, within the last four ``pclk`` cycles of the 52 ns
write, in the order A, R, B at every width, for one cycle::

    AAAAAaAAAAAAAARrRRRBBBBBBbBBBBBBBBBbBBBBBBBBBbBBBBBBBBBbBBB

The pending list holds no bench row.

The first exact ``SOFT_BUFFER_LEVEL`` check with a slot held found the
interface note's earlier wording one word short in ``backpressure`` (43
against 44, a one-beat first field whose next header had been taken). The note
was corrected to what the output stage does, and the check now follows it.
On a copy of the RTL whose level counts from the fetch pointer, which leaves
out the read-ahead words, both checks fail (39 and 81). A copy whose output
stage holds a header behind a waiting beat fails ``backpressure`` at 44.

The workload gives these processing counts with the default of one antenna
lane (L = 1), where 4 cycles an RE is the datapath's rate. They move with
the RTL, and every workload run prints them again.

.. list-table::
   :header-rows: 1

   * - Slot
     - Users
     - REs
     - Model cycles
     - ``PROCESSING_CYCLES``
     - Rate (%)
   * - 1, mixed
     - 10
     - 2,040
     - 6,848
     - 7,048
     - 115.8
   * - 2, large first
     - 8
     - 2,004
     - 8,940
     - 9,198
     - 87.1
   * - 3, large last
     - 9
     - 2,040
     - 8,098
     - 8,163
     - 100.0
   * - 4, 128 users
     - 128
     - 2,040
     - 5,646
     - 5,670
     - 143.9
   * - all
     - 155
     - 8,124
     - 29,532
     - 30,079
     - 108.0

The sustained rate meets its goal of 100 over the workload. The large-first
slot stays below 100 on its own, as the slot schedule model predicts.

In the ``back_to_back`` run the next slot's first beat follows ``re_tlast``
by 8.1 us after the 13-user slot, because users 13 to 17 of the next table
can only be written after slot done, at four accesses a user. The last slot
is armed at the interrupt, and its first beat follows the 18-user slot's
``re_tlast`` by 1.95 us, 179 ns beyond its 1,768 processing cycles. The
slot-done crossing takes 30 ns of that and ``SLOT_CONFIG`` with ``ARM``
105 ns, 135 ns in all against the interface note's 150 ns. The rest is the
bench's own reaction to the interrupt.

Access bench
------------

The locked bench leaves two points of the APB side unchecked, so a bench of
our own (``tests/bench/access_reset_tb.sv``) drives the block's ports for
them.
Sign-off takes it as an extra bench of the top, so its ``staging`` and
``core_reset`` runs count in the coverage and mutant checks, and ``make
access-bench`` runs them in CI and before each whole sign-off. Its third
run, ``deprecoder_reset``, runs at L = 2 only (section Two antenna lanes).

The ``staging`` run holds the descriptor staging rule of the interface
note. It reads no vectors and reads the descriptor word back after each
refusal:

* after a core reset alone, a high half with no low half must end with
  ``apb_pslverr`` and leave the word as it was;
* after a commit, a second high half with no new low half must do the same;
* a low half, an APB reset alone and then a high half in the first ``pclk``
  cycle after it must be accepted, and the word must hold the low half
  written before the reset;
* a low half to one word and a high half to another must be accepted, and
  the second word must hold both halves.

Each case ends with a normal pair of halves, which must be accepted and read
back. The run uses word 1 of users 5 and 6, which the SRAM stores as
written.

The ``core_reset`` run sweeps a core reset over an APB access. The access
starts on a ``pclk`` edge, and ``rst_n`` falls 0.3 ``clk`` cycles after
each ``clk`` edge from that edge to 5 cycles past the end of the
undisturbed access (60 ns today), low for 60, 1, 2 and 3 ``clk`` cycles.
It is done for a read of ``HW_CONFIG`` and for a ``SLOT_CONFIG`` write of
200 users, which is refused. An access may end in one of these ways:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Accepted where
   * - ``apb_pslverr`` with ``apb_prdata`` 0, after the reset has ended
     - every position
   * - the undisturbed answer (0x00000101, or the write's refusal)
     - the reset took effect in the last four ``pclk`` cycles of the
       undisturbed access, or after it ended
   * - the undisturbed answer of the read
     - the reset was over within 2 ``pclk`` and 3 ``clk`` cycles of the
       access's first edge, where the core may take the request as new

After each position a normal read of ``HW_CONFIG`` must return 0x00000101
and ``SLOT_CONFIG`` must read 0. Each run stops at its 40th failure.

``make access-bench`` also builds the bench on a copy of the RTL from before
the acknowledge was held through a core reset and before the staging rule
(``tests/cases/access_bench``), and both runs must fail there. They fail
with::

    BENCH FAIL high half with no low half after a core reset: write of deadbeef to 85c ended with pslverr 0 prdata 00000000, expected a refusal
    BENCH FAIL HW_CONFIG read with a 60-cycle core reset at k=27 (effect 29.2 ns, end 89.2 ns) ended at 60.0 ns with pslverr 0 prdata 00000000
    BENCH FAIL SLOT_CONFIG write with a 60-cycle core reset at k=27 (effect 29.2 ns, end 89.2 ns) ended at 60.0 ns with pslverr 0 prdata 00000000

On that copy the read ends with ``apb_pslverr`` 0 and ``apb_prdata`` 0 for
a 60-cycle reset falling 27 to 46 ``clk`` cycles after the first edge, and
for the short resets at about 42 to 46. On the RTL of commit 3cdb33c both
runs pass (``core_reset`` in 3 to 5 s without optimization):

.. code-block:: text

    core_reset HW_CONFIG read: 264 trials, 39 error, 225 normal
    core_reset SLOT_CONFIG write: 264 trials, 189 error after the reset, 75 refused undisturbed

The bench also passes there from random and all-ones starts and with
``clk`` at 0.8 and 1.25 ns.

Two antenna lanes
-----------------

The released build and every sign-off check elaborate the default of one
antenna lane (L = 1). The code that only L = 2 elaborates, among it the
de-precoder's bank engine (``deprecoder_engine.sv``) and the second lanes
of the estimator and the combiner, is therefore outside sign-off's bench,
coverage and mutant checks. ``make lanes2-bench`` builds two benches on a
copy of the RTL whose top defaults to ``ANTENNA_LANES`` = 2, and runs in CI
and before each whole sign-off:

* the locked testbench, whose ten runs must all pass. The ``workload`` run
  gives ``sustained_rate_pct`` 89.3 there, the miss on the pending list,
  and the bench applies no schedule bound at L = 2;
* the access bench's ``deprecoder_reset`` run, below.

The ``deprecoder_reset`` run plays slot 1 of the ``formats`` vectors: six
format 4 users and a 14-symbol format 3 user, all of one PRB, then format 3
users of 12 and 15 PRBs and a format 2 user. The descriptor table is
written once, because a core reset keeps the descriptor SRAM. After a
reference slot, the slot is played again with a core reset of 4 ``clk``
cycles whose ``rst_n`` falls 0 to 3,643 cycles after the beat with
``re_tlast`` in steps of 47 cycles, 78 resets in all. At L = 2 slot done
comes 3,643 cycles after that beat. Before each reset, the LLR beats must
match the expected beats as far as they come, and none may follow the
reset. A slot done that ``IRQ_STATUS`` took before the reset is cleared.
Every cut slot is followed by the whole slot, whose every LLR beat must
match the model, and after whose slot done ``STATUS`` must show the slot
idle with all 10 users fetched and done.

The figures in this section come from ``make lanes2-bench`` on commit
8d00e14, unless they name another run.

The one-PRB symbols go straight to the engine's second pass. The first
symbol after a reset that falls in a second pass of the 12- or 15-PRB user
therefore shows any state that the reset leaves in that pass. A probe of
the engine, not kept, found a non-zero twiddle offset in the second pass's
stage A in 258 of the 3,643 cycles of the reference slot, and about six of
the 78 resets fall in them.

The target applies two one-line faults of the bank engine as patches
(``tests/cases/lanes2_bench``), and the run must fail on each:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Place
     - Change
     - Failure
   * - ``deprecoder_engine.sv`` line 560
     - the second-pass twiddle offset is not cleared while stage A is idle
     - the whole slot after the reset 1,786 cycles after ``re_tlast``, at
       its first LLR beat
   * - ``deprecoder_engine.sv`` line 619
     - every job valid flag is set but the one that a push should set
     - the reference slot, whose slot done never comes

They fail with::

    BENCH FAIL slot after a core reset 1786 cycles after re_tlast: LLR beat 0 is last 0 user c80 data 85f85f85f, expected last 0 user c80 data 85f7df861
    BENCH FAIL reference slot: slot done never came

The locked testbench at L = 2 passes all ten runs with the twiddle fault.
It resets the core only in its ``resets`` run, where the first symbol that
the engine takes after each reset has four PRBs, and that symbol's first
pass clears the offset before any second pass reads it. With the job-flag fault it fails 9 of its
10 runs (all but ``registers``), which we ran once by hand and which is not
part of the target.

The ``deprecoder_reset`` run also passed once on the L = 1 build (136
resets over 6,383 cycles, 43 s), run by hand. It is not in the target and
not among sign-off's extra bench runs because of that run time.

Sign-off's coverage and mutant checks still judge the L = 1 build only, so
the code that only L = 2 elaborates has no coverage or mutant figure. A
fault there is caught only where the ten locked runs or the reset sweep
show it at the ports.
