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

![Routed cluster (run make-signoff-3, release 1.0, from a clean checkout): eight engines around the spine, hub at the centre](doc/images/rae_cluster_final.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

**Release 1.0 is not signed off.** Release 1.0 is commit bc29e37 as built
by run make-signoff-3: one `make signoff THREADS=8` from a clean checkout
with an empty build folder, both levels to GDS, sign-off at both levels
and the project's own checks. `signoff run --release` on its results
fails at both levels (below). The figures in this section and in the table
come from that run unless another is named.

- **rae_engine: SIGNOFF FAIL**, 26 checks pass (DRC, LVS, IR, clocks,
  equivalence, bench, mutants, coverage and gate simulation among them).
  Setup misses by 6.3 ps at SS on 16 of 14,379 endpoints and hold by 3.2
  ps at FF on 1. The engine's flops spread 70.2 ps at SS after routing
  against 33.9 ps at the tree stage: about 500 flops behind one level-3
  clock net arrive 40 ps late, and the worst setup path's capture flop 41
  ps early. Its one other failure is a pending row under which nothing
  failed (slew now passes). The last signed-off engine,
  rae_engine-backend-4 (SIGNOFF PASS in make-signoff-2), has no hold
  budgets at its inputs.
- **rae_cluster: SIGNOFF FAIL**, 23 checks pass (DRC, LVS, IR, routing
  apart from its row, bench, mutants, coverage, gate simulation). Open:
  setup -86.5 ps at SS on 93 endpoints (the engines' core inputs), hold
  -5.6 ps at FF on 3, slew over at 79 pins at SS, and the network port's
  registers 86.6 ps from the port registers' mean (limit 50 ps). The
  levels check fails with the engine. The trunk's legal rule routes
  without a violation. Of the project's own checks, check-flat and
  check-clocks fail; the other eight pass, the staggered reset release
  now on the final netlists too. The hand-off set of this run is built by
  `make handoff HANDOFF_RUN=make-signoff-3`.
- The cluster's clock is balanced at the tree stage on an estimate that
  times every clock wire as the trunk's M6. On the extracted layout the
  spine's registers trail the engine pins by 57.1 ps more than the
  engine's own latency, which moves every input budget late, and the
  network port's registers lead. The ECO now balances again on the
  extracted wires (commit 3e592eb, after this release): on the routed
  database of run rae_cluster-route-7 it took the spine's spread at SS
  from 99.1 to 42.7 ps, its latest register from 602.9 to 583.3 ps and
  setup after the ECO from -28.1 to -16.2 ps (run rae_cluster-eco-2). No
  clean run has been made with it.

Since release 1.0 (hand runs on copies of the working tree, records in
[runs/](runs/runs.rst); no clean run of these commits has finished yet):

- **The engine signs off.** Its tree buffers that legalisation left on the
  far side of an SRAM now move beside their loads, and its global routes
  may cross the SRAMs on M6 (commit f1d904d). Run rae_engine-backend-7,
  from make-signoff-3's placement: the flops' spread at SS after routing
  fell from 70.2 to 34.2 ps, and sign-off gives setup +6.2 ps at SS and
  hold +7.4 ps at FF; every check passes but slack, which failed only on
  its pending row, since removed.
- **The clean run of the clock trim (make-signoff-4, commit cb69fc4)
  stopped at the cluster's ECO**: the trim re-made a delay buffer under
  its old name, the ECO held it in place over the trunk's centre buffer,
  and the fill stopped (DPL-0033). The ECO now counts a cell as unchanged
  only at its old location (commit 4c7d471). With it, the ECO and final
  stages on that run's routed database completed (run
  rae_cluster-eco-3, make-signoff-3's engine): setup -53.7 ps at SS at the
  engines' core inputs, hold -9.8 ps at FF on 4 scan hops in the hub,
  slew over at 19 pins (79 in release 1.0).
- **The cluster with the new engine and the trim** (run
  rae_cluster-route-9, sign-off of timing, electrical, clocks and
  routing only): setup -56.5 ps at SS on 41 endpoints, all at the
  engines' core_cmd_valid inputs; hold -16.1 ps at FF on 8 network-port
  inputs; slew over at 53 pins (94 before the ECO's repair was barred from
  BUFx2 to BUFx4), 40 of them hub output registers that drive inbound
  link nets of up to 320 um without a repeater, for which the placement
  now plans repeaters (run rae_cluster-place-6: 7 slew misses on the
  global route to none). The network port's registers now lie within the
  port-skew limit (sign-off's clock check passes), and the spine's
  registers end at 598.2 ps at SS by the flow's report.
- The core inputs lose about 63 ps between the levels: the path from the
  cluster port to the engine pin has no register, and is timed from the
  cluster's reference register, late, against the engine pin's clock,
  early, with no common path credited. An engine with a 525 ps core-input
  budget to carry that loss missed by 20.4 ps inside (run
  rae_engine-backend-8) and was not taken.

`signoff run --release` on the results of make-signoff-3 gives SIGNOFF
FAIL at both levels: rae_engine fails slack, electrical (its stale pending
row) and record (wire length 384,630 um against the 368,940 um recorded
for rae_engine-backend-4); rae_cluster fails routing and DRC (stale rows),
slack, clocks, electrical, levels and record (setup slack -86.5 ps against
the -207.0 ps recorded by make-signoff-2). Under the release bars an
open item counts as a failure.

Every open item is listed, with its figure, in
[signoff/pending](signoff/pending). None of them is open for a fault of the
`signoff` command; such an item would carry a reason that starts with
'tool:' and name the project's own check that stands in for it.

The RTL is frozen at commit 433654b. Coverage runs in CI from that commit
on, and an RTL change needs a reason from a report, a review finding or a
failing test. Four changes have been made since, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 45b83ad | the hub FIFOs' head registers take the reset | the four-state check failed on the cluster's gate netlist |
| 0a690c2 | the hub's engine outputs register the engines' credit pulses, and the engines' inbound FIFOs are 6 deep instead of 5 | cluster sign-off of make-signoff-1: 279 of the 341 setup misses start at an engine's credit output (worst -208.8 ps) |
| 3c7e423 | the engine registers cfg_tile_id and cfg_generation at its pins | engine ECO of rae_engine-eco-1: 40 of its 44 setup misses start at those inputs; the cluster's cfg bundles to engines 3 and 7 miss by up to 60 ps |
| f01bf98 | the spine's reset goes through one register stage per block (rae_reset_stage), and the minimum rst_n length is 9 cycles | cluster sign-off of make-signoff-2: setup misses by 207.0 ps at SS on the spine's reset, one synchronizer driving about 935 registers through a chain of repair buffers |

On the last of them the lock, design, bench, mutant and coverage checks
pass at both levels with the same bench figures in the CI rehearsals of
commits 414bd80 and fecd25d (a fresh clone, an empty HOME, about 20
minutes each), and the test command passed again on commits 57f36e7 (15
minutes) and e147693 (18 minutes): design, bench, mutants and coverage
pass at both levels, and the engine's placement check and the early
constraint checks pass; lock is not applicable in a clone without the
customer's lock folder, and passes in the sign-off of make-signoff-3. Cluster
coverage is 98.63% of lines and 97.27% of branches with the bench's
conflict and reset checks of that commit.

The table below gives the requirements' targets against the measured results.
Each figure names the run that made it (records in [runs/](runs/runs.rst)) and
the commit it was made at.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Put of 64 bytes at the link | at most 9 cycles | 9 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Incoming fetch-and-add, distinct addresses | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Incoming fetch-and-add, one address | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Outbound latency, every engine | at most 5 cycles | 4 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Inbound latency, every engine | at most 5 cycles | 5 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Latency spread between engines | 0 | 0 | sign-off bench (test=workload), make-signoff-3, bc29e37 |
| Engine setup slack, SS, routed and extracted | at least 0 | +6.2 ps (sign-off); -6.3 ps on 16 endpoints in release 1.0 | rae_engine-backend-7, f1d904d; make-signoff-3, bc29e37 |
| Engine hold slack, FF, routed and extracted | at least 0 | +7.4 ps (sign-off); -3.2 ps on 1 endpoint in release 1.0 | rae_engine-backend-7, f1d904d; make-signoff-3, bc29e37 |
| Cluster setup slack, SS, flat across both levels | at least 0 | -56.5 ps on 41 endpoints at the engines' core inputs (cluster sign-off, new engine tree and clock trim); -86.5 ps on 93 in release 1.0; flat -49.4 ps on 1,540 (1,379 engine core inputs) in release 1.0 | rae_cluster-route-9, a2a7f12; make-signoff-3, bc29e37 |
| Cluster hold slack, FF, flat across both levels | at least 0 | -16.1 ps on 8 network-port inputs (cluster sign-off, new engine tree and clock trim); -5.6 ps on 3 scan hops in release 1.0; flat -10.2 ps on 14 at FF and -35.1 ps on 399 at SS in release 1.0 | rae_cluster-route-9, a2a7f12; make-signoff-3, bc29e37 |
| Engine utilization, routed | 54% | 55.2% (flow's final report; the sign-off's placement and goal checks pass) | make-signoff-3, bc29e37 |
| Channels between engines | at most 10 um | 5.352 um | rae_cluster-place-5, 41bd115 |
| SLVT share per level | at most 28% | 0.50% (engine); 0.75% (cluster), scripts/vt_share.tcl | make-signoff-3, bc29e37 |
| Clock insertion delay | at most 600 ps across the hierarchy | 598.2 ps at the spine's registers at SS with the clock trim and the new engine tree (flow report, not measured by check-clocks); 648.5 ps at SS, 501.2 ps at TT, 432.0 ps at FF (flat) in release 1.0 | rae_cluster-route-9, a2a7f12; make-signoff-3, bc29e37 |
| Clock skew | at most 100 ps across the hierarchy | 178.1 ps over all clk registers at SS (140.6 in the spine, 102.8 inside each engine with its SRAMs), 115.7 ps at TT, 92.8 ps at FF (flat) | make-signoff-3, bc29e37 |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | sign-off: 1.69% on VDD and 1.74% on VSS in the cluster, 0.64% and 0.57% in the engine | make-signoff-3, bc29e37 |
| Engine size | about 26,000 cells (estimate) | 42,130 cells synthesized at TABLE_DEPTH 48 (not met) | make-signoff-3, bc29e37 |
| Spine size | about 16,000 cells (estimate) | 31,385 cells synthesized (not met) | make-signoff-3, bc29e37 |
| Bus plan table | each spine link routed | doc/bus_plan.rst: every engine link and both network links meet setup at SS, the worst by 15 ps (network in); hold met on every link | make-signoff-3, bc29e37 |
| Flat timing across both levels | setup and hold met | func: setup -49.4 ps (SS), hold -10.2 ps (FF) and -35.1 ps (SS); shift: hold -7.5 ps (SS), -5.6 ps (FF) | make-signoff-3, bc29e37 |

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
