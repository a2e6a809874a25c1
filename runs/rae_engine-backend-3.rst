rae_engine-backend-3: engine with the corrected synthesis
=========================================================

The engine of commit 02d7a6d (synthesis that keeps the RTL's register names)
was taken to GDS and views on the 183 x 124.74 um outline
(``make engine BUILD=build/e54b THREADS=8``, about 75 minutes), and signed
off as a whole (``signoff run signoff/rae_engine.toml -j 6 --record``).

.. code-block:: text

   ss  setup wns    -38.8  tns    -1471.7  hold wns     28.0
   ff  setup wns    111.3  tns        0.0  hold wns      4.3
   utilization 54.2% of the core, fill left out

Setup at SS misses on the atomic unit's compare operand and the tracker's
sink opcode (``u_target.atomic_compare[37]``, ``u_tracker.sink_op_q[1]``).
Two fixes were tried on the routed database:

1. The post-route repair with a 5 ps margin, then a full reroute: -38.8 ps.
2. An ECO stage that sizes and swaps thresholds and reroutes only the nets it
   touched: the repair reached -35.0 ps (41 endpoints, TNS -0.79 ns) with 24
   cells resized, and the incremental global route then stopped on congestion
   (GRT-0116). Its first version, with rebuffering, stopped earlier on a net
   whose stored guide reached one of its five pins (RSZ-0074).

The layout of the first attempt is the one signed off. Sign-off reads
-47.1 ps at SS on 73 of 14,091 endpoints, the worst from cfg_generation[0]
to ``u_tracker.sink_op_q[1]``. A third attempt, rebuffering on extracted
parasitics without the incremental global route, was not run in this session.
