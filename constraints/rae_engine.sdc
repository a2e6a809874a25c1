# ----------------------------------------------------------------------------
# rae_engine.sdc
# Engine partition constraints, modes func and shift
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
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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

set core_inputs  [get_ports {core_cmd_valid core_cmd_data[*] core_cpl_ready core_ls_valid core_ls_write
                             core_ls_addr[*] core_ls_wdata[*] core_ls_wstrb[*]}]
set core_outputs [get_ports {core_cmd_ready core_cpl_valid core_cpl_data[*] core_ls_ready core_ls_rvalid
                             core_ls_rdata[*]}]
set link_inputs  [get_ports {link_in_valid link_in_flit[*] link_out_credit[*]}]
set link_outputs [get_ports {link_out_valid link_out_flit[*] link_in_credit[*]}]
set cfg_inputs   [get_ports {cfg_tile_id[*] cfg_generation[*] cfg_timeout_tick cfg_ready}]
set cfg_outputs  [get_ports {cfg_stale_drop}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Every input, the clock included, is driven by a BUFx4 in the cluster
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core side: the cluster port buffer and about 15 um of wire.
# Spine side: about 50 um of M4 or M6 wire to the first repeater and its input.
set_load 4  $core_outputs
set_load 10 [concat $link_outputs $cfg_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold is carried by the engine at its core, link and scan inputs and at
# its link, configuration and scan outputs. In the cluster an engine's
# registers are clocked up to 35.5 ps after the cluster's reference and the
# hub's, and the hub's flits arrived up to 15.3 ps before an engine's mean
# clock (FF, run rae_cluster-route-6), so those inputs may change 40 ps
# before the mean edge and the outputs must hold 40 ps after it. The
# configuration inputs keep a minimum of 0: they cross the band from the
# APB block and arrived at least 20.8 ps after the mean at FF, and their
# 800 ps setup budget leaves no room inside for 40 ps of hold delay.
set hold_budget 40

# The link, credit and configuration outputs hold a further 40 ps in the
# engine's own constraints. In the flat session of run make-signoff-7 at
# FF they changed as early as 21.1 ps after their copy's mean clock
# (link_out_flit, 48 ps required with the hold uncertainty), while the
# engine's own timing held the same output 13.6 ps over its budget
# against the reference pin (link_out_flit[66]): the flat session reads
# them 40.5 ps earlier than the engine does (Specification, section 11.3).
set output_hold_margin 40

# Core interface. The budget is kept in core_input_budget, which the
# engine flow's hold repair reads (the engine's flow notes).
set core_input_budget 450
set_input_delay  {*}$outside -max $core_input_budget $core_inputs
set_input_delay  {*}$outside -min -$hold_budget $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# Link and configuration, from and to the spine. A repeated link wire to
# the hub takes up to 350 ps at SS and the hub registers are clocked within
# 30 ps of the engine's mean arrival, so 600 ps outside leaves 370 ps inside
# after uncertainty. The configuration inputs come from the APB block at the
# west end, up to 780 ps away at the east engines, and go straight into
# registers.
set_input_delay  {*}$outside -max 600 $link_inputs
set_input_delay  {*}$outside -max 800 $cfg_inputs
set_input_delay  {*}$outside -min -$hold_budget $link_inputs
set_input_delay  {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 600 [concat $link_outputs $cfg_outputs]
set_output_delay {*}$outside -min -[expr {$hold_budget + $output_hold_margin}] [concat $link_outputs $cfg_outputs]

# Scan, from and to the cluster ports
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 600
}
set_input_delay  {*}$outside -max $scan_budget     $scan_inputs
set_input_delay  {*}$outside -min -$hold_budget    $scan_inputs
set_output_delay {*}$outside -max $scan_budget     $scan_outputs
set_output_delay {*}$outside -min -$hold_budget    $scan_outputs

# In the flow the enable is free, so that the scan paths get hold repair.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]

  # Both signed-off modes hold scan_en constant, and it settles long before
  # a capture, so its own setup is left out of repair in the flow.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and meets only the first stage of the reset
# synchronizer, so its delay is bounded to half a cycle
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# Hold does not apply to the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
