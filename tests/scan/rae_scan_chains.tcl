# ----------------------------------------------------------------------------
# rae_scan_chains.tcl
# Scan chain lengths and inversion parity from a netlist
# ----------------------------------------------------------------------------

set design $::env(SCAN_DESIGN)
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
  read_db $design
  write_verilog $::env(SCAN_NETLIST)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists ::env(SCAN_BLOCK_LEF)]} {
    read_lef $::env(SCAN_BLOCK_LEF)
  }
  read_verilog $design
  link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]

# A hardened block's chains, as this script found them in its own netlist
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      dict set block_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Scan inputs, block scan inputs and scan outputs reached from a net through
# buffers, inverters and the port gates, each with the inverters passed on the way
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm $inversions]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list block $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV|AND2)} [$master getName] -> kind]} {
        # An AND2 is the port gate at a chain's end, open while scan_en is high
        if {$kind eq "AND2" && $pin ne "A"} continue
        set step [expr {[string match *INV $kind] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]

set errors 0
set chained 0
set report [open $::env(SCAN_CHAINS) w]
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set last scan_in\[$chain\]
  set ending ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "nothing, $last drives no net"
      break
    }
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] scan inputs after $last"
      break
    }
    lassign [lindex $next 0] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    switch $kind {
      port {
        set ending [$object getName]
      }
      flop {
        set inst [$object getInst]
        set last [$inst getName]
        incr length
        incr chained
        set parity [expr {1 - $parity}]
        set net [[$inst findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> inner
        if {![dict exists $block_chains $inner]} {
          set ending "block [$inst getName] chain $inner, whose length is not known"
          break
        }
        lassign [dict get $block_chains $inner] inner_length inner_parity
        incr length $inner_length
        set parity [expr {($parity + $inner_parity) % 2}]
        set last "[$inst getName]/scan_out\[$inner\]"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    if {$chained > $scan_flops} {
      set ending "a loop"
    }
  }

  if {$ending ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain is broken: it ends at $ending"
    incr errors
  } elseif {$length == 0} {
    puts "scan: chain $chain holds no flop"
    incr errors
  } else {
    puts [format "scan: chain %2d  %5d flops  %s" $chain $length \
      [expr {$parity ? "inverting" : "non-inverting"}]]
    puts $report "$chain $length $parity"
  }
}
close $report

if {$chained != $scan_flops} {
  puts "scan: $chained of $scan_flops scan flops are on chains"
  incr errors
}
if {$errors} {
  exit 1
}
