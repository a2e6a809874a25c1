# Zapatawren-RAE

Zapatawren-RAE is the remote-access cluster of a partitioned-global-address-space
accelerator, in ASAP7 at 1.0 GHz. Eight engine partitions, one hardened netlist
and abstract placed four times in R0 and four times mirrored, sit around a
switch spine. Each engine takes one-sided put, get and 64-bit atomic commands
(fetch-and-add, swap, compare-and-swap) from its tile's core, owns the tile's
16 KB local store in four 256x128 SRAMs, and tracks its outstanding requests in
two 64x64 table SRAMs. The spine's hub joins the eight engine links and the
cluster's network port with credit-based 80-bit flits in a request and a
response class, loops traffic between engines back inside the cluster, and holds
the APB registers. The design is SystemVerilog, and the flow is Yosys and
OpenROAD Tcl driven by make.

![Routed cluster (run make-signoff-7, from a clean checkout of commit 7bf3716): eight engines around the spine, hub at the centre](doc/images/rae_cluster_final.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

**Neither level is released as signed off.** The latest clean run is
make-signoff-7: one `make signoff THREADS=8` from a clean checkout of
commit 7bf3716 with an empty build folder, both levels to GDS, sign-off
at both levels and the project's own checks. The figures in this section
and in the table come from that run unless another is named.

- **rae_engine: SIGNOFF PASS**, 28 checks (DRC, LVS, IR, clocks,
  equivalence, bench, mutants, coverage and gate simulation among them).
  Setup +9.0 ps at SS, hold +7.5 ps at FF.
- **rae_cluster: SIGNOFF OPEN** in make-signoff-7, 27 checks pass (DRC, LVS, IR, routing,
  clocks, levels, goals, bench, mutants, coverage, gate simulation among
  them). Open: setup -21.9 ps at
  SS on 18 endpoints, engine core inputs and hub FIFO pointer registers
  (-17.7 ps there, against -24.4 ps before the pop select); hold -1.9 ps at FF on
  two scan hops; slew over the limit at 44 pins at SS, 15 at TT and 10
  at FF, all but one on hub output 1's nets to engine 1, where the 60 um
  inbound repeater rule put 24 repeaters above the engine (below).
- Of the project's own checks, check-flat and check-clocks fail (below
  and in [signoff/pending](signoff/pending)); check-bus, check-scan,
  check-fourstate, check-vt, check-ir, check-route-range and check-trunk
  pass, and check-reset-offsets passes on the RTL and on the final
  netlists (the latter run by hand on make-signoff-7's netlists after the
  run, since the session that ran it ended during its build).
- `signoff run --release` was not run on make-signoff-7; the cluster's
  open items would fail it. Release 1.0 (commit bc29e37, run
  make-signoff-3) is the last release, and was not signed off either.
- make-signoff-8, a clean run of commit f715b34, was stopped at the
  engine's route repair: in that commit the cluster ECO's clock trim
  leaves the buffers it takes out in the database with open outputs
  (the engine's proc of the same name replaced the cluster's), which
  stops the cluster's detailed route (run rae_cluster-route-13).

Since make-signoff-7 (hand runs on copies of the working tree, records in
[runs/](runs/runs.rst); no clean run of these commits yet):

- **The engine's core inputs** (commit 5a3596c, run
  rae_engine-backend-11): the engine's ECO bypasses the hold buffers on
  a core input's setup paths that its hold does not need; the longest
  core-input setup arc in the SS view fell from 227.1 to 208.1 ps.
- **The touch stage** (commit 5a3596c, run rae_cluster-touch-1): after
  the ECO's full reroute a second round of the same repairs runs on the
  parasitics extracted from it, and only the nets it changes are routed
  again.
- **The clock across the hierarchy** (commit 64fc926, runs
  rae_cluster-route-13 and -14): the ECO trims each of the hub's clock
  gates to the ungated registers on the extracted layout, and the spine
  is balanced to the engine's flops' latency with its clk pin driven as
  the cluster's column tap drives it (207.5 ps at SS, against 233.1 ps
  under the BUFx4 of the engine's constraints). In the flat clock
  session of route-14 insertion is met at every corner (589.4 ps at SS,
  against 623.1) and skew at SS fell from 151.9 to 108.9 ps (TT 70.7, FF
  63.2 ps). A late gate without a delay chain may now skip the tree
  builder's delay buffer in front of it (a trim session on route-14's
  final layout read 27.8 ps of spread for the spine, against 52.1). The
  same trim in the touch stage was tried and dropped: its incremental
  route started at 3,524 violations and stopped three times on pins
  without an access point (run rae_cluster-touch-2, stopped by hand).
- **Electrical limits met** (route-14): the ECO's and the touch stage's
  repairs now reach the placement's held link nets; the cluster's
  sign-off finds every slew, capacitance and fanout limit met at every
  corner, and its pending row is removed.
- **Run rae_cluster-route-14's sign-off and flat timing**: setup misses
  only at two engine-3 core inputs (-78.1 ps), behind hold mend cells
  that the ECO placed at the engine's origin, up to 219 um from their
  pins (fixed: a mend cell now goes to its pin); hold met (+1.5 ps). Flat:
  setup fails only behind those cells, hold is met in both modes at SS
  and FF.
- **Engine port budgets** (run rae_engine-backend-12): the engine's
  constraints hold its link, credit and configuration outputs 40 ps
  more, for the 40.5 ps by which the flat session reads them earlier
  than the engine's own timing (Specification, section 11.3). The engine
  signs off timing and electrical (+6.1 and +5.2 ps). With it every port
  budget at FF passes in the flat session; at SS the cluster then needs
  three engines' link_out_flit up to 45.6 ps earlier than its share
  allows, since an RVT hold buffer now drives the engine pin (open).
- **Faults found and fixed**: the touch stage's full-reroute fallback
  after DRT-1231 left 730 (route-12) and 484 (route-14) detailed-route
  violations on the incremental route's guides; it now reads the pin's
  name from the log and reroutes that net, and a full reroute runs on a
  new global route. route-12's record had said 0 violations, and is
  corrected.

Every open item is listed, with its figure, in
[signoff/pending](signoff/pending). None of them is open for a fault of the
`signoff` command; such an item would carry a reason that starts with
'tool:' and name the project's own check that stands in for it.

The RTL is frozen at commit 433654b. Coverage runs in CI from that commit
on, and an RTL change needs a reason from a report, a review finding or a
failing test. Five changes have been made since, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 45b83ad | the hub FIFOs' head registers take the reset | the four-state check failed on the cluster's gate netlist |
| 0a690c2 | the hub's engine outputs register the engines' credit pulses, and the engines' inbound FIFOs are 6 deep instead of 5 | cluster sign-off of make-signoff-1: 279 of the 341 setup misses start at an engine's credit output (worst -208.8 ps) |
| 3c7e423 | the engine registers cfg_tile_id and cfg_generation at its pins | engine ECO of rae_engine-eco-1: 40 of its 44 setup misses start at those inputs; the cluster's cfg bundles to engines 3 and 7 miss by up to 60 ps |
| f01bf98 | the spine's reset goes through one register stage per block (rae_reset_stage), and the minimum rst_n length is 9 cycles | cluster sign-off of make-signoff-2: setup misses by 207.0 ps at SS on the spine's reset, one synchronizer driving about 935 registers through a chain of repair buffers |
| e4a9bd9 | each hub input FIFO's pop selects between its prepared outcomes in a block of its own (rae_hub_select), the last gate ahead of the head, count and pointer registers; Yosys proves the FIFO equivalent to the one before at 4 and 8 entries | cluster sign-off of rae_cluster-route-10: setup misses by 24.4 ps at SS on 17 hub FIFO head_request and count registers, the pop six gates from them |

On the last of them (e4a9bd9) the test command passed in a CI rehearsal
of commits 64fc926 and 05273ee (a fresh clone, an empty HOME, 22 minutes each): design,
bench, mutants and coverage pass at both levels, and the engine's
placement check and the early constraint checks pass; lock is not
applicable in a clone without the customer's lock folder, and passes in
the sign-off of make-signoff-7. Earlier rehearsals passed on commits
414bd80, fecd25d, 57f36e7, e147693, 54d80fb, bf0ba5f (cluster coverage
98.63% of lines and 97.23% of branches there) and 2577131.

The table below gives the requirements' targets against the measured results.
Each figure names the run that made it (records in [runs/](runs/runs.rst)) and
the commit it was made at.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Put of 64 bytes at the link | at most 9 cycles | 9 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Incoming fetch-and-add, distinct addresses | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Incoming fetch-and-add, one address | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Outbound latency, every engine | at most 5 cycles | 4 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Inbound latency, every engine | at most 5 cycles | 5 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Latency spread between engines | 0 | 0 | sign-off bench (test=workload), make-signoff-7, 7bf3716 |
| Engine setup slack, SS, routed and extracted | at least 0 | +9.0 ps (sign-off) | make-signoff-7, 7bf3716 |
| Engine hold slack, FF, routed and extracted | at least 0 | +7.5 ps (sign-off) | make-signoff-7, 7bf3716 |
| Cluster setup slack, SS, flat across both levels | at least 0 | -21.9 ps on 18 endpoints (cluster sign-off: engine core inputs, and hub FIFO pointer registers at -17.7 ps); flat -17.7 ps on 67 (4 hub FIFO registers, 63 engine core inputs at up to -15.5 ps) (not met). Hand run rae_cluster-route-14: sign-off -78.1 ps on 2 engine-3 core inputs behind misplaced hold mend cells (fixed since), every other endpoint met | make-signoff-7, 7bf3716; rae_cluster-route-14 |
| Cluster hold slack, FF, flat across both levels | at least 0 | -1.9 ps at FF on 2 scan hops (cluster sign-off); flat -9.9 ps at SS on 35 spine registers fed by engine links and -2.9 ps at FF on 2 scan hops (not met). Hand run rae_cluster-route-14: sign-off +1.5 ps, flat +2.6 ps at FF and +14.8 ps at SS (met) | make-signoff-7, 7bf3716; rae_cluster-route-14 |
| Engine utilization, routed | 54% | 55.0% (flow's final report; the sign-off's placement and goal checks pass) | make-signoff-7, 7bf3716 |
| Channels between engines | at most 10 um | 5.352 um | rae_cluster-place-5, 41bd115 |
| SLVT share per level | at most 28% | 0.27% (engine); 0.51% (cluster), scripts/vt_share.tcl | make-signoff-7, 7bf3716 |
| Clock insertion delay | at most 600 ps across the hierarchy | 623.1 ps at SS (not met: the spine's latest registers), 478.4 ps at TT, 406.2 ps at FF (flat, check-clocks). Hand run rae_cluster-route-14: 589.4, 466.1 and 411.8 ps (met) | make-signoff-7, 7bf3716; rae_cluster-route-14, 64fc926 before its mend fix |
| Clock skew | at most 100 ps across the hierarchy | 151.9 ps over all clk registers at SS (not met; 66.8 in the spine, 74.5 inside each engine with its SRAMs), 92.2 ps at TT, 66.6 ps at FF (flat). Hand run rae_cluster-route-14: 108.9 ps at SS (not met; 52.1 in the spine), 70.7 at TT, 63.2 at FF | make-signoff-7, 7bf3716; rae_cluster-route-14 |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | check-ir: 1.61% on VDD and 1.67% on VSS in the cluster, 0.50% and 0.45% in the engine; sign-off's IR check passes at both levels | make-signoff-7, 7bf3716 |
| Engine size | about 26,000 cells (estimate) | 42,130 cells synthesized at TABLE_DEPTH 48 (not met) | make-signoff-7, 7bf3716 |
| Spine size | about 16,000 cells (estimate) | 32,132 cells synthesized (not met; 31,385 before the pop select) | make-signoff-7, 7bf3716 |
| Bus plan table | each spine link routed | doc/bus_plan.rst: every engine link meets setup at SS, the worst by 188 ps, and the network links by 36 ps; hold met on every link, the least margin 27 ps | make-signoff-7, 7bf3716 |
| Flat timing across both levels | setup and hold met | func: setup -17.7 ps and hold -9.9 ps at SS, hold -2.9 ps at FF (not met); shift: met at SS, hold -2.9 ps at FF; engine port budgets not met. Hand run rae_cluster-route-14: setup -89.2 ps only behind four misplaced hold mend cells (fixed since), hold met in both modes; port budgets not met | make-signoff-7, 7bf3716; rae_cluster-route-14 |

## Building

The flow needs the tools installed on the build machine: the `signoff`
command, which is the project's sign-off and is not part of this repository,
OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog,
KLayout and, for `make model`, Debian's `rumur`. `build/` holds every result and
is rebuilt from the committed files. A stage reruns when the content of its
inputs changes. `THREADS` (4 by default) pins the thread count of every
OpenROAD session, so that a run repeats exactly.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the engine through placement with its floorplan check, and the early sign-off of both levels |
| `make engine` | the engine through placement, clock tree, routing, GDS and its views (LEF, Liberty at SS, TT and FF, each written in a session of its own) |
| `make engine-signoff` | `signoff run signoff/rae_engine.toml --record` on the finished engine |
| `make cluster-final` | the cluster on the engine's abstract through placement, clock tree, routing, GDS and its hand-off views (LEF, Liberty at SS, TT and FF) |
| `make cluster-signoff` | `signoff run signoff/rae_cluster.toml --record` on the finished cluster |
| `make own-checks` | the project's own checks on both final layouts (below) |
| `make signoff` | both levels from the committed files to GDS, sign-off at both levels and the project's own checks; it runs outside CI, carries on past a failing step and names the failed steps at the end |
| `make cluster-image` | pictures of the placed and the finished cluster; `make doc/images/rae_cluster_final.png` scales the finished one for this page |
| `make handoff HANDOFF_RUN=name` | the hand-off set of both levels from the final results into build/handoff/, with a manifest (Integration notes, section 2.1) |
| `make flat-reports FLAT_EXCERPT=runs/name-flat.txt` | the flat setup and hold reports of both modes at SS and FF, and a short excerpt to commit with the run's record |
| `make model` | the two Murphi protocol models, outside CI |

The project's own checks, each run by `make own-checks` and each seen to fail
on a bad input (doc/verification.rst, section 2):

| Check | Script | What it reports |
|---|---|---|
| `check-flat` | `scripts/flat_timing.sh timing` | flat timing of the cluster's and the engine's final netlists and parasitics in one session, every engine copy by its path, modes func and shift, SS and FF, setup, hold and the engine's port budgets in every placement |
| `check-clocks` | `scripts/flat_timing.sh clocks` | clock insertion (at most 600 ps) and skew (at most 100 ps) across both levels, at SS, TT and FF in both modes |
| `check-bus` | `scripts/bus_plan.tcl` | the bus plan table: each spine link's layer, stations, repeaters, cycles and routed worst slack |
| `check-scan` | `scripts/scan_flush.sh` | a shift through every scan chain of each level's final netlist |
| `check-fourstate` | `scripts/fourstate.sh` | a four-state Icarus run in which no control output is unknown after reset |
| `check-vt` | `scripts/vt_share.tcl` | the SLVT share of each level |
| `check-ir` | `scripts/ir_drop.tcl` | the static IR drop of each level against its share of the 3% budget |
| `check-route-range` | `tests/route/top_layer.sh` | that the global router still needs, and still honours, the cluster's M8 ceiling over the engines |
| `check-trunk` | `scripts/trunk_rule.py` | that the cluster's clock trunk, branches and taps keep the double-spacing rule, at a width the kit allows, on M6 and M7 in the routed layout |
| `check-reset-offsets` | `tb/reset_offsets.sh` | the staggered release of the spine's and the engines' reset synchronizers, -4 to +4 cycles apart, on the RTL and the final netlists |

`flow/ci_check.tcl` checks the placed engine against its floorplan and scan
targets in CI.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, the reference model and the SRAM simulation models |
| designs/ | the design descriptions that `signoff` reads |
| constraints/ | the SDC of both levels, modes func and shift |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing and finishing scripts |
| model/ | the Murphi protocol models |
| scripts/, tests/ | the project's own checks and their benches |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | the specification |
