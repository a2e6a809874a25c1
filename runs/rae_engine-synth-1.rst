rae_engine-synth-1: first synthesis and the table depth
=======================================================

The engine was synthesized at TABLE_DEPTH 64 (commit 98661b2, ``make
engine-synth``, LVT cells for the slow corner). It came out at 44,061 cells
and 7,114 flops, against the planned 26,000 cells.

.. code-block:: text

   module                    instances    own cells
   rae_packetizer                    1         8302
   rae_fifo                          5         7544
   rae_ls_arbiter                    1         6597
   rae_tracker                       1         5941
   rae_match_array                   1         5506
   rae_atomic_unit                   1         4467
   rae_engine, all levels                     44061

The table depth scales only the tracker, the match array and the free list,
about 5,000 cells together at depth 64, so no depth in the accepted range of 48
to 96 reaches the planned size. Depth 48 is the accepted value nearest to it
and was set as the engine's default (commit c25043b). The engine then
synthesized to 42,001 cells. The rest of the difference lies in the put-data
prefetch of the packetizer (a whole 64-byte put is read before its head
leaves), the enable multiplexers of the five engine FIFOs and the local-store
arbiter's staging registers. Nothing was cut or padded to move the count.

.. list-table::
   :header-rows: 1

   * - TABLE_DEPTH
     - Cells
     - Cell area (um2, SRAMs included)
   * - 64
     - 44,061
     - 11,489
   * - 48
     - 42,001
     - 11,117

The engine outline was sized from this count (see rae_engine-place-1).
