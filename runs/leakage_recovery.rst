Leakage recovery by threshold flavor
====================================

Release 1.0 met the Vt bars straight from synthesis and timing repair, and
no stage took back a low-Vt cell that a path did not need. This record
gives the baseline on run 35's database, the database that the recovery
starts from, the recovery stage's run on it (run 36), and the figures
before and after.

Baseline
--------

``make leakage LEAKAGE_STAGE=eco`` reads the routed DEF and the extracted
wires in OpenROAD, one corner a session, in functional mode, and takes each
cell's leakage from ``sta::instance_power``, whose totals equal the
leakage column of ``report_power``. Leakage depends on the cell's state, so
it is weighted by OpenROAD's default input activity and the mode's
constants. SS is 0.63 V and 100 C, TT 0.7 V and 25 C, and FF 0.77 V and
0 C, which is why FF leaks less than TT. The ASAP7 libraries model no
leakage for tap and filler cells. The nine SRAMs have one typical view,
which gives 128.9 uW each at every corner, so their figure is an estimate.

.. list-table:: Leakage of run 35's database, uW
   :header-rows: 1

   * - Group
     - Cells
     - SS
     - TT
     - FF
   * - RVT
     - 71,704
     - 111.5
     - 8.1
     - 5.9
   * - LVT
     - 24,572
     - 209.7
     - 21.6
     - 11.7
   * - SLVT
     - 9,431
     - 513.3
     - 84.2
     - 53.9
   * - standard cells
     - 105,707
     - 834.5
     - 113.9
     - 71.5
   * - SRAMs (estimate)
     - 9
     - 1,160.1
     - 1,160.1
     - 1,160.1

SLVT is 8.9 % of the cells and 62 % of the standard-cell leakage at SS.
Sign-off's power at TT with the bench's workload was 44.52 mW in run 35,
of which standard-cell leakage is about 0.3 %. The leakage budget is set at
SS, where it is seven times as large.

The same script counts each flavor's cells by the worst setup slack
through them at SS, which is the room the recovery has. No cell lies on a
path under 30 ps.

.. list-table:: Cells of run 35's database by setup slack at SS
   :header-rows: 1

   * - Flavor
     - Under 30 ps
     - 30 to 50 ps
     - 50 to 100 ps
     - Over 100 ps
     - Untimed
   * - RVT
     - 0
     - 73
     - 2,237
     - 68,564
     - 830
   * - LVT
     - 0
     - 210
     - 6,900
     - 17,336
     - 126
   * - SLVT
     - 0
     - 178
     - 3,675
     - 5,578
     - 0

The untimed cells are the 824 buffers of the ``scan_en`` tree, held at 0
in functional mode, and the tie cells. Release 1.0's database leaked
1,029.2 uW at SS (726.5 in SLVT); the hold repair change alone took that
to 834.5 uW, because repair then needed 3,654 fewer SLVT cells.

Recovery
--------

The plan's leakage recovery section describes the stage. Run 36 is that
stage on run 35's database with the scripts of commit 6fa0b83, followed by
the checks that carry the recorded figures (bench, size, placement,
routing, power and the timing group) with ``--record``. From the stage's
report (``vt_recovery.rpt``)::

    left as built: 643 cells (clock_tree)
    left as built: 824 cells (scan_enable_tree)
    left as built: 18 cells (synchronizer)
    left as built: 17997 cells (flop)
    left as built: 4596 cells (sram_path)
    round 1: SL to L, slack over floor at least 4 times the cost: 5847 swapped, 1289 taken back, 258.6 uW saved at SS, 96 s
    round 4: L to R, slack over floor at least 4 times the cost: 13340 swapped, 3951 taken back, 76.5 uW saved at SS, 248 s
    swapped SL to R: 1853 cells
    swapped SL to L: 3108 cells
    swapped L to R: 9932 cells
    leakage saved at SS: 378.6 uW
    run time 324 s

The stage's own saving is the Liberty mean of each swapped pair, which
ranks the swaps. ``make leakage`` measures the result.

Result
------

``make leakage`` on the recovered database, and sign-off's figures of run
36 against run 35's. The flow is deterministic, so the release run
rebuilds this database from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (start)
     - Run 36 (recovered)
   * - RVT, LVT, SLVT cells
     - 71,704, 24,572, 9,431
     - 83,489, 17,748, 4,470
   * - shares of 105,707 cells
     - 67.8 %, 23.2 %, 8.9 %
     - 79.0 %, 16.8 %, 4.2 %
   * - standard-cell leakage at SS
     - 834.5 uW
     - 578.4 uW (-30.7 %)
   * - of which SLVT
     - 513.3 uW
     - 289.3 uW
   * - standard-cell leakage at TT
     - 113.9 uW
     - 73.8 uW (-35.2 %)
   * - standard-cell leakage at FF
     - 71.5 uW
     - 46.5 uW (-34.9 %)
   * - SRAM leakage, every corner (estimate)
     - 1,160.1 uW
     - 1,160.1 uW
   * - sign-off's power at TT, bench workload
     - 44.52 mW
     - 44.44 mW
   * - cells at 30 to 50, 50 to 100, over 100 ps at SS
     - 461, 12,812, 91,478
     - 627, 33,108, 71,016
   * - setup at SS, TT, FF, functional (sign-off)
     - +41.36, +179.05, +239.74 ps
     - +41.60, +179.05, +239.83 ps
   * - setup at SS, TT, FF, shift (sign-off)
     - +703.03, +801.93, +857.83 ps
     - +703.18, +802.05, +857.93 ps
   * - hold at SS, TT, FF, both modes (sign-off)
     - +31.93, +21.70, +11.08 ps
     - +31.93, +21.70, +11.08 ps
   * - output setup and hold items (sign-off)
     - 
     - each equal to run 35's
   * - stage run time
     - 
     - 324 s, 8 threads

Against release 1.0's database, standard-cell leakage at SS fell from
1,029.2 to 578.4 uW (-43.8 %), and SLVT from 12.2 % to 4.2 % of the cells,
inside the bars of at most 32 % SLVT and at least 35 % RVT. Measured by
the timer's state-dependent leakage, the stage saved 256 uW at SS, less
than the 379 uW by which it ranked the swaps, because the Liberty mean
weighs every state of a cell alike.

Every setup and hold item of run 36 is at or above run 35's, the output
items included. Setup rose slightly at SS, FF and in shift mode, most
likely because a higher-Vt side load, with its smaller input capacitance,
speeds up its driver. Four items stay below release
1.0's, as run 35 left them: functional setup at FF by 0.25 ps and shift
setup at SS, TT and FF by 0.11, 0.02 and 0.01 ps. The stage only moved
cells to slower flavors, so it could not win them back on the paths that
set them, the ``llr_tready`` port path and the crossing bound into
``apb_pslverr``. The next section does.

Setup items of release 1.0
--------------------------

Run 36's report said that the ``llr_tready`` path's cells were all SLVT.
They are not. At FF the flow's timer shows::

    16.5  709.2 v port_buffer11121/Y (BUFx2_ASAP7_75t_R)
    ...
    18.0  881.0 v _151300_/Y (OA211x2_ASAP7_75t_L)
     0.1  881.0 v u_llr_output.soft_read_pointer[7]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
   240.8   slack (MET)

and the crossing paths from ``response_error`` into ``apb_pslverr`` and
``apb_prdata[0]`` are RVT throughout. Commit fa3a700 gives the stage a last
step: where a scene's worst setup slack reads under release 1.0's sign-off
item plus 2 ps, the worst path's cells go one flavor down, the largest
estimated gain first, and a swap is kept only if it gains and breaks no
floor (the plan's leakage recovery section). The guard covers the 1.4 ps
by which the stage's timer read the FF item better than sign-off in run
37. Run 38 is the flow from commit fa3a700, whose recovery rounds gave the
same 14,893 swaps as run 36, followed by the checks that carry the timing
and power figures (bench, parasitics, slack, corners and power) with
``--record``. From the stage's report::

    restore func_slow            worst setup 41.57 ps against release 1.0's 18.56 ps and a target of 20.56 ps, 0 swaps
    restore func_typical         worst setup 180.77 ps against release 1.0's 165.18 ps and a target of 167.18 ps, 0 swaps
    restore func_fast            _151300_ to OA211x2_ASAP7_75t_SL: u_llr_output.soft_read_pointer[7]$_SDFFE_PP0P_/D 241.35 to 243.76 ps
    restore func_fast            _151299_ to OA211x2_ASAP7_75t_SL: u_llr_output.soft_read_pointer[6]$_SDFFE_PP0P_/D 241.92 to 243.46 ps
    restore func_fast            worst setup 243.46 ps against release 1.0's 240.08 ps and a target of 242.08 ps, 2 swaps
    restore scan_shift_slow      _136667_ to AO33x2_ASAP7_75t_L: u_apb_interface.apb_pslverr$_SDFFE_PP0P_/D 703.16 to 718.56 ps
    restore scan_shift_slow      _136498_ to OA211x2_ASAP7_75t_L: u_apb_interface.apb_prdata[0]$_SDFFE_PP0P_/D 704.86 to 715.69 ps
    restore scan_shift_slow      worst setup 715.68 ps against release 1.0's 703.29 ps and a target of 705.29 ps, 2 swaps
    restore scan_shift_typical   worst setup 807.86 ps against release 1.0's 802.07 ps and a target of 804.07 ps, 0 swaps
    restore scan_shift_fast      load_slew5761 to BUFx3_ASAP7_75t_L: u_control_registers.u_apb_ready_synchronizer.first_stage$_SDFF_PP0_/D 859.90 to 864.06 ps
    restore scan_shift_fast      worst setup 862.57 ps against release 1.0's 857.94 ps and a target of 859.94 ps, 1 swaps
    swapped L to SL: 2 cells
    swapped R to L: 3 cells

The five cells cost 0.1 uW at SS by the stage's Liberty means. ``make
leakage`` on run 38's database gives 578.52 uW of standard-cell leakage at
SS (289.39 uW in 4,472 SLVT cells), 73.85 uW at TT and 46.55 uW at FF,
against run 36's 578.4, 73.8 and 46.5 uW.

Sign-off's setup items of run 38 against release 1.0's and run 36's. Every
other figure of run 38 (hold and output items, power, the recorded
figures) equals run 36's, and ``runs/signoff.csv`` came out of the record
unchanged.

.. list-table::
   :header-rows: 1

   * - Setup item
     - Release 1.0 (run 34)
     - Run 36
     - Run 38
   * - functional, SS, TT, FF
     - +18.56, +165.18, +240.08 ps
     - +41.60, +179.05, +239.83 ps
     - +41.60, +179.05, +241.94 ps
   * - shift, SS, TT, FF
     - +703.29, +802.07, +857.94 ps
     - +703.18, +802.05, +857.93 ps
     - +715.71, +810.18, +862.58 ps

With the step, ``make slack-items`` finds all 24 setup and hold items at
or above their bars (``runs/slack_items_run38.csv``), where run 37 found
four under them.

What is left
------------

4,470 SLVT cells leak 289 uW at SS. The 699 SLVT flops and clock gates
take 138 uW of it: flops stay as built because each flavor loads the clock
pin differently. 3,526 logic cells on paths with 51 ps or more take 142 uW.
They sit in the fan-in or fan-out of an SRAM check (4,596 cells are left
as built for that), or on a path whose swaps were taken back for a floor,
or their swap costs more than the room over the floor. The stage does not
list which reason holds for each. The last 245 lie on paths under the
51 ps floor.

Checks that were not run
------------------------

Run 36 ran the checks that carry the recorded figures. Equivalence,
gate-level simulation, DRC, LVS, the drop and the rest ran in the release
run (``runs/release_1_1.rst``). No check of the stage's own timing against
sign-off ran on its scenes: the stage times both modes and three corners
in one session, which reads some paths differently from sign-off's one
corner a session (0.6 ps more FF setup slack on the ``llr_tready`` path of
run 35's database). The floors carry guards, and sign-off judges the
result.
