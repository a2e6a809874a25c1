# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same flavour, with the same name
# and nets. Scan enable goes to SE now, and SI stays open until stitching.
proc replace_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops replaced"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The flop that a synchronizer's first stage feeds, through buffers and
# inverters, or "" where that is not a single flop.
proc follower_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
    }
    set net [[$next findITerm Y] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Chains are balanced and run through the die in horizontal bands, each
# chain taking one quarter of the flops from west to east. A synchronizer's
# first stage is always followed by the flop it feeds, so that no chain
# ends on it and its output reaches nothing else.
# A list of instances, where given, limits the chains to those flops (one
# clock domain of several).
proc stitch_scan_chains {in_ports out_ports band_height {candidates {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [llength $in_ports]
  if {[llength $candidates] == 0} {
    set candidates [$block getInsts]
  }

  set flops {}
  set first_stages {}
  foreach inst $candidates {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {stage1\$} [$inst getName]]} {
      set follower [follower_flop $inst]
      if {$follower eq ""} {
        error "scan: no single follower for synchronizer stage [$inst getName]"
      }
      dict set first_stages [$follower getName] $inst
    } else {
      lappend flops $inst
    }
  }

  # Units in location order: a follower carries its first stage before it
  set units {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $first_stages [$inst getName]]} {
      set members [list [dict get $first_stages [$inst getName]] $inst]
    }
    lappend units [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
  }
  set units [lsort -real -index 0 $units]

  set total [llength $units]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set keyed {}
    foreach unit [lrange $units $first $last] {
      lassign $unit x y members
      set band [expr {int($y / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $members]
    }
    set ordered {}
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered {*}[lindex $unit 2]
    }

    set in_port [$block findBTerm [lindex $in_ports $chain]]
    if {[$in_port getNet] eq "NULL"} {
      $in_port connect [odb::dbNet_create $block [lindex $in_ports $chain]]
    }
    set in_net [$in_port getNet]
    set out_port [$block findBTerm [lindex $out_ports $chain]]
    set previous_net $in_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous_net
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous_net [$qn getNet]
    }

    # The RTL ties scan_out low through a buffer: drop it. Placement repair
    # may have removed the buffer, so that the port hangs on a tie net with
    # other loads: the port then gets a net of its own.
    set out_net [$out_port getNet]
    if {[llength [$out_net getITerms]] > 1} {
      $out_port disconnect
      set out_net [odb::dbNet_create $block "[$out_port getName]_chain"]
      $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    # The port is gated by scan_en, so that it reads 0 in functional mode as
    # in the RTL instead of the last flop's unreset data.
    set last_net [[[lindex $ordered end] findITerm QN] getNet]
    set enable_net [[$block findBTerm scan_en] getNet]
    set gate_name [string trim [regsub -all {\W+} [$out_port getName] _] _]_gate
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $gate_name]
    [$gate findITerm A] connect $last_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    lassign [[lindex $ordered end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $ordered] flops"
  }
}
