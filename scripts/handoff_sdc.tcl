# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one level and mode for hand-off
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
set mode  $::env(SDC_MODE)
if {$mode ni {func shift}} {
  error "mode $mode is not func or shift"
}
set_thread_count $::env(THREADS)

# Libraries at SS, TT and FF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(FLOW_DIR)/engine/corners.tcl
define_corners ss tt ff
foreach corner {SS TT FF} {
  read_corner_libraries $corner -corner [string tolower $corner]
  if {$level eq "rae_cluster"} {
    read_liberty -corner [string tolower $corner] $::env(ENGINE_VIEW_$corner)
  }
}

# Final layout and its parasitics. The kit has one set of extraction rules,
# so the same SPEF serves every corner, as in the flow.
read_db $::env(DESIGN)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SPEF)
}

# The constraints take their mode from SIGNOFF_MODE. With the tree built,
# at_mean_arrival resolves every port budget to the register clock pin of
# this layout that is nearest the mean arrival at all three corners, and the
# written file names that pin instead of sourcing the sign-off helpers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)

# Mode check
set case [dict get {func 0 shift 1} $mode]
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
if {![regexp -line "^set_case_analysis $case \\\[get_ports \\{scan_en\\}\\\]\$" $text]} {
  error "$::env(SDC_OUT) does not hold scan_en at $case for mode $mode"
}
if {![regexp -line {^create_clock -name clk } $text]} {
  error "$::env(SDC_OUT) has no clock clk"
}
puts "$level $mode: [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text] port delays at a register clock pin"
