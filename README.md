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

![Placed cluster (run rae_cluster-place-5): eight engines around the spine, hub at the centre](doc/images/rae_cluster_place.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

The design is not signed off. The engine has been taken to GDS and run
through the whole sign-off (`signoff run` at every corner and mode); the
cluster has not yet reached GDS:

- The engine (run rae_engine-backend-3) reads SIGNOFF OPEN: 27 checks pass,
  among them DRC, LVS, routing, the grid, the static drop, the RTL comparison
  and hold at every corner, and setup at SS misses by 47.1 ps on 73 of 14,091
  endpoints.
- The cluster has been placed on the engine's abstract, its clock tree
  built as planned (trunk, spine run and H-tree, with the spine's registers
  balanced to the engines' internal latency) and globally routed without
  overflow (run rae_cluster-route-3). The repairs after it, without the
  incremental router, were timed on placement estimates and left setup at
  -365.9 ps on the second global route, whose overflow of 304 at the hub
  goes to the detailed router. A repair that holds, the detailed route, GDS
  and the sign-off run are the next work; the cluster has no sign-off
  verdict yet.

Every open item is listed, with its figure, in
[signoff/pending](signoff/pending). None of them is open for a fault of the
`signoff` command; such an item would carry a reason that starts with
'tool:' and name the project's own check that stands in for it.

The RTL is frozen at commit 433654b. Coverage runs in CI from that commit
on, and an RTL change needs a reason from a report, a review finding or a
failing test.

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
| Engine setup slack, SS, routed and extracted | at least 0 | -47.1 ps on 73 of 14,091 endpoints (sign-off) | rae_engine-backend-3, d9b3d5c |
| Engine hold slack, FF, routed and extracted | at least 0 | +4.3 ps (sign-off) | rae_engine-backend-3, d9b3d5c |
| Cluster setup slack, SS, flat across both levels | at least 0 | not extracted; -235.6 ps at the first global route, -365.9 ps on the second, after repairs timed on placement estimates | rae_cluster-route-3, c3a144c |
| Cluster hold slack, FF, flat across both levels | at least 0 | not extracted; -13.1 ps at the first global route, -27.5 ps on the second | rae_cluster-route-3, c3a144c |
| Engine utilization, routed | 54% | 54.2% | rae_engine-backend-3, d9b3d5c |
| Channels between engines | at most 10 um | 5.352 um | rae_cluster-place-5, 41bd115 |
| SLVT share per level | at most 28% | 0.52% (engine); the cluster's is not measured on a final layout | check-vt on rae_engine-backend-3 |
| Clock insertion delay | at most 600 ps across the hierarchy | estimate before routing: spine registers up to 647.6 ps, engine table SRAMs 571 ps (SS) | rae_cluster-cts-3, 02303af |
| Clock skew | at most 100 ps across the hierarchy | estimate before routing: spine registers 135.1 ps at SS; engine's own sinks 101.4 ps | rae_cluster-cts-3, 02303af; rae_engine-backend-3 |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | 0.50% in the engine; the cluster's not measured on a final layout | check-ir on rae_engine-backend-3 |
| Engine size | about 26,000 cells (estimate) | 41,663 cells synthesized at TABLE_DEPTH 48 | rae_engine-backend-3, d9b3d5c |
| Spine size | about 16,000 cells (estimate) | 31,320 cells synthesized | rae_cluster-place-5, 41bd115 |
| Bus plan table | each spine link routed | not made for this layout: the cluster is not detail-routed | |
| Flat timing across both levels | setup and hold met | not run on final netlists | |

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
| `make cluster-image` | pictures of the placed and the finished cluster; `make doc/images/rae_cluster_place.png` scales the placed one for this page |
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
