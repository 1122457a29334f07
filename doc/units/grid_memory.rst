Grid memory
===========

Grid memory holds one slot's REs in four single-port banks
(``u_grid_bank0`` to ``u_grid_bank3``, 256 words of 256 bits each). A pair
address ``p`` selects bank ``p[1:0]`` and word ``p[9:2]``, so consecutive
pairs fall in different banks. The unit has one write port for ingest and
two read ports, one for the combiner and one for the channel estimator.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``grid_write_valid``, ``grid_write_pair``, ``grid_write_data``
     - in
     - 1, 10, 256
     - ingest write, always taken
   * - ``combiner_grid_read_valid``, ``combiner_grid_read_pair``
     - in
     - 1, 10
     - combiner read request
   * - ``combiner_grid_read_ready``
     - out
     - 1
     - low while the write uses the requested bank
   * - ``combiner_grid_data_valid``, ``combiner_grid_data``
     - out
     - 1, 256
     - read data, two cycles after the transfer
   * - ``estimator_grid_read_valid``, ``estimator_grid_read_pair``
     - in
     - 1, 10
     - estimator read request
   * - ``estimator_grid_read_ready``
     - out
     - 1
     - low while the write or a combiner request uses the requested bank
   * - ``estimator_grid_data_valid``, ``estimator_grid_data``
     - out
     - 1, 256
     - read data, two cycles after the transfer

Arbitration
-----------

Each bank serves one access a cycle in this order: the ingest write, the
combiner read, the estimator read. Ready depends only on the bank bits of
the requests in the same cycle, so a port that is refused can keep its
request and will be served as soon as the bank is free. Ingest writes only
during ingest and the readers read only during processing, so in normal
operation the write does not block a read. The combiner and the estimator can
meet on a bank, and the estimator then waits.

Timing
------

The request goes to the bank in the cycle of the transfer, without a
register, because the bank's own output register and one data register per
port already take the two cycles. A transfer at edge ``T`` is read by the
bank at ``T``, its word is registered on the port's data bus at ``T + 1``,
and the requester takes it at ``T + 2`` with ``*_grid_data_valid``. Each
port has its own 256-bit data register, so the read multiplexers stand next
to the banks and only the chosen word crosses to the readers.

The ingest write also goes straight to the bank. Its registers are the last
stage of the ingest pipeline, which is what keeps the 5-cycle bound.

The data registers load on every enabled cycle and have no reset, because
they are only used with their valid bit. The unit's clock gate is enabled by
reset, every request, and the two pending bits and two valid bits of reads
in flight. The banks run on the gated clock.

Size
----

A quick synthesis to ASAP7 RVT cells, without buffering or scan, gives 2,237
cells against a plan of 2,500. The two 256-bit data registers and their bank
selection make up most of it. We keep the bank of each read in flight one-hot,
so that each data bit is selected by two AND-OR gates and a NAND. A binary
four-way multiplexer took 3,782 cells. A timing run on that netlist
reaches the bank address pins with about 250 ps of slack from requests that
arrive 320 ps into the cycle.

Verification
------------

``tests/units/grid_memory/run.sh`` replays the arbitration model's cycle
script (``tests/cases/grid_memory/requests.txt``). The model fills the grid,
then issues reads on both ports with writes mixed in, holds every refused
request as the stream rules require, and gives ready and the returned data of
each cycle.

.. list-table:: Bench results
   :header-rows: 1

   * - Check
     - Result
   * - cycles replayed
     - 1,200
   * - reads returned
     - 472 combiner, 415 estimator, each exactly two cycles after its
       transfer with the model's data on all 256 bits
   * - cycles with a port held off
     - 112, ready as the model in each
   * - reset with reads in flight
     - no data valid from them after the reset

Every register of the design under test starts from a random value (``SEED``,
7 by default). The runs pass with seeds 7, 11 and 23, so no result depends on
a power-up value that reset does not set.
