Bluebottle-PUCCH interface
==========================

The block has two clocks. ``clk`` runs the whole datapath at 1.0 GHz and
``pclk`` runs the APB slave at 100 MHz, asynchronous to ``clk``. Every port
below is sampled or driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``re_tvalid``
     - in
     - 1
     - clk
     - RE beat valid
   * - ``re_tready``
     - out
     - 1
     - clk
     - high whenever the core is out of reset
   * - ``re_tdata``
     - in
     - 256
     - clk
     - one subcarrier pair, laid out as a grid word
   * - ``re_tuser``
     - in
     - 23
     - clk
     - user (6:0), symbol in the slot (10:7), absolute subcarrier of the even
       RE (22:11)
   * - ``re_tlast``
     - in
     - 1
     - clk
     - last beat of the slot: closes ingest
   * - ``llr_tvalid``
     - out
     - 1
     - clk
     - LLR beat valid
   * - ``llr_tready``
     - in
     - 1
     - clk
     - UCI decoder ready
   * - ``llr_tdata``
     - out
     - 36
     - clk
     - six LLRs, LLR j at bits 6j + 5 : 6j, unused LLRs zero
   * - ``llr_tuser``
     - out
     - 12
     - clk
     - user (6:0), field (8:7), valid LLRs in the beat, 1 to 6 (11:9)
   * - ``llr_tlast``
     - out
     - 1
     - clk
     - last beat of a field
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero on an error
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access was refused and changed nothing
   * - ``irq_slot_done``
     - out
     - 1
     - pclk
     - level, from a ``pclk`` register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is low until the chains are stitched

RE input
--------

``re_tready`` is high whenever the core is out of reset, so a beat is accepted
on every cycle in which ``re_tvalid`` is high. The 256 data bits carry two REs
of four antennas, RE ``r`` antenna ``a`` at bits ``128 r + 32 a``, I in the low
16 bits and Q in the high 16. An accepted beat is written into the grid within
5 cycles when a slot is ingesting, its user is below the user count, its
descriptor passed the range check, its symbol lies within the user's symbols
and its subcarrier within the user's PRBs of that symbol's hop (the even
subcarrier must be even). Otherwise it is dropped and counted in exactly one
drop counter: ``DROP_UNARMED`` when no slot is ingesting, else
``DROP_USER`` for a user at or above the count or with a rejected descriptor,
else ``DROP_REGION``. A second beat to the same pair overwrites the first.

The accepted beat with ``re_tlast`` closes ingest whether or not it was
written, whatever the reason for a drop. Beats after it are dropped as
unarmed.

The stream is open from an accepted beat without ``re_tlast`` until the next
accepted beat with ``re_tlast``, a ``CLOSE`` or a core reset, in every slot
state. ``ARM`` is refused with ``apb_pslverr`` while the stream is open, so a
slot always begins with the first beat of a stream. A host that arms after
the front end has begun sending the next slot gets the error and arms again
after that slot's ``re_tlast``. The stream state that ``ARM`` sees includes
every beat handled before the ``ARM`` takes effect, and every later beat is
handled as in ingest. ``STATUS`` bit 2 reads the stream state.

LLR output
----------

Each field of each accepted user is sent as consecutive beats in the order
users, then first part, then second part. Every beat but the last of a field
carries six LLRs. ``llr_tlast`` marks the last beat, whose ``llr_tuser[11:9]``
gives its valid LLRs. A field with no coded bits is not sent. The field tag is
0 for HARQ-ACK/SR, 1 for CSI part 1 and 2 for CSI part 2; the first part takes
0 or 1 as the descriptor's ``part1_is_harq`` says.

``llr_tvalid`` is never withdrawn before the transfer.

APB
---

The slave follows APB3. Every access takes wait states while it crosses to
the core and back. An access to a core register while the core is in reset
ends with ``apb_pslverr`` and changes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``HW_CONFIG``
     - RO
     - ``ANTENNA_LANES`` (1:0), version 1 (15:8)
   * - 0x004
     - ``SLOT_CONFIG``
     - RW
     - user count 0 to 128 (7:0), slot number n_s (15:8); a count above 128
       is refused
   * - 0x008
     - ``COMMAND``
     - WO
     - ``ARM`` (0), ``CLOSE`` (1); bits 31:2 are ignored
   * - 0x00C
     - ``STATUS``
     - RO
     - slot state (1:0: 0 idle, 1 ingest, 2 processing), stream open (2),
       users fetched (15:8), users done (23:16); the two counts clear when
       processing starts and hold after slot done
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - slot done (0)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - slot done (0)
   * - 0x018
     - ``DROP_UNARMED``
     - RO
     - beats dropped with no slot ingesting, 16 bits, saturating
   * - 0x01C
     - ``DROP_USER``
     - RO
     - beats dropped for their user, 16 bits, saturating
   * - 0x020
     - ``DROP_REGION``
     - RO
     - beats dropped outside their region, 16 bits, saturating
   * - 0x024
     - ``COUNTER_CLEAR``
     - WO
     - 1 in bit 0 clears the three drop counters
   * - 0x028
     - ``PROCESSING_CYCLES``
     - RO
     - core cycles of the last slot (19:0, saturating): the ``clk`` edges
       after the one at which the slot leaves ingest (the edge after the one
       that accepts the closing beat, or the edge that executes ``CLOSE``),
       up to and including the one that returns the slot to idle
   * - 0x02C
     - ``SOFT_BUFFER_LEVEL``
     - RO
     - soft-buffer words committed and not yet taken by the output stage,
       header words included (11:0). Words read ahead from the macro still
       count. The output stage takes a header as soon as it reaches it and a
       data word as its beat is offered, so while a beat waits for
       ``llr_tready`` its word, the header of its field and, when the beat
       ends its field, the next field's header are no longer counted
   * - 0x030 to 0x03C
     - ``REJECTED_USERS0`` to ``3``
     - RO
     - one bit a user, user 32 i + j in bit j of register i; cleared by
       ``ARM``
   * - 0x800 to 0xFFF
     - ``DESCRIPTOR``
     - RW
     - word ``paddr[10:3]``, low half when ``paddr[2]`` is 0

A write to the low half of a descriptor word is held in a staging register.
A write to the high half commits the staging register and the written data to
the descriptor SRAM together, with the range-check result in bit 63 of word
0. The staging register is not tied to an address, so the host must write the
low half of a word before its high half. A read returns the word in the
SRAM, never the staging register.

The design enforces that order. A high-half write with no low-half write
executed since the last commit or core reset ends with ``apb_pslverr`` and
changes nothing. An APB reset alone keeps the staged low
half. The staging register is still not tied to an address, so a low half
written to one word is committed with a high half written to another.

Users fetched counts every user the sequencer has read, rejected ones
included, and users done counts the accepted users whose LLRs are committed,
so after slot done users fetched equals the user count and users done equals
the user count less the rejected users.

Registers are 32-bit words. Bits outside a register's fields read 0 and
ignore writes. An address with ``paddr[1:0]`` not zero is
unmapped. Reads of ``COMMAND`` and ``COUNTER_CLEAR`` return 0, and writes of
the read-only registers are refused.

Access by slot state
--------------------

.. list-table::
   :header-rows: 1

   * - Access
     - Idle
     - Ingest
     - Processing
   * - reads of 0x000 to 0x03C, ``IRQ_*``, ``COUNTER_CLEAR``, ``CLOSE``
     - yes
     - yes
     - yes
   * - ``SLOT_CONFIG`` write
     - yes
     - error
     - error
   * - ``ARM``
     - yes, unless the stream is open
     - error
     - error
   * - descriptor write
     - yes
     - error
     - only for users below users fetched
   * - descriptor read
     - yes
     - error
     - error

A write of 0 to ``COMMAND`` is accepted and does nothing. ``ARM`` and
``CLOSE`` in one write arm and close the slot, and a refused ``ARM`` refuses
the whole write. ``CLOSE`` ends an open stream in every state, and outside
ingest it does nothing else. ``ARM`` with a user count of 0 opens ingest as
usual, and slot done follows the close at once (``PROCESSING_CYCLES`` reads
3).

``CLOSE`` takes effect in the core cycle in which the crossed request is
executed, a few ``pclk`` cycles after the access starts. Beats accepted up to
that cycle are handled as in ingest, later ones are dropped as unarmed, so
the host should send ``CLOSE`` only after the front end has stopped.

The next slot can be armed from slot done on. Its descriptors may already be
written during processing for users below users fetched, so after slot done
the host needs only the ``SLOT_CONFIG`` write and ``ARM``. The shortest gap
from ``re_tlast`` to the next slot's first written beat is therefore the
slot's processing cycles plus the slot-done crossing (3 to 4 ``pclk``
cycles) and those two accesses (6 ``pclk`` cycles each, the setup cycle
included), about 150 ns beyond ``PROCESSING_CYCLES``. For the workload's slots at L = 1 that is 5.8
to 9.0 us. Any other refused access, and any unmapped address, ends with
``apb_pslverr`` and changes nothing.

``irq_slot_done`` is a register loaded with ``IRQ_STATUS`` AND
``IRQ_ENABLE``, one ``pclk`` cycle behind them. Slot done sets
``IRQ_STATUS`` through a synchronizer a few ``pclk`` cycles after the core
raises it.

Requests that meet
------------------

* ``close`` against ``re_tlast``: either closes ingest; the second has no
  effect.
* ``ARM`` against beats in flight: each beat is handled wholly before or
  wholly after the ``ARM``, in the order of acceptance, and the ``ARM`` sees
  the stream state that the last beat before it left.
* APB descriptor writes against the sequencer on the descriptor SRAM: the
  sequencer's reads win and the APB write waits for a free cycle.
* Estimator against combiner on a grid bank: the combiner wins.
* Estimator against combiner on the estimate SRAM: the combiner's read wins
  and the estimator's write waits.
* Demapper against ``llr_output`` on the soft buffer: the demapper's write
  wins and the read waits.
* ``COUNTER_CLEAR`` against a drop in the same cycle: the clear takes effect
  first and the counter reads 1.
* An ``IRQ_STATUS`` clear against slot done in the same ``pclk`` cycle: slot
  done wins and ``IRQ_STATUS`` stays set.

Resets
------

Each reset pin passes through its own two-flop synchronizer, so a reset takes
effect on the second rising edge of its clock after the pin falls, and ends
on the second rising edge after it rises. With the clock stopped it does not
take effect.

Core reset alone (``rst_n``):

* ``re_tready`` and ``llr_tvalid`` are low from the second ``clk`` edge after
  ``rst_n`` falls until the second edge after it rises.
* The slot returns to idle with a user count of 0, and ``SLOT_CONFIG`` reads
  0. The pipeline and the soft buffer are emptied, and the drop counters,
  ``PROCESSING_CYCLES`` and the rejected-user bits are cleared. The
  descriptor SRAM keeps its contents.
* APB accesses to core registers end with ``apb_pslverr`` until the core is
  out of reset. The APB side sees the core reset through a synchronizer, so
  it may refuse accesses for up to three ``pclk`` cycles after the core reset
  ends. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values. A slot done that
  ``IRQ_STATUS`` has not taken within three ``pclk`` cycles after the reset
  takes effect is discarded.
* An access outstanding when the core reset takes effect ends with
  ``apb_pslverr`` once the core is out of reset, and is not executed again
  after the reset. A reset that takes effect in the last four ``pclk``
  cycles of an access, after the core executed it, may reach the APB side
  too late. The access then ends normally, with the response of that
  execution. A descriptor write among them may already be in the
  descriptor SRAM. This holds for a core reset too short for the APB side to
  see: a request that is still high when the core leaves reset is answered
  with an error and not executed.
* An access whose request reaches the core more than two ``clk`` cycles
  after the core reset has ended is executed and ends normally, even when
  the APB side sees the reset while it waits. One that reaches it earlier
  may end with ``apb_pslverr``, not executed. ``apb_pslverr`` after a core
  reset therefore always means that the access was not executed after that
  reset.

APB reset alone (``presetn``):

* ``presetn`` resets the APB bus, so the master drops ``apb_psel`` while it
  is low.
* ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq_slot_done`` are cleared and
  ``apb_pready`` is low until the second ``pclk`` edge after ``presetn``
  rises.
* The core keeps running. An access whose request had reached the core is
  completed there; one that had not is never executed. No access is ever
  executed twice or with a changed address or data.
* A slot done raised during the APB reset sets ``IRQ_STATUS`` once the APB
  side is out of reset. One raised just before the APB reset may be lost
  with the cleared ``IRQ_STATUS``, and none is raised twice.

An access that starts in the first ``pclk`` cycle after either reset ends
completes normally, with ``apb_pslverr`` if the core is still in reset as the
APB side sees it. These rules hold for ``clk`` at least three times faster
than ``pclk``.
