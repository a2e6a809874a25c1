rae_cluster-place-4: cluster on the 54% engine, latency modelled
================================================================

The cluster was synthesized with the corrected synthesis script and placed
on the abstract and SS view of run rae_engine-backend-2
(``make cluster-place BUILD=build/c1 THREADS=6``, 684 s of placement). Two
changes to the flow's constraints took effect:

- Before the tree, the spine's registers take the engine's mean internal
  latency (211.5 ps at SS, from the engine's clock report) as ideal latency,
  and the engine clk pins none, as the clock tree will build it.
- In the flow the scan ports take the shift period for setup (ten cycles of
  the functional clock), so that the chains' long port wires are not
  repaired for 1 GHz.

.. code-block:: text

   die               758.424 x 314.280 um
   channels          5.352 um
   spine band        130.140 .. 184.140 um (54.000 um)
   band utilization      15.7 %
   fence u_hub          57.2 % of 9383.5 um2
   worst slack max -84.80
   tns max -869.33

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_cluster-place-3
     - rae_cluster-place-4
   * - WNS at SS (ps)
     - -171.5
     - -84.8
   * - TNS at SS (ns)
     - -23.7
     - -0.87
   * - Worst path
     - scan outputs at 1 GHz
     - u_apb generation to engine 7's cfg_generation

The worst paths now run from the configuration registers at the band's west
end to the engines of the east columns (about 650 um, -85 ps), and from the
core ports into the engines (-24 ps), where OpenSTA takes 126 ps of the
engine view's clock tree path off the required time.
