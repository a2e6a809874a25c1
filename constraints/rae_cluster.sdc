# ----------------------------------------------------------------------------
# rae_cluster.sdc
# Cluster constraints, modes func and shift
# ----------------------------------------------------------------------------

# Times in ps, loads in fF (ASAP7 Liberty units). The flow reads this file
# without a mode and then leaves scan_en free, so that the scan paths get
# hold repair at the functional clock.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000        [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk apb_pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk apb_pclk}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable selects the mode, and is also the test enable of every clock gate
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {core_cmd_valid[*] core_cmd_data[*] core_cpl_ready[*] core_ls_valid[*]
                             core_ls_write[*] core_ls_addr[*] core_ls_wdata[*] core_ls_wstrb[*]}]
set core_outputs [get_ports {core_cmd_ready[*] core_cpl_valid[*] core_cpl_data[*] core_ls_ready[*]
                             core_ls_rvalid[*] core_ls_rdata[*]}]
set net_inputs   [get_ports {net_in_valid net_in_flit[*] net_out_credit[*] net_router_up}]
set net_outputs  [get_ports {net_out_valid net_out_flit[*] net_in_credit[*] net_cluster_up}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Every input, the clocks included, is driven by a BUFx4 of the chip
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core side: the core's boundary flop and about 15 um of wire. The router,
# the APB fabric and the scan collector: about 50 um of wire and a buffer.
set_load 4  $core_outputs
set_load 10 [concat $net_outputs $apb_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Core interfaces
set_input_delay  {*}$outside -max 450 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# Network port, registered at the port on both sides
set_input_delay  {*}$outside -max 550 $net_inputs
set_input_delay  {*}$outside -min 0   $net_inputs
set_output_delay {*}$outside -max 550 $net_outputs
set_output_delay {*}$outside -min 0   $net_outputs

# APB
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan, in shift and in the flow
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 600
}

# Chains 0 to 35 shift on clk
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max $scan_budget $scan_core_inputs
set_input_delay  {*}$outside -min 0            $scan_core_inputs
set_output_delay {*}$outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$outside -min 0            $scan_core_outputs

# Chain 36 holds the APB block's flops and shifts on apb_pclk
set_input_delay  {*}$apb_outside -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay  {*}$apb_outside -min 0            [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0            [get_ports {scan_out[36]}]

# Scan data pins capture only while scan_en is high, which this mode holds
# low, so the chain ends at the ports carry no functional path
if {$mode eq "func"} {
  set_false_path -from $scan_inputs
  set_false_path -to $scan_outputs
}

# In the flow the enable is free, so that the scan paths get hold repair.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]

  # Both signed-off modes hold scan_en constant, and it settles long before
  # a capture, so its own setup is left out of repair in the flow.
  set_false_path -setup -from [get_ports scan_en]

  # The chain ends shift at 10 ns, where the shift mode times them. At the
  # functional clock the flow gives them the same ten cycles for setup and
  # keeps hold at the launch edge, so that repair neither buffers them for
  # 1 GHz nor leaves their hold open.
  set_multicycle_path -setup 10 -from $scan_inputs
  set_multicycle_path -hold 9   -from $scan_inputs
  set_multicycle_path -setup 10 -to $scan_outputs
  set_multicycle_path -hold 9   -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]

# rst_n is asynchronous and meets only the first stages of the spine and
# engine reset synchronizers, across the cluster from its corner, so its
# delay is bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# apb_presetn meets only the APB reset synchronizer, bounded to half an APB cycle
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_presetn]

# Hold does not apply to the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and apb_pclk are asynchronous. Single bits cross through two-flop
# synchronizers and buses through a handshake whose source data is held for
# at least two destination cycles, so every crossing is bounded to one core
# cycle, the shorter period, with clock latency left out.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# Hold does not apply between the asynchronous clocks
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
