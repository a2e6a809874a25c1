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

![Routed cluster (run make-signoff-13): eight engines around the spine, hub at the centre](doc/images/rae_cluster_final.png)

The specification is in [doc/](doc/specification.rst): the datasheet, the
interface specification, the review table, the protocol models and the
integration notes.

## Status

**Both levels pass the sign-off command in run make-signoff-13**, one
`make signoff THREADS=12` from a clean clone of commit ccb794b with an
empty build folder: both levels from the committed files to GDS, sign-off
at both levels and the project's own checks, with nothing run by hand.
That commit holds every RTL change in the table below, the network port's
credit mend (a4bb878) the last of them, and the bench of 947c71f. The
figures in this section and in the table come from that run unless
another is named (record in [runs/](runs/make-signoff-13.rst)).

- **rae_engine: SIGNOFF PASS**, 28 checks pass (DRC, LVS, IR, gate
  simulation, mutants, coverage, equivalence among them). Setup +4.9 ps
  at SS, hold +3.0 ps at FF.
- **rae_cluster: SIGNOFF PASS**, 29 checks pass (slack, electrical, DRC,
  LVS, routing, IR, levels among them). Setup +12.3 ps at SS, hold
  +2.3 ps at FF. Its mutation check leaves the network port's room
  survivor, which the bench cannot tell apart (Zapatawren-RAE
  Verification, section 3).
- Both sign-offs ran the bench of 947c71f, whose link_drop case of a
  one-edge outage around the credit of an entry freed in a full request
  class fails on the RTL before the credit mend and passes after it; the
  gate simulation of each level passes on this run's netlists (24 of 24
  items).
- The flow's own final reports: the engine's shows hold -6.0 ps at FF on
  a cfg_tile_id register, which the sign-off passes on its own
  extraction (the difference was not examined); the cluster's shows
  setup +7.9 ps at SS and hold +6.1 ps at FF.
- Of the project's own checks, check-flat meets setup (+4.9 ps at SS) and
  hold (+19.1 ps at SS, +6.9 ps at FF) in both modes, and fails only on the
  engine port budgets at SS: the cluster needs link_out_flit of engines 0
  and 7 earlier than the engine's 370 ps share allows (-20.8 and -1.3 ps;
  make-signoff-11: engines 0, 3 and 7 at -9.1, -7.3 and -1.4 ps, so
  engine 0's figure is worse). check-clocks passes at SS, TT and FF in
  both modes: 94.8 ps of skew over all clk registers at SS (69.9 ps inside
  each engine, 39.8 ps in the spine; insertion 576.5 ps). check-trunk,
  check-vt, check-ir, check-route-range, check-bus, check-scan (37 chains
  of the cluster, 4 of the engine), check-fourstate and
  check-reset-offsets (on the RTL and on the final netlists) pass. The run
  took 5 h 59 min and ended with `make signoff: failed: own-checks` for
  check-flat alone.
- `signoff run --release` was not run; the open own checks would have to
  be judged first. Release 1.0 (commit bc29e37, run make-signoff-3) is the
  last release, and was not signed off.

Every open item is listed, with its figure, in
[signoff/pending](signoff/pending). None of them is open for a fault of the
`signoff` command; such an item would carry a reason that starts with
'tool:' and name the project's own check that stands in for it.

The RTL is frozen at commit 433654b. Coverage runs in CI from that commit
on, and an RTL change needs a reason from a report, a review finding or a
failing test. Thirteen changes have been made since, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 45b83ad | the hub FIFOs' head registers take the reset | the four-state check failed on the cluster's gate netlist |
| 0a690c2 | the hub's engine outputs register the engines' credit pulses, and the engines' inbound FIFOs are 6 deep instead of 5 | cluster sign-off of make-signoff-1: 279 of the 341 setup misses start at an engine's credit output (worst -208.8 ps) |
| 3c7e423 | the engine registers cfg_tile_id and cfg_generation at its pins | engine ECO of rae_engine-eco-1: 40 of its 44 setup misses start at those inputs; the cluster's cfg bundles to engines 3 and 7 miss by up to 60 ps |
| f01bf98 | the spine's reset goes through one register stage per block (rae_reset_stage), and the minimum rst_n length is 9 cycles | cluster sign-off of make-signoff-2: setup misses by 207.0 ps at SS on the spine's reset, one synchronizer driving about 935 registers through a chain of repair buffers |
| e4a9bd9 | each hub input FIFO's pop selects between its prepared outcomes in a block of its own (rae_hub_select), the last gate ahead of the head, count and pointer registers; Yosys proves the FIFO equivalent to the one before at 4 and 8 entries | cluster sign-off of rae_cluster-route-10: setup misses by 24.4 ps at SS on 17 hub FIFO head_request and count registers, the pop six gates from them |
| cf80054 | the network port loads net_out_valid's register only while the net_router_up pin is high as well | a one-edge outage of net_router_up let the router take a flit of a cut packet at the next edge (a data flit of a put, or a swap's head whose operand the hub then dropped); test=link_drop's one-edge outage sweep fails on the RTL before |
| cf80054 | a request takes its tracker entry, counter, age and completion reservation when compared, also when an older entry to its block holds it back, and leaves unsent with an error completion if its entry ends while held | a held request had no entry and no age, so it ended in error five to six tick periods after its command and its fence waited throughout; test=timeout fails on the RTL before |
| cf80054 | the tracker holds a tick off for an entry whose one-flit response it has taken and is still looking up | a PUT_ACK taken one cycle before the expiry tick was neither completed nor counted in DROP_STALE; test=timeout fails on the RTL before |
| cf80054 | PUT_ACK heads and atomic request heads carry length 0 | they carried the put's and the command's line count; test=atomics fails on the RTL before |
| 1e6b707 | the tracker's sink flag (sink_gone_q) is set from the entry's tick alone, not from its expiry, which the sink's retire holds off; the outputs are unchanged | engine sign-off of make-signoff-9: setup misses by 0.1 ps at SS on that flag, through the local-store grant and the sink's retire |
| 636d6be | a tracker entry does not age while its request waits in the packetizer, and starts its age again when the request's head leaves link_out; a held request still ages from its allocation | a held request released shortly before age 3 ended in error soon after it left, and its tag was given to a later request while its response could still arrive within three tick periods, so that request completed with the wrong GET data; test=timeout's held-get case fails on the RTL before |
| d49b043 | a quarantined tag returns to the free list only once the response flits that the inbound FIFO held after its quarantine tick have been taken and judged | a response that reached link_in within three tick periods but waited in the inbound FIFO behind other responses was taken by the next request of its tag, so that GET completed with the old data; test=timeout's case of answers behind PUT_ACKs (answers_behind_acks) fails on the RTL before |
| a4bb878 | the network port loads net_in_credit's register only while the net_router_up pin is high as well | after a one-edge outage with the network input FIFO full, the credit loaded at the first down edge was counted by the router while the error tail of the cut packet took the entry it returned, so the router's next request was written into the full FIFO and answered twice; test=link_drop's case of outages around a freed entry's credit fails on the RTL before |

On the last of them (a4bb878), with the bench case that goes with it, the
test command passed in a CI rehearsal of commit 5599779 (a fresh clone, an
empty HOME, 37 minutes beside a layout run): design, bench, mutants and
coverage pass at both levels, and the engine's placement check and the
early constraint checks pass. Lock is not applicable in a clone without
the customer's lock folder, and passes in the sign-off runs. The mutation
check leaves no engine survivor and one cluster survivor, the network
port's room constant (Zapatawren-RAE Verification, section 3). Earlier
rehearsals passed on commits 3b28a3e, 45b239e, 1e6b707, 414bd80, fecd25d,
57f36e7, e147693, 54d80fb, bf0ba5f, 2577131, 64fc926, 05273ee and 844a038.

The table below gives the requirements' targets against the measured results.
Each figure names the run that made it (records in [runs/](runs/runs.rst)) and
the commit it was made at.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Put of 64 bytes at the link | at most 9 cycles | 9 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Incoming fetch-and-add, distinct addresses | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Incoming fetch-and-add, one address | at most 2.0 cycles each | 2.00 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Outbound latency, every engine | at most 5 cycles | 4 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Inbound latency, every engine | at most 5 cycles | 5 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Latency spread between engines | 0 | 0 | sign-off bench (test=workload), make-signoff-13, ccb794b |
| Engine setup slack, SS, routed and extracted | at least 0 | +4.9 ps (sign-off) | make-signoff-13, ccb794b |
| Engine hold slack, FF, routed and extracted | at least 0 | +3.0 ps (sign-off) | make-signoff-13, ccb794b |
| Cluster setup slack, SS, flat across both levels | at least 0 | +12.3 ps (cluster sign-off); flat +4.9 ps, in both modes (met) | make-signoff-13, ccb794b |
| Cluster hold slack, FF, flat across both levels | at least 0 | +2.3 ps (cluster sign-off); flat +6.9 ps at FF and +19.1 ps at SS, in both modes (met) | make-signoff-13, ccb794b |
| Engine utilization, routed | 54% | 55.3% (sign-off's figure; its placement and goal checks pass) | make-signoff-13, ccb794b |
| Channels between engines | at most 10 um | 5.352 um | rae_cluster-place-5, 41bd115 |
| SLVT share per level | at most 28% | 0.58% (engine); 0.75% (cluster), scripts/vt_share.tcl | make-signoff-13, ccb794b |
| Clock insertion delay | at most 600 ps across the hierarchy | 576.5 ps at SS, 463.4 ps at TT, 408.7 ps at FF (flat, check-clocks; met) | make-signoff-13, ccb794b |
| Clock skew | at most 100 ps across the hierarchy | 94.8 ps over all clk registers at SS (met; 39.8 in the spine, 69.9 inside each engine), 67.3 ps at TT, 59.7 ps at FF (flat) | make-signoff-13, ccb794b |
| Static IR drop | at most 3% per rail (1.0% engine, 2.0% cluster) | check-ir: 1.61% on VDD and 1.67% on VSS in the cluster, 0.50% and 0.45% in the engine; sign-off's IR check passes at both levels | make-signoff-13, ccb794b |
| Engine size | about 26,000 cells (estimate) | 42,583 cells synthesized at TABLE_DEPTH 48 (not met) | make-signoff-13, ccb794b |
| Spine size | about 16,000 cells (estimate) | 32,139 cells synthesized (not met) | make-signoff-13, ccb794b |
| Bus plan table | each spine link routed | doc/bus_plan.rst: every engine link meets setup at SS, the worst by 73 ps (engine 0 out), and the network links by 39 ps; hold met on every link, the least margin 55 ps | make-signoff-13, ccb794b |
| Flat timing across both levels | setup and hold met | func and shift: setup and hold met at SS and FF; engine port budgets not met at SS (link_out_flit of engines 0 and 7, -20.8 and -1.3 ps) | make-signoff-13, ccb794b |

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
| `make signoff` | both levels from the committed files to GDS, sign-off at both levels and the project's own checks (in three streams side by side); it runs outside CI, stops where a level's layout fails, otherwise carries on past a failing check, and names the failed steps at the end |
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
