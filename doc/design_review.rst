Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through
it (ordinary operation; limits, errors and mode changes; budgets) and reported
the faults it could show. The plan was then fixed. The table keeps each
finding, the fix that followed and the test or run that covers it. The last
column says whether that test exists and passes, as of the first whole
sign-off run, the bench runs and the check scripts' runs that the README
names.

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
     - bench passes; the crossing check passes every handshake, and fails only on the reset bypass (see the pending list)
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
