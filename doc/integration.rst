=================================
Zapatawren-RAE Integration Notes
=================================

----------------------------------------------------------------------------
1 Design
----------------------------------------------------------------------------

rae_cluster is the remote-access cluster of one group of eight tiles, 798.2 x
318.6 um in ASAP7, with eight hardened rae_engine partitions around a spine. A chip
places 32 copies. These notes give what the chip team needs to place, connect, power,
clock and reset it. Functions and ports are specified in the Zapatawren-RAE
Specification and the Zapatawren-RAE Interface Specification.

----------------------------------------------------------------------------
2 Hand-off views
----------------------------------------------------------------------------

The Makefile builds the views below from a clean checkout with the installed tools.

=========  ==================================  =========================================================
View       Levels                              Contents
=========  ==================================  =========================================================
GDS        rae_cluster                         final layout, the engine merged in
LEF        rae_cluster, rae_engine             abstract with pins, obstructions and power pins
Liberty    rae_cluster, rae_engine             one file per corner (SS, TT, FF), each written in a
                                               session of its own
netlist    rae_cluster, rae_engine             final Verilog netlists after ECO
SPEF       rae_cluster                         one extraction of the final layout, given once per corner
SDC        rae_cluster, rae_engine             one file per mode (func, shift) with the budgets of the
                                               Zapatawren-RAE Specification, section 11
=========  ==================================  =========================================================

The Liberty views are written from an SDC without the clock port's driving cell, which
would otherwise be counted into every arc. Timing that rests on the engine abstract or
on the SRAMs' typical-only views is an estimate. The flat timing run across both levels
is the reference.

2.1 Hand-off set
~~~~~~~~~~~~~~~~

The set that chip integration receives is collected from the final results of one
run by ``make handoff HANDOFF_RUN=name`` into build/handoff/. It follows ``make
signoff`` with no other step, since every file is made from those results by make.
The target fails if the run is not named or any result is missing.

========================================  ==================================================
File                                      Contents
========================================  ==================================================
rae_cluster/rae_cluster.v                 final netlist
rae_cluster/rae_cluster.gds               final layout, the engine merged in
rae_cluster/rae_cluster_{ss,tt,ff}.spef   parasitics of the final layout, one extraction
rae_cluster/rae_cluster_{func,shift}.sdc  constraints of each mode, written out by OpenROAD
rae_cluster/rae_cluster.lef               abstract
rae_cluster/rae_cluster_{ss,tt,ff}.lib    timing views
rae_engine/rae_engine.v                   final netlist
rae_engine/rae_engine.lef                 abstract of the final layout
rae_engine/rae_engine_{ss,tt,ff}.lib      timing views
rae_engine/rae_engine_{func,shift}.sdc    port budgets of each mode, written out by OpenROAD
manifest.txt                              size, SHA-256, source, database, run and commit
                                          of every file
========================================  ==================================================

The kit has one set of extraction rules, so the flow extracts the cluster once and
times SS, TT and FF on the same parasitics. The three SPEF files are copies of that
extraction, and the manifest says so.

The source constraints place every port budget at the layout's mean clock arrival
through a helper of the sign-off command, which a chip tool does not have. Each mode is
therefore read by OpenROAD on the final layout with its parasitics at all three
corners and written back with write_sdc. The written files give the register clock pin
nearest the mean arrival as each budget's reference pin, and hold scan_en at 0 (func)
or 1 (shift). The reference pins lie inside the level, so the files apply to timing on
its netlist and SPEF, not on its Liberty view.

The manifest's commit is that of the checkout that wrote the set (``git describe
--always --dirty``). It is the run's own commit when ``make handoff`` follows ``make
signoff`` in the same checkout.

The flat setup and hold reports of both modes at SS and FF, every engine copy timed by
its path, are made by ``make flat-reports FLAT_EXCERPT=runs/name-flat.txt`` in
build/checks/flat/timing/. The excerpt gives each report's worst paths with their start,
end and slack, and the failing endpoint counts of every mode and corner, and can be
committed with the run's record.

----------------------------------------------------------------------------
3 Engine abstract and placements
----------------------------------------------------------------------------

One engine netlist, layout and abstract serve all eight placements. Its outline is
183 x 124.74 um, 462 rows, so that rows, rails and tracks map onto themselves under MX.
Its pins are on M5, with core_* on the north edge and link_*, cfg_*, scan_*, clk and
rst_n centred on the south edge. MX keeps the x position of every pin.

The placements are listed below, as placed in run rae_cluster-place-5. Positions are
the lower-left corners of the placed outlines in the cluster's frame, with 5.352 um
channels between columns, on a die of 758.424 x 314.280 um.

====================  ======  =======  ==================  ===========
Instance              Row     Column   Origin (um)         Orientation
====================  ======  =======  ==================  ===========
g_engine[0].u_engine  north   0        (5.184, 184.140)    R0
g_engine[1].u_engine  north   1        (193.536, 184.140)  R0
g_engine[2].u_engine  north   2        (381.888, 184.140)  R0
g_engine[3].u_engine  north   3        (570.240, 184.140)  R0
g_engine[4].u_engine  south   0        (5.184, 5.400)      MX
g_engine[5].u_engine  south   1        (193.536, 5.400)    MX
g_engine[6].u_engine  south   2        (381.888, 5.400)    MX
g_engine[7].u_engine  south   3        (570.240, 5.400)    MX
====================  ======  =======  ==================  ===========

The abstract's Liberty does not depend on orientation. Every copy has the same
internal insertion delay, and the port budgets of the link_* and cfg_* pins are set by
the far columns, so they hold in every placement. The cluster's flat timing reads the
engine netlist and parasitics once per instance and checks all eight copies.

----------------------------------------------------------------------------
4 Clock
----------------------------------------------------------------------------

clk enters at the cluster's south edge at the southwest corner. apb_pclk enters at the
west end of the spine band. The cluster's tree is built as planned: two buffers carry
the clock over engine 4 on M7 to the band's west end, the trunk runs east along the band
to the centre with repeaters at most 200 um apart under a double-spacing rule at the
default width, and an H-tree splits it to four column taps, each feeding the clk pins of the two
engines of its column. The trunk's buffers are BUFx16f_ASAP7_75t_SL. The spine's
registers hang from the centre through delay chains that set their mean arrival to the
engines' internal latency after the engine pins; the hub's clock gates that arrive early
get delay buffers up to the gates' 90th percentile. The registers of u_apb at the band's
west end and of u_net_port beside the hub hang from local trees (one buffer for each 20
registers) fed from the taps of columns 0 and 3 through chains of their own. The figures
below are measured at SS on the final layouts of both levels in one flat session, with
extracted parasitics, counted from the cluster's clk pin (run make-signoff-3, release
1.0; scripts/flat_timing.sh clocks).

==========================================  ==========  ==========  ==============
Item                                        Planned     Limit       Routed, SS
==========================================  ==========  ==========  ==============
engine registers, earliest to latest                                470 to 587 ps
skew inside each engine                                 100 ps      102.8 ps
spine registers, earliest to latest                                 508 to 649 ps
total insertion, latest sink                520 ps      600 ps      648.5 ps
skew across both levels                                 100 ps      178.1 ps
clock-pin slew at typical                               60 ps       met (sign-off)
==========================================  ==========  ==========  ==============

At FF the same layout meets both limits (latest sink 432.0 ps, skew 92.8 ps); at TT the
latest sink is 501.2 ps and the skew 115.7 ps. Both limits are open items of the release
(Zapatawren-RAE Specification, section 10.6). The ECO's clock trim, made after the
release, put the spine's registers at 545.9 to 592.0 ps at SS by the flow's report on
another layout (run rae_cluster-route-8); no flat figure has been taken on it.

The chip's distribution must deliver clk to the pin with a slew no worse than that of
a BUFx4_ASAP7_75t_R driving the pin, which the SDC assumes. The cluster's insertion adds
to the chip's own. The net_* budgets count from the mean clock arrival at the cluster's
port registers, about 300 ps after the clk pin (planned), so the chip's clock plan must
clock the router's port registers at that arrival to give the router its 550 ps of each
path.

----------------------------------------------------------------------------
5 Power
----------------------------------------------------------------------------

The cluster has one supply pair, VDD and VSS, on an M8 and M9 mesh, joined through M7
to the engines' M6 power pins and to the spine rails. Its power pins are on M9. The
analysis assumes a bump array on a 25 um lattice with VDD and VSS in a checkerboard, so
each rail's bumps are 50 um apart, and 16 um pads on M9 over the whole cluster. A chip
with a coarser array must check the drop again. The static IR-drop limit of 3% per rail
is shared as 1.0% inside each engine and 2.0% in the cluster. The engine's sign-off
(run rae_engine-backend-1) reads 0.61%. With the band's denser grid the spine's cells
drop 1.19% on the tree database, and the engines, each drawn at one node, 2.08% (run
rae_cluster-ir-1).

The SRAM power is estimated, not characterized. The figures used are given below.

=====================  ======  ==============  ==============
Macro                  Count   Each            Total
=====================  ======  ==============  ==============
fakeram_256x128        32      4 mW            128 mW
fakeregfile_64x64      16      1.5 mW          24 mW
=====================  ======  ==============  ==============

The sign-off of run rae_engine-backend-1 reports 55.6 mW for one engine. The cluster's
logic power, from the activity of the testbench's workload run with every engine
loaded, has not been analysed yet.

----------------------------------------------------------------------------
6 Network port and the router
----------------------------------------------------------------------------

The mesh router is a separate block beside the cluster's east end. The net_* ports are
registered at the cluster's edge and are timed with 550 ps outside each way. The router
must meet the obligations of the Zapatawren-RAE Interface Specification, section 4,
summarized below.

* Drive net_router_up, and treat the link as up only at edges at which both
  net_router_up and net_cluster_up are high.
* While the link is down, hold net_out_credit at 0, discard flits from the cluster,
  close any packet it was receiving with an error tail (tail and error bits set) toward
  its destination, and discard whole every packet for the cluster instead of holding it.
* When the link comes up, start from zero credits, grant its input buffer depth one
  credit per cycle per class, and send a head flit first in each class.
* Turn a credit from net_in_credit into a flit on net_in within 3 cycles of sampling
  it, and size its own input buffer for the cluster's turnaround of 3 cycles to take
  one flit per cycle per class.
* Keep the order of flits within a class and send packets of one class whole.
* Return the response to every request from the cluster so that it reaches its engine
  within three tick periods of the request leaving that engine. The request's wait for
  router credits in the cluster and the response's way through the hub count toward
  that time (Zapatawren-RAE Interface Specification, section 4.5).

----------------------------------------------------------------------------
7 Reset sequencing
----------------------------------------------------------------------------

rst_n and apb_presetn may be asserted and released in any order and at any time. Their
minimum lengths are 9 clk cycles and 4 apb_pclk cycles. Both clocks must run while a
reset is applied, because every flop is reset through its clock.

After a core reset the cluster becomes ready in the steps below.

======  ===================================================  =========================================
Step    Event                                                Time after rst_n rises
======  ===================================================  =========================================
1       engines leave reset, the spine one cycle later       3 to 5 clk cycles
2       configuration reload arrives, generation advanced    about 5 apb_pclk cycles
3       net_cluster_up rises, timeout tick starts            with step 2
4       cfg_ready rises for enabled engines, commands        6 timeout ticks after step 2 (6,144
        accepted                                             clk cycles at the reset value)
======  ===================================================  =========================================

During the quiet period of step 4 the hub drops every packet for the cluster's engines,
so requests that other tiles send there end in timeouts. APB accesses work throughout a
core reset, and writes made then take effect with the reload. The quiet period must
last the worst round trip of the mesh, which sets when TIMEOUT is written after an APB
reset (Zapatawren-RAE Specification, section 7.4). An APB reset alone returns the
registers to their reset values and reloads them, which disables every engine until
software enables them again.

----------------------------------------------------------------------------
8 Estimates and open figures
----------------------------------------------------------------------------

The figures below are estimates or targets, or measured with the limits given.

==========================================  ================================================
Figure                                      Basis
==========================================  ================================================
SRAM timing                                 typical-only views, derated 10% at SS and FF
SRAM power                                  4 mW per 256x128, 1.5 mW per 64x64
cell counts                                 synthesis: engine 42,001 (rae_engine-synth-1),
                                            spine 33,914 for the RTL of rae_cluster-place-1,
                                            to be counted again for the two-stage hub
engine outline                              derived for 54% routed utilization at 44,061
                                            cells (rae_engine-place-1), corrected at RTL
                                            freeze
link wire delays and repeaters              estimates until the routed bus plan
bump array                                  assumed, 50 um per rail and 16 um pads on M9
latency and throughput figures              measured by the workload run: outbound 4,
                                            inbound 5, put 9, fetch-and-add 2.00
==========================================  ================================================
