Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through
it (ordinary operation; limits, errors and mode changes; budgets) and reported
the faults it could show. The plan was then fixed. The table keeps each
finding, the fix that followed and the test or run that covers it. The last
column says whether that test exists and passes, as of the whole sign-off
run 25 and the check scripts' runs that the README names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - Format 3 with M = 16: the second pass yields outputs 0, 16, 32 and so
       on, so descrambling, the field boundary and soft-buffer packing see
       the wrong order
     - serious
     - The de-precoder delivers subcarrier order (see the de-precoder note)
     - bench run ``formats`` (M = 2, 9, 16 bit-exact)
     - passes
   * - R2
     - M = 16 needs 480 cycles against a budget of 384 when a 16-sample
       engine reads every shared word twice
     - serious
     - The engine holds two columns or rows (up to 32 samples) and touches
       each word once a pass
     - de-precoder schedule model, every M; workload rate figure
     - passes at L = 1 (4N budget, every M); at L = 2 M = 15 and 16 take 2.08N and 2.01N
   * - R3
     - A rejected user mid-slot and a partial last beat leave
       ``llr_output`` without user or count once descriptors are rewritten
     - serious
     - A header word starts every field in the soft buffer
     - bench runs ``errors`` and ``backpressure``
     - passes
   * - R4
     - A large format 3 user followed by seven one-PRB users reaches 94.5
       under strict ping-pong
     - serious
     - Pinned workload slots, estimator ahead by free words, de-precoder
       symbol queue, format 2 bypass FIFO
     - bench run ``workload`` (``sustained_rate_pct``), slot schedule model
     - passes (113.8 at L = 1)
   * - R5
     - The last beat is lost and ``CLOSE`` is refused outside idle, so slot
       done never comes
     - serious
     - Access by slot state, with ``CLOSE`` accepted in every state
     - bench run ``errors`` (lost ``re_tlast``)
     - passes
   * - R6
     - Toggle handshakes replay a held write or invent an interrupt after a
       reset of one side
     - serious
     - Four-phase level handshakes that reset to idle, each reset brought
       into the other domain
     - bench run ``resets``; crossing check
     - passes (bench, and the crossing check of run 25)
   * - R7
     - A clock gate closed through reset keeps a random valid bit
     - serious
     - The synchronized reset is ORed into every gate enable
     - gate-level runs from random starts; four-state reset simulation
     - passes: gate-level runs from three random starts and all ones, and the four-state reset run on RTL, synthesized and routed netlists
   * - R8
     - Reloading 256 descriptor words takes longer than a 128-user slot
     - minor
     - Descriptor writes accepted during processing for fetched users
     - bench run ``back_to_back``
     - passes
   * - R9
     - 2,048 REs is not a whole number of PRBs
     - minor
     - A full slot is 2,040 REs
     - workload slots
     - passes
   * - R10
     - The de-precoder word has no room for the gain
     - minor
     - One gain per de-precoded symbol, the mean of its REs' gains
     - bench run ``formats``
     - passes
   * - R11
     - Estimator writes and combiner reads meet on the estimate SRAM
     - minor
     - The combiner's read wins, the estimator waits
     - bench run ``workload``
     - passes
   * - R12
     - A region starting at pair 1,020 wraps onto user 0, and a user above
       the count uses a stale descriptor
     - minor
     - Such beats are dropped and counted; the range check bounds the region
     - bench run ``errors``
     - passes
   * - R13
     - Format 3 with M = 16 and 14 symbols exceeds the grid
     - minor
     - The range check limits 12 M times the symbols to the grid
     - bench run ``errors`` (one case beyond the limit)
     - passes
   * - R14
     - About 90 ``pclk`` flops cannot fill 16 balanced single-domain chains
     - minor
     - 15 balanced core chains and one short ``pclk`` chain
     - scan shift simulation through every chain
     - passes on the placed netlist (15 x 1,679 and 95)
   * - R15
     - Reset takes effect two edges after the pin, and not with the clock
       stopped
     - minor
     - The interface note states the entry timing
     - bench run ``resets``
     - passes
   * - R16
     - 16 PRBs with hopping fill the estimate SRAM, leaving no room for
       noise
     - minor
     - Estimates at 16-bit I and Q, noise in registers
     - bench run ``workload`` (large format 3 users with hopping)
     - passes
   * - R17
     - The size limit allows 1.5 times a ceiling of 100,000 cells
     - not adopted
     - The locked figure is a ceiling at twice the planned size, because
       synthesis settings alone move the count by half; the first
       synthesis records the count and sets ``ANTENNA_LANES``
     - synthesis cell count in the README
     - recorded: 135,675 cells at L = 2 and 128,309 at L = 1; L = 1 chosen

Second review
-------------

A second reading of the plan against the requirements found five cases. We
added a directed test for each and ran it on the design as it stood. Two
cases held for the design and were fixed at the cause. The other three were
already handled and got their tests.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R18
     - The front end has begun the next slot while the block is idle, so
       its first beats are dropped. An ``ARM`` then lets the rest of that
       stream into regions that still hold the previous slot's REs, and
       ``re_tlast`` closes a slot of mixed data with no user flagged
     - serious
     - Ingest keeps a stream flag from a beat without ``re_tlast`` to the
       next beat with it, a ``CLOSE`` or a core reset. ``ARM`` is refused
       with ``apb_pslverr`` while it is set, judged on the flag including
       the beat of the same cycle. ``STATUS`` bit 2 reads it
     - bench run ``stream``; control and ingest unit benches (``ARM``
       against one beat in each order)
     - fixed; passes
   * - R19
     - A core reset shorter than a ``pclk`` cycle right after the core has
       executed an ``ARM``: the APB side never sees it and its request
       stays high, so the core could execute the write again
     - serious
     - Already handled: after its reset the core answers a request that is
       still high with an error and does not execute it. The sweep then
       found a case of its own: with the reset just before the request,
       the APB side saw it two cycles late and ended with
       ``apb_pslverr`` an ``ARM`` that the core had executed after the
       reset. The APB side now keeps an outstanding request through a core
       reset and takes the core's answer
     - bench run ``resets`` (core resets of 1 to 3 cycles swept across an
       ``ARM`` at every nanosecond)
     - fixed; passes
   * - R20
     - A descriptor whose coded-bit count exceeds its allocation, or a
       format 3 user of three symbols with no DMRS position, would misalign
       the soft-buffer ring for the users after it
     - serious
     - Already handled: the descriptor carries only part 1's count and part
       2 takes the rest of E_tot, a part 1 count above E_tot rejects the
       user, and formats 3 and 4 need 4 to 14 symbols
     - bench run ``review`` (both cases, with every field's LLR count
       checked against its header)
     - passes
   * - R21
     - A format 2 user after a large format 3 user bypasses the
       de-precoder, so its LLRs could be stored first, break the ring's
       user order and raise slot done early. A 14-symbol user's part 2 can
       come from symbols before part 1's
     - serious
     - Already handled: an order FIFO hands users to the demapper in index
       order, the demapper reserves each user's whole run of ring words
       before it writes any, and slot done waits for the last user's commit
     - bench run ``review`` (``SOFT_BUFFER_LEVEL`` at slot done with
       ``llr_tready`` held low, and the 14-symbol user)
     - passes
   * - R22
     - The slot's last beat, with ``re_tlast``, belongs to a dropped user.
       If the drop discarded the whole beat, the slot would never close
     - minor
     - Already handled: the accepted beat with ``re_tlast`` closes ingest
       whatever the drop reason, as the interface note states
     - bench run ``review`` (a rejected user, a user above the count and a
       beat outside its region)
     - passes
