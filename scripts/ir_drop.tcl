# ----------------------------------------------------------------------------
# ir_drop.tcl
# Static IR drop of one level against its share of the 3% budget
# ----------------------------------------------------------------------------
#
# usage: IR_DESIGN=build/rae_cluster/6_final.odb IR_SHARE=2.0 IR_SOURCES=DIR \
#          IR_SDC=constraints/rae_cluster.sdc IR_ENGINE_MW=55.6 openroad -no_splash -exit scripts/ir_drop.tcl
#        IR_SOURCES holds bumps_VDD.vsrc and bumps_VSS.vsrc. Without it the
#        grid is fed over all its top straps, as a partition is by its top.
#        IR_SDC gives the clocks that the power is taken at. IR_ENGINE_MW
#        is the power of each rae_engine instance, drawn at one node of
#        the block. IR_REPORT names the report file.

proc fail {message} {
  puts "ir_drop: FAIL, $message"
  exit 1
}

foreach name {IR_DESIGN IR_SHARE IR_REPORT IR_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set supply 0.70

# ----------------------------------------------------------------------------
# Design and power
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach lib [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_TT_*.lib] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach lib [expr {[info exists ::env(IR_EXTRA_LIBS)] ? $::env(IR_EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
if {![file readable $::env(IR_DESIGN)]} {
  fail "$::env(IR_DESIGN) not found"
}
read_db $::env(IR_DESIGN)
set block [ord::get_db_block]
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

# The kit leaves M8 and M9 without resistance, which the analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rae_engine"} {
    if {![info exists ::env(IR_ENGINE_MW)]} {
      fail "the design holds engines and IR_ENGINE_MW is not set"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_ENGINE_MW) / 1000.0}]
    incr engines
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set share $::env(IR_SHARE)
set report [open $::env(IR_REPORT) w]
puts $report [format "%-4s %10s %10s %10s   (supply %.2f V, share %.1f %%)" \
  net cells_mV engines_mV worst_pct $supply $share]
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $::env(OUT_DIR)/ir_$net.csv
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set sources $::env(IR_SOURCES)/bumps_$net.vsrc
    if {![file readable $sources]} {
      fail "$sources not found"
    }
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  } else {
    analyze_power_grid -net $net -voltage_file $voltages
  }

  set worst(cells)   0.0
  set worst(engines) 0.0
  set lines 0
  set file [open $voltages r]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      fail "unreadable line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    set kind [expr {[string match g_engine* [lindex $fields 0]] ? "engines" : "cells"}]
    set worst($kind) [expr {max($worst($kind), $drop)}]
    incr lines
  }
  close $file
  if {$lines == 0} {
    fail "no instance voltages in $voltages"
  }
  set percent [expr {100.0 * max($worst(cells), $worst(engines)) / $supply}]
  puts $report [format "%-4s %10.2f %10.2f %10.2f" $net [expr {$worst(cells) * 1000}] \
    [expr {$worst(engines) * 1000}] $percent]
  if {$percent > $share} {
    set failed 1
  }
}
close $report
puts [exec cat $::env(IR_REPORT)]
if {$failed} {
  fail "the drop exceeds the level's share of $share %"
}
puts "ir_drop: PASS"
