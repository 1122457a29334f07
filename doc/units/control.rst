Control
=======

Three units run the block for the host. ``apb_interface`` is the APB3 slave
and the only logic on ``pclk``. It holds ``IRQ_STATUS`` and ``IRQ_ENABLE`` and
carries every other access to ``control_registers`` on ``clk``, which holds
the register file, the slot state machine and the descriptor SRAM.
``slot_sequencer`` walks the users of a slot once ingest closes, screens their
descriptors and hands the accepted ones to the channel estimator.

APB crossing
------------

We use a four-phase level handshake in which the data is qualified by the
request, so only single bits pass through synchronizers.

1. In the setup phase the APB side copies ``apb_paddr``, ``apb_pwrite`` and
   ``apb_pwdata`` into its held registers (``request_address``,
   ``request_write``, ``request_write_data``). They do not change again until
   the acknowledge of this access has fallen.
2. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are answered on the APB side. Any other
   address raises ``request``.
3. The core sees ``request`` through a two-flop synchronizer, copies the held
   registers, executes the access and raises ``acknowledge`` with
   ``response_read_data`` and ``response_error`` already set. The response
   does not change while ``acknowledge`` is high.
4. The APB side sees the synchronized acknowledge, takes the response, ends
   the access with ``apb_pready`` and drops ``request``. The core then drops
   ``acknowledge``, and the APB side raises no new request until it has seen
   the acknowledge low.

At the design's 10:1 clock ratio the access phase lasts 2 ``pclk`` cycles for
the interrupt registers and 5 for a core register (bench figures). A
descriptor commit adds three core cycles for the range check.

Slot done crosses the other way in the same fashion. The core holds a pending
flag from ``slot_done`` until it can raise ``slot_done_request``, the APB
side sets ``IRQ_STATUS`` when it sees the request and answers with
``slot_done_acknowledge``, and both return to low. Two slot dones that meet
in one handshake set ``IRQ_STATUS`` once.

.. list-table:: Crossing signals
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``request``
     - APB side
     - 1
     - level, an access is held
   * - ``request_write``, ``request_address``, ``request_write_data``
     - APB side
     - 1, 12, 32
     - held access, sampled by the core only while ``request`` is seen high
   * - ``acknowledge``
     - core
     - 1
     - level, the response is valid
   * - ``response_read_data``, ``response_error``
     - core
     - 32, 1
     - held while ``acknowledge`` is high, through a core reset too
   * - ``slot_done_request``
     - core
     - 1
     - level, a slot done is pending
   * - ``slot_done_acknowledge``
     - APB side
     - 1
     - level, ``IRQ_STATUS`` has taken it

Resets across the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side brings the other side's reset in through a synchronizer as a ready
level that resets to 0 (``core_ready`` on ``pclk``, ``apb_ready`` on
``clk``), and each side waits two cycles after its own reset before it
trusts its synchronizers. Every handshake register resets to its idle value.

The APB side answers a new core register access with ``apb_pslverr`` at
once while it sees the core in reset. A request that is already outstanding
is kept high until the core answers it. The APB side sees a core reset two
cycles late, when a short reset may already be over and the request taken
and executed, so only the core can tell which outcome holds. A descriptor
commit that was executed before the reset stays in the SRAM, which keeps its
contents through a core reset.

A core reset keeps a raised ``acknowledge`` and its response until
``request`` falls, because the APB side may already have the acknowledge in
its synchronizer and takes the response on the next ``pclk`` edge. Clearing
them would hand it a cleared response, or one caught while it changes.

After its reset the core waits to see ``request`` low before it takes a new
one, and then drops an acknowledge that it held. It looks at the
synchronized ``request`` once that has settled, two ``clk`` edges after the
reset ends. A request that is high then with no acknowledge held is taken
for one raised before the reset (the APB side missed a short core reset, or
the core had not answered it) and is answered with an error without being
executed.

A request that the core has copied is executed even if ``request`` falls
before it finishes, as it does when the APB side is reset. The core then
returns to idle without raising ``acknowledge``, so no late acknowledge can
be taken for a later access.

.. list-table:: Reset cases of the review
   :header-rows: 1

   * - Case
     - Outcome
   * - Core reset after an odd number of accesses
     - Nothing is replayed. The core restarts idle with ``request`` low and
       executes only new requests.
   * - Core reset with a request outstanding
     - The access ends with ``apb_pslverr`` once the core is out of reset.
       It was executed once before the reset or not at all. A reset that
       takes effect in the last four ``pclk`` cycles of an access, after the
       core executed it, may reach the APB side too late. The access then
       ends normally, with the response of that execution.
   * - Short core reset just before a request, seen late by the APB side
     - The core executes a request that reaches it more than two ``clk``
       cycles after its reset ends and answers normally. One that reaches
       it earlier may end with ``apb_pslverr``, not executed.
   * - APB reset in mid-access
     - An access the core had copied is completed with its own address and
       data. One it had not copied is never executed.
   * - Core reset with slot done pending
     - The slot done is lost if ``IRQ_STATUS`` has not taken it within
       three ``pclk`` cycles after the reset takes effect, and is not raised
       twice.
   * - APB reset with slot done pending
     - A slot done that the core raised before it saw the APB reset is lost
       with ``IRQ_STATUS``. One raised while the core sees the APB reset is
       held and sets ``IRQ_STATUS`` after it.

These rules rely on ``clk`` being at least three times faster than ``pclk``,
because the APB side's two-cycle wait must cover the core's three-cycle
turnaround of a stale request. The design runs at ten times.

Register file
-------------

The core decodes every access that reaches it. Registers are words, and an
address with ``paddr[1:0]`` not zero is unmapped. Reads of the write-only
registers (``COMMAND``, ``COUNTER_CLEAR``) return 0, and writes of read-only
registers end with ``apb_pslverr``. The access rules by slot state are those
of the interface note.

Descriptor writes go through a 32-bit staging register. A write to the high
half commits the staging register and the written data as one 64-bit word. For
word 0 (``paddr[3]`` clear) the commit first runs the range check in two
stages (the shape tests and M times N_symb, then 6 M N_symb plus
``grid_base`` against 1,024) and puts the result in bit 63. The staging
register is not tied to an address, so a commit always pairs the last
low-half write with the high half being written. A flag set by a low-half
write and cleared by the commit and by the core reset refuses a high half
that has no low half before it, with ``apb_pslverr``.

The descriptor SRAM (``u_descriptor_ram``, 256 words of 64 bits) has one
port with this priority:

1. ingest reads (only while a slot ingests),
2. sequencer reads (only while it processes),
3. the APB access, which waits for a cycle that neither uses.

Read data appears on ``descriptor_read_data`` one cycle after the request and
holds until the next access. Ingest's last read reaches the SRAM at most one
edge after the edge that closes ingest, and the sequencer's first read two
edges after it, so the two do not meet.

Other registers:

* The drop counters saturate at 65,535. ``COUNTER_CLEAR`` and a drop in the
  same cycle leave a count of 1.
* ``PROCESSING_CYCLES`` is 20 bits and saturates. It counts the clock edges
  from the edge that closes ingest to the edge that returns the slot to idle.
* ``STATUS`` bit 2 reads the stream flag that ingest keeps (see below).
* ``REJECTED_USERS`` bits are set by the sequencer's ``rejected_valid`` and
  cleared in the cycle after an accepted ``ARM``.
* ``user_count`` and ``slot_number`` follow ``SLOT_CONFIG`` only at an
  ``ARM`` in idle. They also load at an ``ARM`` refused for an open stream,
  which nobody sees, because nothing reads them until a slot is armed. A
  ``SLOT_CONFIG`` write with a count above 128 ends with ``apb_pslverr``.

Slot state machine
------------------

.. list-table::
   :header-rows: 1

   * - State
     - Leaves on
     - To
   * - idle (0)
     - ``ARM`` with the stream closed (with ``CLOSE`` in the same write)
     - ingest (processing)
   * - ingest (1)
     - ``ingest_close`` or ``CLOSE``
     - processing
   * - processing (2)
     - ``slot_done``
     - idle

``processing_start`` pulses in the first processing cycle. The ingest unit
keeps its own closing flag from the beat with ``re_tlast`` until
``slot_ingesting`` falls, so the beats in between are dropped as unarmed
although the state machine still reads ingest.

ARM and the RE stream
---------------------

Ingest keeps the stream flag (``stream_open``) in its capture stage, the
stage that decides from ``slot_ingesting`` whether an accepted beat is taken
or dropped as unarmed. It also gives ``stream_open_next``, the flag as the
beat of the current cycle leaves it, before any ``CLOSE`` of that cycle.
Ingest's own note gives both rules.

An access executes in one core cycle (``ACCESS_EXECUTE``), and ``ARM`` moves
the slot to ingest at the edge that ends that cycle. We judge ``ARM`` on
``stream_open_next`` in the same cycle, so every beat falls on one side of
it:

* a beat accepted in the ARM's cycle or earlier meets an idle slot, is
  dropped as unarmed and counts in the stream state that the ARM sees,
* a beat accepted in the next cycle meets an ingesting slot, or an idle one
  if the ARM was refused.

.. list-table:: ARM against one beat
   :header-rows: 1

   * - Beat accepted
     - ``re_tlast``
     - Stream before the beat
     - ``ARM``
     - Beat
   * - in the ARM's cycle or before
     - 0
     - either
     - refused
     - unarmed
   * - in the ARM's cycle or before
     - 1
     - either
     - taken
     - unarmed
   * - in the cycle after
     - either
     - closed
     - taken
     - ingested
   * - in the cycle after
     - either
     - open
     - refused
     - unarmed

``ARM`` and ``CLOSE`` in one write are refused together, and ``stream_close``
then stays low, so the flag stays open. Otherwise ``stream_close`` follows
every executed ``CLOSE`` in every slot state. ``STATUS`` reads the registered
flag, so a read sees the beats accepted before the cycle in which it
executes.

The RE ports arrive 400 ps into the cycle, so ``stream_open_next`` is kept
to a few endpoints: the slot state, ``processing_start``, ``response_error``
and the flag itself. The user count and slot number load on any ARM in idle
for this reason, and the 128 rejected-user bits are cleared from a
registered copy of the accepted ARM (``arm_accepted``) one cycle later. The
sequencer cannot reject a user that early. In the synthesized netlist the
worst such path runs from ``re_tvalid`` through nine cells to
``slot_state[1]`` and arrives at 743 ps, 217 ps inside the setup time. This
is static timing at the slow corner with the functional constraints, an
ideal clock and no wires.

Slot sequencer
--------------

On ``processing_start`` the sequencer walks users 0 to ``user_count`` - 1. For
each user it reads words ``2u`` and ``2u + 1``, raises ``users_fetched`` to
``u + 1``, computes E_tot over two stages (coded bits a data symbol, then
times the data symbols) and compares it with ``part1_bits`` in a third. A
user whose bit 63 is clear or whose ``part1_bits`` exceeds E_tot is reported
with a one-cycle ``rejected_valid``. Every other user is loaded into the job
register, which the estimator empties through ``job_ready``. A user takes 7
cycles when the job register is free.

The sequencer copies the two words into registers and does not read a fetched
user again, which is why APB writes may rewrite descriptors below
``users_fetched`` during processing.

``users_done`` counts ``user_done`` pulses from the demapper. ``slot_done``
pulses once the walk is over, the job register is empty and ``users_done``
equals the number of accepted users. With a user count of 0 it comes two
cycles after ``processing_start``.

Turnaround between slots
------------------------

Slot done reaches ``irq_slot_done`` three to four ``pclk`` cycles after the
sequencer pulses it (27 ns in the bench). A host ``ARM`` then sets the slot
ingesting about two ``pclk`` cycles after its setup phase starts. The
shortest gap from ``re_tlast`` to the first beat that the next slot takes is
therefore the slot's ``PROCESSING_CYCLES`` plus about 50 ns and the host's own
reaction time. The next slot's descriptors need not wait, because they can
be written during processing for every user below ``users_fetched``.

Resets
------

A core reset returns all three core-side pieces to idle: slot idle with a
user count of 0, counters and rejected bits cleared, no pending slot done,
sequencer idle. The descriptor SRAM keeps its contents. An APB reset clears
``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq_slot_done`` and holds ``apb_pready``
low. ``irq_slot_done`` is a register loaded with ``IRQ_STATUS`` AND
``IRQ_ENABLE``, one ``pclk`` cycle behind them.

Each reset pin has its own ``reset_synchronizer``. Its scan bypass, which
gives ``test_mode`` the reset straight from the pin, is one kit cell behind
the wrapper ``reset_bypass``: an OAI22 with ``Y = ~((~test_mode |
reset_n_pin) & (test_mode | synchronized_n))``. With ``test_mode`` low the
first term is 1 and the pin has no effect on the output. We place the cell
by hand and mark it ``dont_touch`` because synthesis merged the earlier mux
with the logic behind it into an OA222 whose consensus term kept the pin on
a cell input in functional mode. The crossing check then counted the pin as
reaching 3,067 flops and clock-gate enables past its synchronizer.

Static timing with the functional constraints ends every path from
``rst_n`` and ``presetn`` at the first stage or at the cell's ``A2`` pin.
Synthesis does not carry the case analysis on ``test_mode`` through a kept
cell, so its script has a false path from the two pins through the two
``A2`` pins, which stand for that case analysis there.

A synchronous reset behind the pin synchronizer clears a register on the
third edge after the pin falls, one edge after the synchronized reset rises.
The ports must be low from the second edge, so ``re_tready``,
``llr_tvalid``, ``apb_pready`` and ``irq_slot_done`` are masked with the
synchronizer's output flop itself (``port_reset``), and the other domain's
ready synchronizer samples that flop too. Behind the bypass cell and the
reset tree the masks missed their output budgets by up to 161 ps in
synthesis. Test mode needs neither the masks nor the crossing, so they skip
the bypass.

Size
----

A quick synthesis to ASAP7 RVT cells, without buffering or scan, gives these
estimates (L = 2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``apb_interface``
     - 399
     - 1,000
   * - ``control_registers``
     - 1,905
     - 1,500
   * - ``slot_sequencer``
     - 1,484
     - 2,000

``control_registers`` is above its plan mainly because of the 128
rejected-user bits and the 16-way read multiplexer.

Verification
------------

``tests/units/control/run.sh`` runs two benches. The control bench joins both
halves of the crossing through the real reset synchronizers at a 9.7 ns
``pclk`` and a 1 ns ``clk``, loads the model's descriptor table through APB
and reads it back, and checks an execution monitor on the core side that
catches any access executed twice or with a changed address or data.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - descriptor table
     - 256 commits, range check of every rule against the model, read-back
   * - slot flow
     - access table in each state, ``ARM`` with ``CLOSE``, ``CLOSE`` by APB
       (review R5), interrupt set, enable and RW1C clear
   * - processing cycles
     - exactly 100 for a 100-cycle slot
   * - drop counters
     - counting, saturation at 65,535, clear
   * - sequencer priority
     - descriptor writes during processing while the sequencer takes three
       cycles in four (review R8)
   * - core reset
     - 30 reset points across a write, ``ARM`` followed by a reset, accesses
       during and in the first cycle after the reset
   * - APB reset
     - 37 reset points across a write, a commit held by the sequencer and
       finished after the reset, slot done during the reset, an access in
       the first cycle after it
   * - slot done with resets
     - slot done against either reset at 20 offsets each, no invented
       interrupt
   * - stream rules
     - ``ARM`` and ``ARM`` with ``CLOSE`` refused while the stream is open,
       ``ARM`` taken after ``re_tlast``, ``CLOSE`` ending the stream in each
       slot state, a refused ``ARM`` keeping the rejected users, core reset
       ending the stream, ``STATUS`` bit 2 throughout
   * - ARM against a beat
     - one beat in the cycle before the ARM executes, in its cycle and in the
       cycle after, with and without ``re_tlast``, from an open and a closed
       stream (12 cases): the ARM's error, whether the beat met an ingesting
       slot, and the flag afterwards

The control bench stands in for ingest with a copy of the flag's two
rules. The same 12 ARM cases also run with the real ingest in the front-end
bench (ingest's note). Judging ``ARM`` on the registered flag instead of
``stream_open_next`` fails the cases with the beat in the ARM's cycle in
both benches.

The last run of the bench reached 9 stale requests answered with an error, 1
copied request finished after an APB reset and 7 requests abandoned at a core
reset, so every reset path above was taken. The sequencer bench checks the
jobs and rejections of six slots (0, 1, 5, 17, 40 and 128 users) against the
model's screen with random ``job_ready`` and random delays to ``user_done``,
that no fetched user is read again, and a reset in mid-walk.

Every register of the design under test starts from a random value (``SEED``,
7 by default). The runs pass with seeds 7, 11 and 23, so no result depends on
a power-up value that reset does not set.
