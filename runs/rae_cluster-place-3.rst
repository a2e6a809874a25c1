rae_cluster-place-3: cluster placed with the engine's timing view
=================================================================

The cluster at commit 3215ab4 was placed again with the engine's abstract
and its SS Liberty from run rae_engine-backend-1, in a separate build folder
(``make BUILD=build/rerun cluster-place THREADS=6``, 1,015 s of placement).
For the first time the paths across the engines' boundaries were timed: the
links into the hub, the credits and the configuration wires.

.. code-block:: text

   0* |  ... | -211.842 | -78753.9 | -18471.7 | 192 | u_hub.g_input\[0\].g_class\[0\].u_fifo.head_request\[4\]$_DFFE_PP_/D
   final | ... | -169.509 | -74713.0 | -21680.9 | 340 | scan_out[0]
   worst slack max -171.50
   tns max -23670.08

Before repair the worst path ran from engine 0's link output into the hub's
input FIFO and its registered head request (-212 ps). The engine's view gives
347 ps from the clock to link_out_valid at SS, against the 400 ps that the
engine's 600 ps output budget leaves it, and the hub now decodes the head
request in the same cycle as the FIFO write, so the 600 ps split between the
two levels no longer holds at the far columns. After repair the report is led
by the engines' scan outputs (up to -171 ps), which the flow times at the
functional clock with a 600 ps budget and which are false in mode func; the
functional paths were not separated in the time left.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_cluster-place-2 (spine only)
     - rae_cluster-place-3 (with the engine view)
   * - WNS at SS (ps)
     - -2.4
     - -171.5
   * - TNS at SS (ns)
     - -0.004
     - -23.7
   * - Hold, ideal clocks (ps)
     - +27.8
     - +28.5

Next: give the links a budget split derived from the engine's view (the hub
side needs its FIFO write and head request within what the engine's 347 ps
and the wire leave), and time the scan outputs in the flow at the shift
clock.
