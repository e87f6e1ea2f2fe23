# Floorplan

set build $::env(IFD_BUILD)
read_db $build/1_synth.odb
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sum the area of the cells whose names match a pattern
proc unit_area {block pattern} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set area [expr {$area + [master_area $inst]}]
    }
  }
  return $area
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Derive the outline
# The die is exactly 2:1 and the core sits a fixed margin inside it, so the
# core width is twice its height plus two margins. Its height is a whole
# number of row pairs, to keep the followpins symmetric.
set utilization 0.52
set margin 2.16
set row_pair 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-2 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width [expr {2 * $core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Find the SRAMs by master and unit
proc find_macros {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set spg [find_macros $block fakeram_256x128 {^u_spectrogram/}]
set cyc [find_macros $block fakeram_256x128 {^g_lane\\?\[\d+\\?\]\.u_lane/}]
set hist [find_macros $block fakeram7_256x256 {^u_history/}]
set mat [find_macros $block fakeram7_64x256 {^u_correlation/}]
if {[llength $spg] != 1 || [llength $hist] != 1 || [llength $mat] != 2} {
  error "expected one SPG, one HIST and two MAT macros"
}
if {[llength $cyc] < 1 || [llength $cyc] > 2} {
  error "[llength $cyc] lane SRAMs: this floorplan holds one or two"
}
set lane_count [llength $cyc]

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Size the lane fence
# The region must hold the register file and the lanes at 70% after scan
# flops (up to 13%) and repair (up to 24%) have grown them by 1.13 x 1.24.
set fence_pattern {^(u_regfile|g_lane\\?\[\d+\\?\]\.u_lane)/}
set fence_cells [unit_area $block $fence_pattern]
set fence_growth 1.4
set fence_density 0.70
set fence_height [height_of [lindex $cyc 0]]
set fence_width [expr {$fence_cells * $fence_growth / $fence_density / $fence_height}]
set fence_width [expr {ceil($fence_width / 0.054) * 0.054}]
set fence_gap 5.0
puts [format "Lane fence %.1f x %.1f um for %.1f um2 of cells" $fence_width $fence_height $fence_cells]

# Share the remaining width of the north row
# The channel in front of SPG serves the spectrogram, the one between HIST
# and the MAT stack the correlation unit. Each gets the spare width in
# proportion to its unit's area, and at least 12 um per pin edge it faces.
set channel 12.0
set spg_width [width_of $spg]
set cyc_width [width_of [lindex $cyc 0]]
set hist_width [width_of $hist]
set mat_width [width_of [lindex $mat 0]]
set fixed [expr {$spg_width + $lane_count * $cyc_width + $hist_width + $mat_width \
  + $fence_width + 2 * $fence_gap}]
set spare [expr {$core_width - $fixed}]
set spectrogram_cells [unit_area $block {^u_spectrogram/}]
set correlation_cells [unit_area $block {^u_correlation/}]
set spg_channel [expr {$spare * $spectrogram_cells / ($spectrogram_cells + $correlation_cells)}]
set spg_channel [expr {floor($spg_channel / 0.054) * 0.054}]
set mat_channel [expr {$spare - $spg_channel}]
puts [format "Channels: SPG %.1f um, HIST to MAT %.1f um" $spg_channel $mat_channel]
if {$spg_channel < $channel || $mat_channel < 2 * $channel} {
  error "the north row leaves less than 12 um in front of a pin edge"
}

# Place the north row, top edges on the last full row
proc place_sram {inst x orientation} {
  global core_bottom core_top
  set y [expr {$core_bottom + floor(($core_top - $core_bottom - [height_of $inst]) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return $y
}

set x $core_left
place_sram $spg $x MY
set x [expr {$x + $spg_width + $spg_channel}]
set fence_bottom [place_sram [lindex $cyc 0] $x MY]
set fence_top [expr {$fence_bottom + $fence_height}]
set fence_left [expr {$x + $cyc_width + $fence_gap}]
set fence_right [expr {$fence_left + $fence_width}]
set x [expr {$fence_right + $fence_gap}]
if {$lane_count == 2} {
  place_sram [lindex $cyc 1] $x R0
  set x [expr {$x + $cyc_width}]
}
place_sram $hist $x MY

# Stack MAT0 and MAT1 on the east edge
# MAT0's lowest pin (rd_out[0] on M4) sits 48 nm above its bottom edge, and
# the M4 obstruction under it is wide metal, which needs 72 nm. MAT1 is
# therefore placed one M4 pitch lower, which keeps its pins on the tracks.
set x [expr {$core_right - $mat_width}]
set y [place_sram [lindex $mat 0] $x R0]
set y [expr {$y - [height_of [lindex $mat 1]] - 0.048}]
place_macro -macro_name [[lindex $mat 1] getName] -location [list $x $y] -orientation R0

# Fence the register file and the lanes
set region [odb::dbRegion_create $block lane_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $fence_left $fence_bottom $fence_right $fence_top] {
  ord::microns_to_dbu $value
}]
set group [odb::dbGroup_create $region lane_fence]
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp $fence_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Lane fence holds $members cells"

# Keep the south strip for port registers and buffers
# A 30% ceiling leaves room for the 229 port registers, the skid buffer and
# the evt_tready tree, and keeps other logic out of the strip under the pins.
set strip_depth 10.0
set strip_density 30
create_blockage -region [list $core_left $core_bottom $core_right [expr {$core_bottom + $strip_depth}]] \
  -max_density $strip_density

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Place the pins
# South pins run west to east over the whole core width. West pins run north
# to south in the band between the south strip and the SPG halo.
set pin_order {}
set file [open flow/pin_order.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+(south|west)\s+(\d+)$} $line -> pin edge position]} {
    dict lappend pin_order $edge [list $position $pin]
  }
}
close $file
set south [lmap entry [lsort -integer -index 0 [dict get $pin_order south]] {lindex $entry 1}]
set west [lmap entry [lsort -integer -index 0 [dict get $pin_order west]] {lindex $entry 1}]

# Put each pin on a track of its layer (offset 0.012, pitch 0.048 on M4 and M5)
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Keep the one-lane block's pin positions on ifd2
# The DFE abuts both blocks alike, so ifd2 places its pins in the one-lane
# frame: the south pins over that block's 257.04 um core, centred in its
# 261.36 um die, and the west pins in its band up to 42.304 um. The frame
# fits inside ifd2's larger die.
if {$::env(IFD_DESIGN) eq "ifd2"} {
  set frame_die_width 261.36
  set frame_core_width 257.04
  set band_top 42.304
} else {
  set frame_die_width $die_width
  set frame_core_width $core_width
  set band_top [expr {[um [[$spg getBBox] yMin]] - 2}]
}

set pitch [expr {floor($frame_core_width / [llength $south] / 0.048) * 0.048}]
set x [on_track [expr {($frame_die_width - $pitch * ([llength $south] - 1)) / 2}]]
foreach pin $south {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.25] -pin_size {0.024 0.5}
  set x [expr {$x + $pitch}]
}

set band_bottom [expr {$core_bottom + $strip_depth + 2}]
set pitch [expr {floor(($band_top - $band_bottom) / [llength $west] / 0.048) * 0.048}]
set y [on_track [expr {$band_top - ($band_top - $band_bottom - $pitch * ([llength $west] - 1)) / 2}]]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0.25 $y] -pin_size {0.5 0.024}
  set y [expr {$y - $pitch}]
}

# Build the power grid
# M1 and M2 follow the rows, M5 and M6 run at half the stock pitch, M7
# collects them every 12.5 um and M8 and M9 carry the chip's straps at its
# 50 um feed pitch, with the block's supply pins on M9. The V6 and V8 cut
# pitches keep the via arrays inside the deck's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAM supply pins on M4 to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram7_256x256 fakeram7_64x256}
add_pdn_connect -grid sram -layers {M4 M5}

# Straps that only graze an SRAM or the core edge get no via there. That is
# expected, and the grid check below proves every supply pin connected.
suppress_message PDN 110
suppress_message PDN 195
pdngen

source flow/scripts/floorplan_checks.tcl

# Write the floorplan for placement
write_def $build/2_floorplan.def
write_db $build/2_floorplan.odb
puts "Wrote $build/2_floorplan.odb"
