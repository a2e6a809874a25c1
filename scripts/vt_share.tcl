# ----------------------------------------------------------------------------
# vt_share.tcl
# Threshold voltage share of standard cells, SLVT limit
# ----------------------------------------------------------------------------
#
# usage: VT_DESIGN=build/rae_engine/4_place.odb openroad -no_splash -exit scripts/vt_share.tcl
#        VT_DESIGN=NETLIST.v VT_TOP=rae_cluster VT_LEFS=build/rae_engine/rae_engine.lef ...
#        VT_LIMIT sets the SLVT limit in percent of cells (28).

set design $::env(VT_DESIGN)
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 28.0}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists ::env(VT_LEFS)]} {
    foreach lef $::env(VT_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $design
  link_design [expr {[info exists ::env(VT_TOP)] ? $::env(VT_TOP) : "rae_engine"}]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Macros and hardened blocks, tap, fill and decap cells are left out. Tie
# cells drive logic and are counted.
set counts {SL 0 L 0 R 0}
set excluded {macros 0 taps 0 fill 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr excluded taps
  } elseif {[regexp {^(FILLER|DECAP)} $name] || [$master isFiller]} {
    dict incr excluded fill
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cells == 0} {
  puts "vt_share: no standard cells in $design"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "vt_share: $design"
puts [format "  %-6s %8s %8s" flavour cells share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavour]
  puts [format "  %-6s %8d %7.2f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "  %-6s %8d" total $cells]
puts "  not counted: [dict get $excluded macros] macros, [dict get $excluded taps] tap cells,\
      [dict get $excluded fill] fill and decap cells"

set failed 0
if {[llength $unknown]} {
  puts "vt_share: [llength $unknown] cells of no ASAP7 flavour: [lrange [lsort -unique $unknown] 0 9]"
  set failed 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "vt_share: FAIL, SLVT %.2f%% of cells exceeds %.2f%%" $share $limit]
  set failed 1
} else {
  puts [format "vt_share: SLVT %.2f%% of cells, limit %.2f%%" $share $limit]
}
if {$failed} {
  exit 1
}
