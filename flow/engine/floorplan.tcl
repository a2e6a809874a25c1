# ----------------------------------------------------------------------------
# floorplan.tcl
# Engine outline, banks, tables, pins, taps and scan flops
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_layouts
read_verilog $out_dir/1_synth.v
link_design rae_engine
set_cell_choice
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Rows are an even number, with equal margins at the north and south edges,
# so that rows, rails and tracks map onto themselves when the cluster places
# the engine in MX.
set row_height 0.270
set site_width 0.054
set width      $::env(ENGINE_WIDTH)
set height     $::env(ENGINE_HEIGHT)
set margin_x   [expr {20 * $site_width}]
set margin_y   [expr {2 * $row_height}]

if {abs(round($height / (2 * $row_height)) * 2 * $row_height - $height) > 1e-6} {
  error "ENGINE_HEIGHT $height is not a multiple of [expr {2 * $row_height}] um"
}

initialize_floorplan -site asap7sc7p5t -row_parity EVEN \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Pitches are the platform's. Offsets across the rows are centred, so that
# each layer's tracks are symmetric about the middle of the outline.
proc centred_offset {extent pitch} {
  set extent_nm [expr {round($extent * 1000)}]
  set pitch_nm  [expr {round($pitch * 1000)}]
  set offset_nm [expr {($extent_nm % $pitch_nm) / 2}]
  if {$offset_nm == 0} {
    set offset_nm [expr {$pitch_nm / 2}]
  }
  return [expr {$offset_nm / 1000.0}]
}

set y_pitches {M1 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set x_tracks  {M1 {0.009 0.036} M3 {0.009 0.036} M4 {0.009 0.036} M5 {0.012 0.048} M6 {0.012 0.048} M7 {0.016 0.064}}
foreach layer {M1 M3 M4 M5 M6 M7} {
  lassign [dict get $x_tracks $layer] x_offset x_pitch
  set y_pitch [dict get $y_pitches $layer]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
    -y_offset [centred_offset $height $y_pitch] -y_pitch $y_pitch
}

# M2 follows the cell rows: seven tracks a row, symmetric within the row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "[$inst getName]: $master_name outside the expected hierarchy"
    }
    lappend found [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set banks  [find_macros fakeram_256x128   {u_local_store[./]u_bank([0-3])[./]}]
set tables [find_macros fakeregfile_64x64 {u_tracker[./]u_table([01])[./]}]
if {[llength $banks] != 4 || [llength $tables] != 2} {
  error "expected 4 banks and 2 tables, found [llength $banks] and [llength $tables]"
}

# Place in microns, x rounded up to the site grid, so that abutting macros
# never overlap, and y so that the macro's M4 pins lie on the M4 tracks.
set dbu [$block getDbUnitsPerMicron]
set m4_offset_nm [expr {round([centred_offset $height 0.048] * 1000)}]
proc place_macro_at {inst x y orient} {
  set x [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
  set y_nm [expr {round($y * 1000)}]
  set y_nm [expr {$y_nm - (($y_nm - $::m4_offset_nm + 12) % 48)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y_nm * $::dbu / 1000)}]
  $inst setPlacementStatus FIRM
}

# Columns, west to east: L0 | B0 B1 | L1 | B2 B3 | L2. Each pair stands back
# to back, so that every bank's pin edge faces a logic column.
set bank_width   [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set table_width  [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set core_width   [expr {$width - 2 * $margin_x}]
set center_width $::env(ENGINE_CENTER_COLUMN)
set side_width   [expr {($core_width - 4 * $bank_width - $center_width) / 2}]
set bank_y       [expr {$margin_y + $::env(ENGINE_SOUTH_STRIP)}]

set pair0_x [expr {$margin_x + $side_width}]
set pair1_x [expr {$pair0_x + 2 * $bank_width + $center_width}]
proc right_edge {inst} {
  return [expr {[[$inst getBBox] xMax] / double($::dbu)}]
}
place_macro_at [lindex $banks 0] $pair0_x                           $bank_y R0
place_macro_at [lindex $banks 1] [right_edge [lindex $banks 0]]     $bank_y MY
place_macro_at [lindex $banks 2] $pair1_x                           $bank_y R0
place_macro_at [lindex $banks 3] [right_edge [lindex $banks 2]]     $bank_y MY

# Tables back to back in the middle of L1, just above the link strip
set table_x [expr {$width / 2 - $table_width}]
place_macro_at [lindex $tables 0] $table_x                          $bank_y R0
place_macro_at [lindex $tables 1] [right_edge [lindex $tables 0]]   $bank_y MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed in bus order on M5 tracks, centred on their edge. The
# link edge is south and the core edge north in the engine's own frame.
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_pitch_south $::env(PIN_PITCH_SOUTH)
set pin_pitch_north $::env(PIN_PITCH_NORTH)

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc place_edge {edge names pitch} {
  set count [llength $names]
  set start [expr {$::width / 2 - ($count - 1) * $pitch / 2}]
  set y [expr {$edge eq "south" ? 0 : $::height}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set south_pins {}
foreach pattern {scan_in[*] scan_out[*] scan_en cfg_tile_id[*] cfg_generation[*] cfg_timeout_tick cfg_ready
                 cfg_stale_drop link_in_credit[*] link_in_valid link_in_flit[*] clk rst_n
                 link_out_flit[*] link_out_valid link_out_credit[*]} {
  lappend south_pins {*}[bus_bits $pattern]
}
set north_pins {}
foreach pattern {core_cpl_data[*] core_cpl_valid core_cpl_ready core_cmd_data[*] core_cmd_valid core_cmd_ready
                 core_ls_valid core_ls_ready core_ls_write core_ls_addr[*] core_ls_wstrb[*] core_ls_wdata[*]
                 core_ls_rvalid core_ls_rdata[*]} {
  lappend north_pins {*}[bus_bits $pattern]
}
if {[llength $south_pins] + [llength $north_pins] != [llength [get_ports *]]} {
  error "pin lists miss ports: [llength $south_pins] + [llength $north_pins] of [llength [get_ports *]]"
}
place_edge south $south_pins $pin_pitch_south
place_edge north $north_pins $pin_pitch_north

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

# Rows within the halo of a macro are cut. ASAP7 needs a tap within 30 um
# along each row, so the columns are kept wider than 14 um plus halos.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

replace_scan_flops scan_en

report_design_area > $out_dir/reports/floorplan_area.txt
write_db $out_dir/2_floorplan.odb
