LLR output
==========

``llr_output`` holds the soft buffer (``u_soft_buffer_ram``, a 2048x39
single-port macro behind ``sram_2048x39``) and drains it to the UCI decoder
over the LLR AXI4-Stream. The demapper writes ring words and moves
``soft_commit_pointer`` past each finished user. We read the committed words in
ring order, turn each header word into the tags of the field that follows, and
send every data word as one beat. ``soft_read_pointer`` goes back to the
demapper, which reserves ring space against it.

Operation
---------

* A read is issued when the fetch pointer is behind ``soft_commit_pointer``,
  the demapper is not writing in that cycle and the prefetch queue has room.
  The demapper's writes always win the port, and the read waits.
* Read data is valid the cycle after the read and enters a 4-word prefetch
  queue. The queue is sized so that reads can be issued every cycle while
  ``llr_tready`` stays high.
* A header word at the head of the queue loads the field's user, tag and LLR
  count and is dropped. It takes one cycle and sends no beat.
* A data word at the head of the queue moves into the output register when
  the register is empty or its beat is taken. ``llr_tuser`` carries the user
  and tag from the header and the valid count, 6 for every beat but the last
  and the remainder (1 to 6) on the last. ``llr_tlast`` marks the last beat of
  the field, the one that takes the count to 0.
* ``soft_read_pointer`` advances by one for every word that leaves the queue,
  header or data. ``soft_buffer_level`` is ``soft_commit_pointer -
  soft_read_pointer``, so it counts the committed words still in the macro or
  the queue, and not the beat waiting in the output register.

``llr_tvalid`` is never withdrawn before its transfer, and the beat is held
unchanged meanwhile. ``llr_tready`` can stay low for any time. The ring then
fills, and the demapper waits for room before it starts a user.

With ``llr_tready`` high the output sends one beat a cycle, less the cycles
taken by demapper writes (about one per six LLRs) and one cycle per header.

Ring sizing
-----------

A full slot holds at most 2,040 REs and so fewer than 4,080 coded bits, which
is 680 full data words. Each of its at most 256 fields adds a header and at
most one partly filled word, so a slot needs at most about 1,190 ring words.
The 2,048-word ring therefore holds any slot whole while the previous one
drains.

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
   * - ``soft_write_valid``, ``soft_write_address``, ``soft_write_data``
     - in
     - 1, 11, 39
     - ring word from the demapper, written in the same cycle
   * - ``soft_commit_pointer``
     - in
     - 12
     - end of the committed words, with wrap bit
   * - ``soft_read_pointer``
     - out
     - 12
     - start of the words not yet taken, with wrap bit
   * - ``soft_buffer_level``
     - out
     - 12
     - ``soft_commit_pointer - soft_read_pointer``, to ``SOFT_BUFFER_LEVEL``
   * - ``llr_tvalid``, ``llr_tready``
     - out, in
     - 1
     - LLR beat handshake
   * - ``llr_tdata``, ``llr_tuser``, ``llr_tlast``
     - out
     - 36, 12, 1
     - as in the interface's LLR output

The unit runs on one gated clock whose enable is ``busy | reset |
soft_write_valid | (soft_commit_pointer != fetch pointer)``, with ``busy``
high while a beat, a queued word or a read is outstanding. The macro is on the
same gated clock.

Reset
-----

In reset the ring is empty: the fetch and read pointers return to 0 and the
queue and field state are cleared. ``llr_tvalid`` is gated by ``reset``, so it
is low from the cycle in which the synchronized reset rises, as the interface
note requires, and not one cycle later. The output
data, user and last bits are also cleared. The macro keeps its contents, which
are never read before they are written again.

Verification
------------

``tests/units/llr_output/run.sh`` writes the ring words of the demapper's
vectors (``tests/cases/demapper``) user by user, in shuffled order within a
user and only when the ring has room, then moves the commit pointer. It checks
every beat against the model's beats, that a waiting beat never changes and
that ``soft_buffer_level`` is always the pointer difference.

.. list-table:: Unit bench runs
   :header-rows: 1

   * - Run
     - Traffic
     - Result
   * - random_ready
     - 70 mixed users, writes at 60%, ``llr_tready`` at 70%
     - pass
   * - long_stalls
     - ``llr_tready`` low for up to 3,000 cycles at a time, ring full
     - pass
   * - full_rate
     - writes and ``llr_tready`` every cycle
     - pass
   * - drain_from_full
     - ``llr_tready`` low until 1,400 words are held, writes at 15%
     - pass, 425 beats in the first 500 cycles
   * - reset_mid_traffic
     - reset with 1,891 words held, then the whole run again
     - pass
   * - small_users
     - 128 one-PRB format 2 users
     - pass
   * - chain
     - demapper and ``llr_output`` together, model symbols in, ``llr_tready``
       at 50%
     - pass
   * - chain_full_rate
     - the same with ``llr_tready`` always high
     - pass

A corrupted beat in the vectors was reported as an error. The bench also passes in
four-state simulation and from random register contents at power-up. Synthesis of the
unit alone on the slow RVT libraries gives about 1,070 cells (260 registers)
besides the macro and meets 1.0 GHz by the synthesis estimate.
