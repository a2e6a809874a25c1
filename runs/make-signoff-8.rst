make-signoff-8: clean run of commit f715b34, stopped at the engine's route repair
=================================================================================

Question
--------

Does commit f715b34 (the engine's core-input trim, the cluster's touch
stage with its second slew repair and the mend's free names, the
inbound mid repeaters off) give SIGNOFF PASS at both levels from a clean
checkout?

Run
---

``make signoff THREADS=8`` in a fresh clone of f715b34 with an empty
build folder. The engine's stages ran to its route (2,029 s) and into
its route repair.

The run was stopped there by hand, before the cluster was built. Run
`rae_cluster-route-13`_ had shown, in the same flow, that the cluster
ECO's clock trim cannot finish a detailed route: since commit 5a3596c
the engine's bypass_buffer (flow/engine/corners.tcl), which leaves the
bypassed cell in place with its output open, is sourced after the
cluster's proc of the same name and replaces it, so every delay buffer
that the trim takes out stays in the database with an open output, and
the detailed router stops on those pins (DRT-0222). make-signoff-7's
ECO trim took two buffers out of the spine's chain; the same trim on
this commit would have stopped the cluster's ECO.

Result
------

No figures. The cluster's bypass takes its own name
(bypass_clock_buffer) from the next commit on.

.. _rae_cluster-route-13: rae_cluster-route-13.rst
