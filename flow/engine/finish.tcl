# ----------------------------------------------------------------------------
# finish.tcl
# Engine final database, netlist, parasitics and routed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/engine/corners.tcl
setup_corners

read_db $out_dir/5_3_repair.odb
set_cell_choice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $out_dir/reports

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Rows are filled before detailed routing. Any gap left now is an error,
# since a filler added here would not be seen by the router.
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. It is read once for each corner,
# or the fast corner's hold is timed without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_timing $reports/final_timing.txt
report_clock_figures $reports/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

# Utilization as the layout is judged: cells, taps and macros over the core,
# fill left out
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set file [open $reports/final_area.txt a]
puts $file [format "utilization %.1f%% of the core, fill left out" \
  [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]]
close $file
