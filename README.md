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

![Routed cluster (run make-signoff-1): eight engines around the spine, hub at the centre](doc/images/rae_cluster_final.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

The design is not signed off. `make signoff` has been run from a clean
checkout (run make-signoff-1, commit 7605916) and has taken both levels to
GDS, their hand-off views and a sign-off verdict:

- The engine reads SIGNOFF OPEN: 26 checks pass, among them DRC, LVS,
  routing, the grid, the static drop, the RTL comparison and hold at every
  corner, and setup at SS misses by 69.3 ps on 104 of 14,091 endpoints.
- The cluster reads SIGNOFF FAIL. Every failed check failed only on a row
  of signoff/pending under which nothing failed any longer; those rows are
  gone. Open are timing (setup -208.8 ps at SS, hold -35.1 ps), electrical
  rules, clock slew at TT, the static drop at the engines (2.22% against
  2%), LVS (the engines' wells, and 3 shorts at the hub), routing and DRC
  (the detailed route's last 29 violations, at the hub) and the engine's
  own verdict. Structure and crossings, open in that run for want of
  configuration entries, pass on its layout with them.
- No repair follows the global route at the cluster, and the engine's
  final layout is its post-route repair: the ECO on the routed database did
  not yet run through at either level.
- Flat timing across both levels misses setup by 193.9 ps at SS and hold
  by 35.1 ps at SS and 28.8 ps at FF in mode func, and hold by 24.0 ps at
  FF in mode shift, and the engines' port budgets are missed in every
  placement. The scan chains of both final netlists flush, the four-state
  run shows no unknown control output, and the SLVT share is under 1% at
  both levels.

The cluster's worst paths run from the engines' credit outputs through the
hub's output arbitration into the input FIFOs' head registers, about 1.2 ns
of logic and wire in one cycle.

Every open item is listed, with its figure, in
[signoff/pending](signoff/pending). None of them is open for a fault of the
`signoff` command; such an item would carry a reason that starts with
'tool:' and name the project's own check that stands in for it.

The RTL is frozen at commit 433654b. Coverage runs in CI from that commit
on, and an RTL change needs a reason from a report, a review finding or a
failing test. Three changes have been made since, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 45b83ad | the hub FIFOs' head registers take the reset | the four-state check failed on the cluster's gate netlist |
| 0a690c2 | the hub's engine outputs register the engines' credit pulses, and the engines' inbound FIFOs are 6 deep instead of 5 | cluster sign-off of make-signoff-1: 279 of the 341 setup misses start at an engine's credit output (worst -208.8 ps) |
| 3c7e423 | the engine registers cfg_tile_id and cfg_generation at its pins | engine ECO of rae_engine-eco-1: 40 of its 44 setup misses start at those inputs; the cluster's cfg bundles to engines 3 and 7 miss by up to 60 ps |

On the last of them the bench passes at both levels with the same
figures, coverage is 97.8% of lines and 96.9% of branches in the engine and
98.5% and 97.1% in the cluster, and the mutant checks pass at both levels
(`signoff run --only design,bench,mutants,coverage`). No layout of both
levels has been made from them yet.

The table below gives the requirements' targets against the measured results.
Each figure names the run that made it (records in [runs/](runs/runs.rst)) and
the commit it was made at.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Put of 64 bytes at the link | at most 9 cycles | 9 | bench test=workload, 433654b |
| Incoming fetch-and-add, distinct addresses | at most 2.0 cycles each | 2.00 | bench test=workload, 433654b |
| Incoming fetch-and-add, one address | at most 2.0 cycles each | 2.00 | bench test=workload, 433654b |
| Outbound latency, every engine | at most 5 cycles | 4 | bench test=workload, 433654b |
| Inbound latency, every engine | at most 5 cycles | 5 | bench test=workload, 433654b |
| Latency spread between engines | 0 | 0 | bench test=workload, 433654b |
| Engine setup slack, SS, routed and extracted | at least 0 | -69.3 ps on 104 of 14,091 endpoints (sign-off) | make-signoff-1, 7605916 |
| Engine hold slack, FF, routed and extracted | at least 0 | +6.8 ps (sign-off) | make-signoff-1, 7605916 |
| Cluster setup slack, SS, flat across both levels | at least 0 | -208.8 ps (cluster sign-off), -193.9 ps on 895 endpoints (flat, mode func) | make-signoff-1, 7605916 |
| Cluster hold slack, FF, flat across both levels | at least 0 | -28.8 ps on 2,240 endpoints (flat, mode func); -35.1 ps at SS | make-signoff-1, 7605916 |
| Engine utilization, routed | 54% | 54.2% | rae_engine-backend-3, d9b3d5c |
| Channels between engines | at most 10 um | 5.352 um | rae_cluster-place-5, 41bd115 |
| SLVT share per level | at most 28% | 0.51% (engine); 0.28% (cluster) | make-signoff-1, 7605916 |
| Clock insertion delay | at most 600 ps across the hierarchy | 679.2 ps at the spine's registers, SS, routed and extracted (flat) | make-signoff-1, 7605916 |
| Clock skew | at most 100 ps across the hierarchy | 160.7 ps over all clk registers at SS; 89.0 ps in the spine, 102.6 ps inside each engine (flat) | make-signoff-1, 7605916 |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | 0.50% in the engine; in the cluster its cells 1.18%, its engines 2.09% (each drawn at one node); sign-off 2.22% on VDD | make-signoff-1, 7605916 |
| Engine size | about 26,000 cells (estimate) | 41,663 cells synthesized at TABLE_DEPTH 48 | rae_engine-backend-3, d9b3d5c |
| Spine size | about 16,000 cells (estimate) | 31,320 cells synthesized | rae_cluster-place-5, 41bd115 |
| Bus plan table | each spine link routed | doc/bus_plan.rst, from the final layout; worst link setup -209 ps (engine 4 outbound) | make-signoff-1, 7605916 |
| Flat timing across both levels | setup and hold met | func: setup -193.9 ps (SS), hold -28.8 ps (FF); shift: hold -24.0 ps (FF); port budgets missed at engines 0 to 7 | make-signoff-1, 7605916 |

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
