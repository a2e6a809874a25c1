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

![Placed cluster: eight engines around the spine, hub at the centre](doc/images/rae_cluster_place.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

The design is not signed off. The engine has been routed, streamed to GDS and
run through the whole sign-off: timing at every corner and mode, DRC, LVS,
routing, the grid and the static drop pass, while the slew on ten pins of the
atomic unit and the comparison of the final netlist with the RTL stay open
(26 checks pass). The cluster has been placed on the engine's abstract, and its clock
tree, routing and flat timing are still to come. Every open item is listed, with
its figure, in [signoff/pending](signoff/pending).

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
| Engine setup slack, SS, routed and extracted | at least 0 | +5.9 ps | rae_engine-backend-1, 4ea1688 |
| Engine hold slack, FF, routed and extracted | at least 0 | +4.9 ps | rae_engine-backend-1, 4ea1688 |
| Cluster setup slack, SS | at least 0, flat across both levels | -2.4 ps placed, spine only; -171.5 ps placed with the engine's view (links into the hub, scan outputs) | rae_cluster-place-2, 3e589ef; rae_cluster-place-3, 3215ab4 |
| Engine utilization, routed | 54% | 50.1% | rae_engine-backend-1, 4ea1688 |
| Channels between engines | at most 10 um | 5.288 um | rae_cluster-place-2, 3e589ef |
| SLVT share per level | at most 28% | 0.56% (engine, routed), 0% (spine, placed) | rae_engine-backend-1, 4ea1688; rae_cluster-place-2 |
| Clock insertion delay | at most 600 ps across the hierarchy | 213 ps inside the engine (SS); the cluster's tree is not built | rae_engine-backend-1, 4ea1688 |
| Clock skew | at most 100 ps across the hierarchy | 28.8 ps inside the engine; across the hierarchy not measured | rae_engine-backend-1, 4ea1688 |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | 0.61% in the engine; the cluster's own estimate at placement is 1.7% at spine cells and 3.0% at the engines' pins | rae_engine-backend-1, 4ea1688; rae_cluster-place-2 |
| Engine size | about 26,000 cells (estimate) | 42,001 cells at TABLE_DEPTH 48 | rae_engine-synth-1, c25043b |
| Spine size | about 16,000 cells (estimate) | 31,320 cells | rae_cluster-place-2, 433654b |
| Bus plan table | each spine link routed | not made: the cluster is not routed | |
| Flat timing across both levels | setup and hold met | not run: the cluster is not routed | |

## Building

The flow needs the tools installed on the build machine: the `signoff`
command, which is the project's sign-off and is not part of this repository,
OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog,
KLayout and, for `make model`, Debian's `rumur`. `build/` holds every result and
is rebuilt from the committed files. A stage reruns when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the engine through placement with its floorplan check, and the early sign-off of both levels |
| `make engine` | the engine through placement, clock tree, routing, GDS and its views (LEF, Liberty at SS, TT and FF) |
| `make engine-signoff` | `signoff run signoff/rae_engine.toml` on the finished engine |
| `make cluster-place` | the cluster through placement on the engine's abstract |
| `make model` | the two Murphi protocol models, outside CI |

The project's own checks are `scripts/fourstate.sh` (a four-state Icarus run
with no unknown control output after reset), `scripts/scan_flush.sh` (a shift
through every scan chain), `scripts/vt_share.tcl` (the SLVT share) and
`flow/ci_check.tcl` (the placed engine against its floorplan and scan targets).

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
