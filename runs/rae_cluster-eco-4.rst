rae_cluster-eco-4: a wider ECO slew margin and a 20 ps hold mend
================================================================

Question
--------

Run rae_cluster-route-11 left hold at one network-port input 0.7 ps short
after the ECO's reroute, which took up to 19 ps from the mend's 10 ps by
the flow's extraction, and two slew pins that stood 2 to 7 ps inside the
ECO's 256 ps target before it. Do a mend to 20 ps and a slew repair 30%
inside the limits (224 ps) close both?

Run
---

The ECO and final stages of commit e4a9bd9 with CLUSTER_MEND_MARGIN=20
and CLUSTER_ECO_SLEW_MARGIN=30, on run rae_cluster-route-11's routed
database (same extraction before the ECO: setup -68.4 ps, hold -55.7 ps
at SS), THREADS=6, beside the clean run make-signoff-6. Only the flow's
own final report was read; sign-off was not run on this layout.

The ECO (4,941 s) put in 616 slew buffers in 360 nets (362 in 221 at
20%), resized 66 cells, added 28 hold buffers, and the mend put in 2,097
delay cells: 596 endpoints in its first round, then 500 in each of the
next three, the most that a round takes, so that many endpoints got four
cells in series. Legalization moved 6,732 cells (4,678 in run
rae_cluster-route-11); 14 of the mend cells ended more than 20 um from
their pin. The detailed route ended with 0 violations.

Results
-------

The flow's final report: setup -469.0 ps at SS (-130.0 ps at TT), worst
at engine 3's core_cmd_data[86], core_ls_wdata[11] and core_cpl_ready
inputs, behind stacked mend cells; hold met at every corner (+2.8 ps at
FF); 23 slew and capacitance misses, the worst 830.9 ps at the output of
mend cell hold_mend_1016.

The mend's setup guard (three times the hold that it adds, plus the ECO's
setup margin) is read before legalization and before the reroute, with
the new cells timed without their wires; at 20 ps it stacks weak delay
cells on the engines' core inputs, where the guard sees room that the
layout does not have.

Result: not taken; the mend stays at 10 ps and the slew margin at 20%.
The network-port hold miss of run rae_cluster-route-11 is open.
