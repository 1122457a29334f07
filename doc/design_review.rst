Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through
it (ordinary operation; limits, errors and mode changes; budgets) and reported
the faults it could show. The plan was then fixed. The plan of release 1.1,
leakage recovery by threshold flavor on the routed database, was reviewed in
the same way, and its five findings are rows R23 to R27. The table keeps each
finding, the fix that followed and the test or run that covers it. The last
column says whether that test exists and passes, as of the whole sign-off
run 25 and the check scripts' runs that the README names, for R23 to R27
as of runs 35 and 36, for R28 to R32 as of the release 1.2 runs, and for
R33 to R37 as of the release 1.3 runs. Since release 1.4 the rule of R33
is in the RTL, and the access bench's ``staging`` run covers it.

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
   * - R23
     - A swap leaves a path at 21 ps of SS setup in the flow's timer, over
       the 20 ps margin. Sign-off may read the same path up to 10 ps worse,
       which the post-route comparison allows, so the block could miss
       1.0 GHz at SS although the flow passed it
     - serious
     - No cell is swapped on a path under 30 ps at SS in the flow's timer,
       the margin plus the allowed offset. Every endpoint at or above the
       floor stays there and those under it lose nothing, and each
       scene's setup floor is also its starting worst slack plus 10 ps.
       Endpoints behind the reset synchronizers' bypass cells, which the
       flow reads 11 ps better than sign-off, get 11 ps more
     - recovery stage report (floor misses taken back); ``make
       correlation`` and sign-off's slack items in the release run
     - passes in run 36: SS setup +41.6 ps at sign-off against run 35's +41.4 ps
   * - R24
     - A higher-Vt cell has less input capacitance, so its driver speeds up
       and a neighbouring path that shares the driver loses hold, at FF
       most of all. A floor on setup alone would not see it
     - serious
     - Every endpoint keeps 15 ps of hold at each corner and mode, or its
       own slack where that is less. A swap that breaks one is taken back:
       the swaps on the missing path, on the loads of its nets and on the
       flops of its clock leaves are the suspects. Flops are not swapped,
       since their clock pins load the tree
     - recovery stage report; sign-off's hold items at SS, TT and FF in
       both modes
     - passes in run 36: every hold item equal to run 35's
   * - R25
     - The hold-repair change moves placement and routing. Measured after
       the recovery, or with the recovery started from release 1.0's
       database, the baseline and the recovery's floors would belong to a
       database that the release no longer builds
     - serious
     - The hold-repair change landed first with a whole sign-off run and a
       record of its own (run 35), and the baseline and the recovery start
       from that run's database
     - run 35 (``runs/hold_cells.rst``); run records of the recovery
     - done: run 35 signed off before the recovery
   * - R26
     - The SRAM views are typical only and their setup and hold checks take
       no derate, so a swap on a path that ends or starts at an SRAM pin
       near its check could hide a miss that a real slow or fast view would
       show
     - serious
     - Every cell in the fan-in of an SRAM input, or the fan-out of an SRAM
       output, whose pin slack is within 100 ps of its check at any corner
       is left as built
     - recovery stage report (cells left as built); sign-off's macro checks
     - passes in run 36: 4,596 cells left as built
   * - R27
     - Each endpoint stays above its floor, yet a sign-off worst-slack item
       gets worse, for example the SS hold item at 30.7 ps against a 15 ps
       floor, or the FF setup item that the hold-repair change moved
     - serious
     - Each scene's floor is raised to its starting worst slack plus
       10 ps for setup and 0.5 ps for hold, for register and output-port
       endpoints apart. The ECO holds
       SS, TT and FF hold at or above release 1.0's figures. After the
       recovery, a scene whose worst setup slack reads under release
       1.0's item plus 2 ps takes the worst path's cells one flavor down.
       ``make signoff`` compares every setup and hold item with release
       1.0's and with run 35's
     - ``make slack-items`` in the release run
     - passes in runs 38 and 39: every setup and hold item at or above release 1.0's and run 35's; run 37 had four setup items 0.01 to 0.25 ps below release 1.0's before the setup-item step (``runs/leakage_recovery.rst``)

Release 1.2 review
------------------

The plan of release 1.2, a smaller de-precoder and the outline that it
gives, was read in the same way against the released design, hunting cases
in which the plan as written gives a wrong, unmet or unverifiable result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R28
     - The locked bench fails a workload slot more than 5 % over the figure
       in its vectors (7,190, 9,387, 8,502 and 5,928 cycles), and release
       1.1's RTL sits 142 to 339 cycles under them. An engine that keeps
       4 N but adds 200 cycles of latency behind slot 1's M = 16 user or
       slot 2's closing M = 10 user fails it, while the sustained rate
       still passes
     - serious
     - The cycle model was rewritten for the engine before its RTL and
       accepted only with every slot under the figure in the vectors. The
       vectors keep release 1.0's figures, which the generator computes
       with that engine's model
     - model test of every bench run's slots against its bound; sign-off's
       bench (``workload``)
     - passes: model 6,636, 8,933, 7,807, 5,646; RTL 6,855, 9,186, 7,948,
       5,670 (``runs/deprecoder_engine.rst``)
   * - R29
     - The hold ECO padded to 31, 21.5 and 11 ps and the setup-item step
       aimed at release 1.0's 18.56 ps plus 2, under release 1.1's items
       (41.6 ps setup, 31.9, 21.7 and 11.1 ps hold), so a new layout could
       land between the two releases and pass
     - serious
     - Release 1.1's 36 slack items (run 39) are the bars of ``make
       slack-items`` for every item. The ECO's hold targets are 32.5, 22.2
       and 11.6 ps, and the setup-item step aims at release 1.1's setup
       items plus 2 ps. An item that stays under its bar is a listed miss
     - ``make slack-items`` in the release run
     - passes in run 44: all 24 setup, hold and output items at or above
       release 1.1's (hold at FF +11.54 ps against 11.08); run 43 had the
       FF hold item 0.20 ps under before the ECO's FF target rose to
       12.6 ps. The four pulse-width items at TT and FF are 1.2 to 2.0 ps
       under, which the comparison reports since it holds every item
       (pending list)
   * - R30
     - At L = 2 a sweep through the ring for every stage needs 960 SRAM
       accesses for M = 16 where two single-port macros give 768 in 2 N
       cycles, and the top bench does not run the schedule at L = 2
     - serious
     - The engine is sized by L. At L = 2 the bank engine of release 1.1
       stays, which reads and writes each word once a pass, so its cycle
       table is release 1.1's (one miss, M = 15 at 2.07 N, kept)
     - unit bench at L = 2 and with two banks, every case against the cycle
       model at sample interval 2; the locked bench on a build at L = 2
     - passes; the locked bench at L = 2 gives 18,185 workload cycles, as
       release 1.1 does (``runs/deprecoder_engine.rst``)
   * - R31
     - A 12,000-cell aim for the engine alone leaves about 3,300 cells
       next to the 8,700 of intake, read-out and top, where one twiddle
       table is 804 cells and a multiplier, the butterfly constants and a
       buffer must still fit
     - serious
     - The 12,000 cells are budgeted over the whole unit, and the parts
       that decide it were priced by trial synthesis before the engine was
       chosen. One lane and the butterfly alone exceed the budget, so the
       aim is missed and listed with its best figure
     - ``runs/deprecoder_engine.rst`` (budget, prices, three routes)
     - missed: 32,361 cells; pending list
   * - R32
     - Seven sizes have four butterfly stages, so a butterfly with one
       output a cycle spends the whole 4 N on issue, with nothing left for
       write-back or the SRAM cycles that intake and read-out take first
     - serious
     - The butterfly fires twice a group, up to ten outputs a group and at
       least two a cycle. The cycle model counts issue, write-back and the
       SRAM cycles of intake and read-out
     - cycle model table at L = 1; unit bench timing checks
     - passes: 4.00 N for every size at the combiner's pace
   * - R33
     - The first ECO rule refused a high half unless the last low half went
       to the same word. The locked bench's ``registers`` run writes the
       low halves of user 0's words 1 and 0, then the high half of user
       100's word 1 with a write that fails on any refusal, and reads
       0x0BADF00D back in its low half, because the staging register is
       not tied to an address
     - serious
     - A high half is refused only when no low half was executed since the
       last commit or core reset: one staging-valid flop and a few gates
     - the locked bench on the ECO build (sign-off's bench check of the ECO
       configuration); ``make eco-bench``, whose ``staging`` run passes on
       the patched RTL and fails on the frozen RTL
     - passes: the locked bench passes 14 of 14 on the ECO build in run 49, and
       ``staging`` passes on the patched RTL and fails on the frozen RTL at its
       first case
   * - R34
     - The floorplan and scan checks count every scan flop against the
       chains, so about 200 unchained spare flops fail both on the base.
       Stitching an ECO flop in later makes one chain longer than the
       balance rule allows and adds an unpadded scan hop, which a
       metal-only ECO cannot pad
     - serious
     - Spare flops are stitched into the core chains in the base, spread by
       the chain cut, hold-repaired by the base flow and never at a chain's
       end. The ECO rewires only ``D`` and the functional loads of ``QN``
     - ``make check-floorplan`` (flops against chains, balance, the spare
       set) and ``make check-scan`` on the base; sign-off's frozen check
       of the ECO (clock tree, placement)
     - passes: 17,712 flops in 16 chains, core chains of 1,174 or 1,175 flops,
       every chain shifts; the ECO kept the clock tree and every cell (run 49)
   * - R35
     - The base takes run 44's items as bars, while the hold ECO still pads
       to release 1.1's targets and the setup-item step restores release
       1.1's items, so a re-placed base can satisfy the flow and miss a bar
     - serious
     - The hold ECO's targets, its output hold targets and the setup-item
       step take run 44's items with their existing guards, and the ECO
       keeps an output port's delay cell only while the port keeps its
       output setup item
     - ``make slack-items`` on the release run against run 44's items
     - partly: the aims moved, and 22 of 36 items hold; 14 items stay 0.6 to
       6.7 ps under (pending list), among them the output ports, whose setup
       and hold share one budget
   * - R36
     - The router moves neighbouring wires and clock trunks even where they
       are fixed, and a metal-only ECO allows no repair afterwards, so a
       moved trunk can take the FF hold item or a pulse-width item under
       its bar. Sign-off reads a DEF, not the layout tool's database
     - serious
     - Only the ECO's nets are routed, in a scratch session from the
       patched DEF with every other net held as special wiring, and their
       wiring is spliced into the patched DEF. The frozen table starts from
       the base's routed DEF
     - sign-off's frozen check and goals on the ECO configuration; the
       ECO's slack items against the base's
     - passes: 13 nets routed in the scratch session with no violation; sign-
       off's frozen check of the ECO passes in run 49
   * - R37
     - A refused high half also changes the access state machine's next
       state, the acknowledge and the error response, so copying the
       changed registers' fan-in cones from a resynthesized netlist pulls
       in the address decode, the grant and the handshake
     - serious
     - The patch is made at the base netlist's nets, which are found and
       proved equal to the RTL's decode error, commit, staging and SRAM
       write enables and reset, and adds only the new condition there
     - ``make eco-nets`` (proof passes, a probe on a neighbouring net
       fails); sign-off's equivalence and RTL checks of the ECO
     - passes: six hook signals proved on the routed netlist, and the bad probe
       fails; the patch is one flop and five gates, and sign-off's equivalence
       and RTL checks of the ECO pass in run 49
