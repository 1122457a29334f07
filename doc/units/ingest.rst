Ingest
======

Ingest takes one RE beat a cycle from the FFT front end, looks up the beat's
user in the descriptor SRAM, turns its symbol and subcarrier into a grid pair
address and writes the pair into the grid. A beat that does not belong to an
armed user's region is dropped and counted. ``re_tready`` is ``~reset``, so a
beat is accepted in every cycle out of reset and none while the unit is in
reset.

Pipeline
--------

The pipeline has five register stages and no stall. The descriptor SRAM is
read once a beat, for word 0 of the beat's user, and only when a slot is
ingesting and the user is below the count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - capture
     - beat and tags registered, ingesting and ``user < user_count``
       decided, descriptor read registered
   * - 1
     - lookup
     - SRAM takes the read
   * - 2
     - locate
     - from word 0: relative symbol ``s``, symbol test, hop, first PRB of the
       hop, accepted bit
   * - 3
     - offset
     - 6 times the first PRB, 6 M, ``s`` times M
   * - 4
     - output
     - pair offset, PRB test, pair address, write or drop registered
   * - 5
     -
     - the grid bank writes the pair

A beat accepted at edge 0 is in its bank at edge 5, which meets the 5-cycle
bound with no margin. Grid memory therefore passes the write to the bank
without a register of its own.

Pair address
------------

With ``K`` the pair index of the beat (``re_tuser[22:12]``, the even
subcarrier over 2) and ``s`` the symbol less ``start_symbol``:

* the beat is in its symbols when ``0 <= s < symbol_count``,
* it is in the second hop when ``hopping`` is set and ``s >= symbol_count /
  2`` (rounded down), which selects ``second_hop_prb`` over ``start_prb`` as
  the first PRB ``P``,
* its pair offset is ``q = K - 6 P``, and it is in its PRBs when ``0 <= q <
  6 M``,
* its pair is ``grid_base + 6 s M + q``, kept to 10 bits.

The widths are 5 bits for ``s`` with its borrow, 12 for ``6 P``, 8 for ``6
M``, 9 for ``s M`` and 13 for ``q`` with its sign. The range check keeps
each accepted region inside the grid, and the 10-bit sum does not wrap for a
written beat.

Drops and closing
-----------------

Each beat leaves the output stage as exactly one of a grid write or a pulse
on ``drop_unarmed``, ``drop_user`` or ``drop_region``, tested in that order:

1. unarmed: no slot was ingesting when the beat was accepted,
2. user: the user is at or above the count, or its bit 63 is clear,
3. region: the symbol, PRB or even-subcarrier test failed.

``ingest_close`` pulses in the cycle after an accepted beat with ``re_tlast``
while ingesting, whatever its outcome. From that beat until
``slot_ingesting`` falls two edges later, a closing flag makes the unit treat
the slot as closed, so the beats in between are dropped as unarmed, as in the
model.

Stream flag
-----------

The stream is open from an accepted beat without ``re_tlast`` until the next
accepted beat with ``re_tlast``, a ``CLOSE`` or a core reset, whatever the
slot state. We keep the flag in the capture stage, beside the decision that
reads ``slot_ingesting``, so that the control registers can place an ``ARM``
exactly between two beats (the control note gives the cases).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``stream_close``
     - in
     - an executed ``CLOSE``, one cycle
   * - ``stream_open``
     - out
     - the flag, registered
   * - ``stream_open_next``
     - out
     - ``accept ? !re_tlast : stream_open``, the flag after this cycle's
       beat and before this cycle's ``CLOSE``

The register loads 0 on reset or ``stream_close`` and ``stream_open_next``
otherwise. A beat and a ``CLOSE`` in one cycle therefore close the stream,
because the beat is handled first, as it is for the slot. The ``ARM`` check
reads ``stream_open_next`` and the ``CLOSE`` of the same write depends on
that check, so ``stream_open_next`` must not depend on ``stream_close``.

Clock gating
------------

The unit's clock gate is enabled by reset, ``re_tvalid`` and a busy term that
covers every stage valid, the closing flag and the registered output pulses.
The 256-bit data registers of the five stages have no reset because each is
written before its valid bit is used.

The stream flag is on the free ``clk``. On the gated clock it would need
``stream_close`` in the gate enable, and ``stream_close`` comes from the RE
ports through the ARM check, late for the gate's setup.

Size
----

A quick synthesis to ASAP7 RVT cells, without buffering or scan, gives 1,813
cells against a plan of 2,500. The five 256-bit data stages account for
1,280 of them.

Verification
------------

``tests/units/ingest/run.sh`` replays the model's beat script
(``tests/cases/ingest/beats.txt``) through ingest and grid memory with a
descriptor SRAM model of one-cycle latency. The script has beats before any
slot, slots closed by the last beat, by ``CLOSE`` and by a last beat that is
itself dropped, strays of every region kind, rejected users and beats after
the close. The generator applies the stream rule on top of the model's
ingest: it writes the expected flag after every beat and marks an ``ARM``
that the stream refuses. One such case is the late slot, in which the front
end starts the next slot before the host arms. The ``ARM`` is refused, that
slot's beats are dropped as unarmed up to its ``re_tlast``, and the next
``ARM`` takes the following slot whole.

.. list-table:: Bench results
   :header-rows: 1

   * - Check
     - Result
   * - beats replayed
     - 3,518 at one a cycle with random gaps
   * - outcomes
     - 2,496 written, 485 unarmed, 429 user, 108 region, all as the model
   * - closes
     - 4, as the model
   * - stream flag
     - ``stream_open_next`` with every beat and ``stream_open`` after it as
       the script; 6 arms taken with the stream closed, 2 refused with it
       open
   * - beat against ``CLOSE``
     - a beat and a ``CLOSE`` in one cycle leave the stream closed, and
       ``stream_open_next`` ignores the ``CLOSE``
   * - acceptance to bank write
     - 5 cycles for every written beat
   * - bank contents
     - every written pair matches the model's grid
   * - reset in mid-traffic
     - ``re_tready`` low, no outputs and the stream closed in reset; the
       first beat after it is counted once as unarmed

The same script also runs through the front end as the top connects it
(``front_end_tb``): APB interface, control registers with the real
descriptor SRAM, ingest, grid memory and sequencer. The descriptors are
loaded and the slots armed and closed over APB, and the bench checks the
three drop counters against the model, the bank contents, that every beat
was accepted, and that ingest and the sequencer do not read the descriptor
SRAM in the same cycle. Six slots run to slot done with 151 jobs. Each
refused ``ARM`` of the script must end with ``apb_pslverr`` and leave
``STATUS`` at 4 (idle, stream open).

After the script the front-end bench places one beat in the cycle before an
``ARM`` executes, in its cycle and in the cycle after, with and without
``re_tlast``, from an open and from a closed stream. In each of the 12 cases
it checks the ARM's error, that the beat was dropped as unarmed or ingested
as the control note's table says, and ``STATUS`` bit 2 before and after. A
last case checks that ``ARM`` with ``CLOSE`` is refused whole while the
stream is open.

Every register of the design under test starts from a random value (``SEED``,
7 by default). The runs pass with seeds 7, 11 and 23, so no result depends on
a power-up value that reset does not set.
