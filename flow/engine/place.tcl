# ----------------------------------------------------------------------------
# place.tcl
# Engine placement, scan stitching, repair and placed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_db $out_dir/3_pdn.odb
set_cell_choice
read_sdc $::env(SDC_FILE)

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Tie cells are split up, so that each is placed beside its loads
repair_tie_fanout -separation 5 -max_fanout 8 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 -max_fanout 8 TIEHIx1_ASAP7_75t_L/H

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
                   {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 5.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

detailed_placement

# Timing repair may take buffers out of wide trees such as scan_en, so the
# slew and load limits are repaired once more after it.
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_passes 10
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $out_dir/reports

# Unconstrained endpoints, loops and missing port delays stop the flow
check_setup -verbose > $reports/place_check_setup.txt
if {[file size $reports/place_check_setup.txt] > 0} {
  error "check_setup is not clean, see $reports/place_check_setup.txt"
}

report_design_area > $reports/place_area.txt
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Named paths of the plan: the atomic loop from the banks and the match array
proc report_named {title args} {
  set file [open $::reports/place_named_paths.txt a]
  puts $file "==== $title"
  close $file
  if {[catch {report_checks -path_delay max -fields {fanout} -digits 1 {*}$args >> $::reports/place_named_paths.txt} error]} {
    set file [open $::reports/place_named_paths.txt a]
    puts $file "not found: $error"
    close $file
  }
}
file delete $reports/place_named_paths.txt
report_named "bank read data"        -through [get_pins -quiet {u_local_store.u_bank*.u_ram/rd_out[*]}]
report_named "bank write data"       -to [get_pins -quiet {u_local_store.u_bank*.u_ram/wd_in[*]}]
report_named "into the atomic unit"  -to [get_pins -quiet {u_atomic.*/D}]
report_named "from the match array"  -from [get_pins -quiet {u_tracker.u_match.*/CLK}]
report_named "into the match array"  -to [get_pins -quiet {u_tracker.u_match.*/D}]
report_named "table read data"       -through [get_pins -quiet {u_tracker.u_table*.u_ram/rdata_out[*]}]

# Threshold voltage share over standard cells, taps excluded
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set file [open $reports/place_vt.txt w]
dict for {flavour count} $counts {
  puts $file [format "%-4s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file

write_db $out_dir/4_place.odb
write_verilog $out_dir/4_place.v
