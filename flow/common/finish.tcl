# ----------------------------------------------------------------------------
# finish.tcl
# Final database, netlist, parasitics and routed reports
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
open_stage $::env(FINISH_FROM).odb
set reports $out_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Rows are filled before detailed routing. A gap left now is an error,
# since a filler added here would not be seen by the router.
proc is_fill {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

set fillers 0
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    incr fillers
  }
}
if {$fillers == 0} {
  error "no fill cells in the routed database"
}
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

extract_corners $out_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_timing $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

if {$::env(LEVEL) eq "rae_cluster"} {
  report_cluster_clock $reports/final_clock.txt [engine_clock_pins] [spine_register_pins]
} else {
  report_clock_figures $reports/final_clock.txt
}

# Utilization as the layout is judged: cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_fill $master]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set file [open $reports/final_area.txt a]
puts $file [format "utilization %.1f%% of the core, fill left out" \
  [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]]
close $file

# The engine's flops as the cluster clocks them: there its clk pin is
# driven by a column tap of the clock trunk (ENGINE_CLOCK_DRIVER), not by
# the BUFx4 of its constraints, whose slower edge made the flops' mean
# 25.7 ps later at SS (233.1 against 207.4 ps on the engine of run
# rae_engine-backend-11). The cluster balances its spine to this figure.
# It is the session's last timing step, since it changes the port's driver.
if {$::env(LEVEL) eq "rae_engine"} {
  report_flops_as_driven $reports/final_clock.txt $::env(ENGINE_CLOCK_DRIVER)
}
