# Read-back of the hand-off views

source flow/scripts/libraries.tcl
set build $::env(IFD_BUILD)
set corner $::env(IFD_CORNER)
set part $::env(IFD_PART)
set design [expr {[info exists ::env(IFD_DESIGN)] ? $::env(IFD_DESIGN) : "ifd"}]
if {$design ni {ifd ifd2}} {
  error "IFD_DESIGN must be ifd or ifd2, not '$design'"
}
set views [expr {[info exists ::env(IFD_VIEWS)] ? $::env(IFD_VIEWS) : "$build/views"}]
set work $build/readback
file mkdir $work
set block_figures $work/block_$corner.tcl

# Define the port groups
# Each group lists its ports, the clock that times them, and the budget
# that the functional SDC gives them outside the block, in ps.
set groups {
  bin_in {direction input clock clk budget 355
          ports {bin_tdata[*] bin_tvalid bin_tlast}}
  event_in {direction input clock clk budget 400
            ports {evt_tready}}
  event_out {direction output clock clk budget 400
             ports {evt_tdata[*] evt_tvalid evt_tlast}}
  apb_in {direction input clock pclk budget 2500
          ports {paddr[*] psel penable pwrite pwdata[*]}}
  apb_out {direction output clock pclk budget 2500
           ports {prdata[*] pready pslverr}}
  scan_in {direction input clock {clk pclk} budget 100
           ports {scan_in[*]}}
  scan_out {direction output clock clk budget 100
            ports {scan_out[*]}}
}

set failures {}
proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Find the worst slack of paths from or to the ports, in ps, or "" with none
proc worst_slack {ports direction delay_type} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay_type \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [ps [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the hand-off SDC and its reference pins
# The port delays count from the clock arrival at one register of each
# clock, the one nearest the mean arrival, which write_sdc names.
proc sdc_commands {path} {
  if {![file readable $path]} {
    error "hand-off SDC $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
  }
  return $commands
}

proc reference_pins {commands} {
  set found {}
  foreach command $commands {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
          $command -> clock pin]} {
      dict set found $pin $clock
    }
  }
  return $found
}

set handoff_sdc [sdc_commands $views/${design}_func.sdc]

# Run the block part
if {$part eq "block"} {
  file delete $block_figures

  # Time the block itself from the final database, as sign-off does
  puts "Timing the block itself at $corner"
  read_corner_libraries [list $corner]
  read_db $build/6_final.odb
  set top [[ord::get_db_block] getName]
  if {$top ne $design} {
    error "$build/6_final.odb holds $top, not $design"
  }
  read_spef $::env(IFD_SPEF)/[dict get {slow SS fast FF} $corner].spef
  set ::clock_tree_built 1
  read_sdc constraints/ifd_func.sdc

  # Measure the group slacks
  set figures {}
  dict for {name group} $groups {
    set ports [get_ports [dict get $group ports]]
    set direction [dict get $group direction]
    foreach delay_type {max min} {
      set slack [worst_slack $ports $direction $delay_type]
      if {$slack eq ""} {
        fail "block: no $delay_type path for group $name"
        continue
      }
      dict set figures group $name $delay_type $slack
    }
    if {[dict exists $figures group $name max] && [dict exists $figures group $name min]} {
      puts [format "Block %-10s setup %9.1f ps, hold %7.1f ps" $name \
        [dict get $figures group $name max] [dict get $figures group $name min]]
    }
  }

  # Measure the clock arrival at the reference pins and the mean arrival
  dict for {pin clock} [reference_pins $handoff_sdc] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach delay_type {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay_type]
      if {$path eq "NULL"} {
        fail "block: no clock arrival at reference pin $pin"
        continue
      }
      dict set figures reference $pin $delay_type [ps [$path arrival]]
    }
  }
  foreach clock {clk pclk} {
    dict set figures mean $clock [mean_clock_arrival $clock]
  }

  # Keep the figures only if every group was timed
  if {[llength $failures]} {
    puts "READBACK FAIL at $corner: [llength $failures] problems in the block part"
    exit 1
  }
  set file [open $block_figures w]
  puts $file [list set block_figures $figures]
  close $file
  puts "Wrote the block's own $corner figures to $block_figures"
  exit
}

if {$part ne "views"} {
  error "IFD_PART must be block or views, not '$part'"
}

# Run the views part
if {![file readable $block_figures]} {
  error "$block_figures is missing: run the block part first"
}
source $block_figures

# Read the views as the chip would
puts "Reading the views in $views at $corner"
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $views/$design.lef

# Read the one-lane abstract for the pin comparison
# ifd2 must keep the signal pins of release 1.0, so that the neighbour's
# abutment is unchanged.
set reference_lef views/ifd.lef
if {$design ne "ifd"} {
  if {![file readable $reference_lef]} {
    error "the one-lane abstract $reference_lef is missing"
  }
  read_lef $reference_lef
}
foreach library [orfs_variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]] {
  read_liberty $library
}
read_liberty $views/${design}_$corner.lib
read_verilog tests/readback/${design}_wrapper.v
link_design ${design}_wrapper

# Read the pin order
proc read_pin_order {path} {
  set order {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(north|south|east|west)\s+(\d+)$} $line -> pin edge position]} {
      error "unparsed line in $path: $line"
    }
    dict set order $pin [list $edge $position]
  }
  close $file
  return $order
}

set pin_order [read_pin_order flow/pin_order.txt]
if {![file exists $views/pin_order.txt]} {
  fail "pin order file missing from the views"
} elseif {[read_pin_order $views/pin_order.txt] ne $pin_order} {
  fail "the pin order file of the views differs from flow/pin_order.txt"
}

# Check each pin's edge in the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract defines no $design"
}
set width [$master getWidth]
set height [$master getHeight]
set placed {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [$mterm getBBox]
  set edges {}
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[llength $edges] != 1} {
    fail "pin $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
    continue
  }
  set edge [lindex $edges 0]
  set center [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict set placed $name [list $edge $center]
}
dict for {pin entry} $pin_order {
  if {![dict exists $placed $pin]} {
    fail "pin $pin of the pin order is missing from the abstract"
  } elseif {[lindex [dict get $placed $pin] 0] ne [lindex $entry 0]} {
    fail "pin $pin is on the [lindex [dict get $placed $pin] 0] edge, not the [lindex $entry 0] edge"
  }
}
dict for {pin entry} $placed {
  if {![dict exists $pin_order $pin]} {
    fail "pin $pin of the abstract is not in the pin order"
  }
}

# Check the order along each edge
# South runs from the west end, west from the north end.
foreach {edge descending} {south 0 west 1} {
  set wanted {}
  set found {}
  dict for {pin entry} $pin_order {
    if {[lindex $entry 0] eq $edge} { lappend wanted [list $pin [lindex $entry 1]] }
  }
  dict for {pin entry} $placed {
    if {[lindex $entry 0] eq $edge} { lappend found [list $pin [lindex $entry 1]] }
  }
  set wanted [lmap item [lsort -integer -index 1 $wanted] {lindex $item 0}]
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set found [lmap item [lsort -integer $order -index 1 $found] {lindex $item 0}]
  set misplaced 0
  foreach want $wanted have $found {
    if {$want ne $have} {
      fail "$edge edge: $have stands where the pin order puts $want"
      incr misplaced
      if {$misplaced >= 5} break
    }
  }
  puts "Pin order, $edge edge: [llength $found] pins, [expr {$misplaced ? "out of order" : "in order"}]"
}

# Compare every pin shape with the one-lane abstract
# Each signal pin must have exactly the layers and rectangles of its
# namesake in release 1.0. The table lists them all in um.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

proc format_shapes {boxes} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set words {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    lappend words [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value [list $x0 $y0 $x1 $y1] \
      {expr {double($value) / $units}}]]
  }
  return [expr {[llength $words] ? [join $words ", "] : "none"}]
}

if {$design ne "ifd"} {
  set reference_master [[ord::get_db] findMaster ifd]
  if {$reference_master eq "NULL"} {
    error "$reference_lef defines no ifd"
  }
  set reference [pin_shapes $reference_master]
  set derived [pin_shapes $master]
  set pins [lsort -dictionary -unique [concat [dict keys $reference] [dict keys $derived]]]
  if {![llength $pins]} {
    error "no signal pins to compare with $reference_lef"
  }
  set table [open $work/pin_positions_$corner.txt w]
  puts $table [format "%-16s %-6s %-9s %s" pin edge result "$design shapes (ifd shapes if they differ)"]
  set moved 0
  foreach pin $pins {
    set edge [expr {[dict exists $pin_order $pin] ? [lindex [dict get $pin_order $pin] 0] : "none"}]
    set have [expr {[dict exists $derived $pin] ? [dict get $derived $pin] : {}}]
    set want [expr {[dict exists $reference $pin] ? [dict get $reference $pin] : {}}]
    if {$have eq $want} {
      puts $table [format "%-16s %-6s %-9s %s" $pin $edge same [format_shapes $have]]
      continue
    }
    incr moved
    puts $table [format "%-16s %-6s %-9s %s (ifd %s)" $pin $edge differs [format_shapes $have] [format_shapes $want]]
    if {$moved <= 5} {
      fail "pin $pin is at [format_shapes $have], not at [format_shapes $want] as in $reference_lef"
    }
  }
  close $table
  if {$moved > 5} {
    fail "[expr {$moved - 5}] more pins differ from $reference_lef"
  }
  puts "Pin shapes against $reference_lef: [llength $pins] pins, $moved differ, listed in $work/pin_positions_$corner.txt"
}

# Check the arcs of the timing model
# Every input of a group needs a setup and a hold arc, and every output a
# clock-to-output arc, from its own clock.
set library_cell [get_lib_cells ${design}_$corner/$design]
if {$library_cell eq ""} {
  error "the timing model ${design}_$corner defines no $design"
}
set arcs {}
foreach arc_set [$library_cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} continue
  dict set arcs [[$arc_set to] name] [[$arc_set from] name] [$arc_set role] 1
}
set missing 0
dict for {name group} $groups {
  set roles [expr {[dict get $group direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  foreach port [get_ports [dict get $group ports]] {
    set port_name [get_full_name $port]
    foreach role $roles {
      set found 0
      foreach clock [dict get $group clock] {
        if {[dict exists $arcs $port_name $clock $role]} { set found 1 }
      }
      if {!$found} {
        fail "arc missing: $role of $port_name from [join [dict get $group clock] { or }]"
        incr missing
      }
    }
  }
}
puts "Timing model arcs: $missing missing"

# Read the hand-off SDC on the wrapper
# Every command names ports and clocks only, except the reference pins of
# the port delays, the crossing exceptions and the SRAM derates. A port
# delay becomes one from the clock port, shifted by the reference register's
# clock arrival that the block part measured. The exceptions and the SRAM
# derates are left out, because the model holds neither the registers nor
# the SRAMs. The global derates stay, as the chip applies its own to the
# model's arcs, which write_timing_model writes without any derate.
set skipped 0
set sdc_budgets {}
foreach command $handoff_sdc {
  set verb [lindex [split $command] 0]
  switch -- $verb {
    current_design {
      incr skipped
    }
    set_timing_derate {
      if {[string first {[get_lib_cells} $command] < 0} {
        eval $command
      } else {
        incr skipped
      }
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path {
      if {[string first {[get_pins} $command] < 0} {
        eval $command
      } else {
        incr skipped
      }
    }
    set_input_delay -
    set_output_delay {
      if {[regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $command -> verb delay head pin tail]} {
        set delay_type [expr {[string match "* -min *" " $head "] ? "min" : "max"}]
        if {![dict exists $block_figures reference $pin $delay_type]} {
          error "no clock arrival measured for reference pin $pin"
        }
        set arrival [dict get $block_figures reference $pin $delay_type]
        if {$delay_type eq "max" && [regexp {\[get_ports \{([^\}]+)\}\]} $tail -> port]} {
          dict set sdc_budgets $port [expr {round($delay)}]
        }
        set shift [expr {$verb eq "set_input_delay" ? $arrival : -$arrival}]
        eval [list $verb [expr {$delay + $shift}]] $head $tail
      } else {
        eval $command
      }
    }
    create_clock -
    set_clock_uncertainty -
    set_propagated_clock -
    set_case_analysis -
    set_driving_cell -
    set_load -
    set_input_transition {
      if {[string first {[get_pins} $command] >= 0} {
        error "unexpected pin inside the block in: [string range $command 0 120]"
      }
      eval $command
    }
    default {
      error "unparsed SDC command: [string range $command 0 120]"
    }
  }
}
puts "Read [llength $handoff_sdc] SDC commands, left out $skipped"

# Check the budgets that the SDC gives each group
dict for {name group} $groups {
  foreach port [get_ports [dict get $group ports]] {
    set port_name [get_full_name $port]
    if {![dict exists $sdc_budgets $port_name]} {
      fail "the hand-off SDC gives $port_name no budget"
    } elseif {[dict get $sdc_budgets $port_name] != [dict get $group budget]} {
      fail "the hand-off SDC gives $port_name [dict get $sdc_budgets $port_name] ps, not [dict get $group budget] ps"
    }
  }
}

# Time each group on the views and compare with the block
set table {}
dict for {name group} $groups {
  set ports [get_ports [dict get $group ports]]
  set direction [dict get $group direction]
  set row [list $name [dict get $group budget]]
  foreach delay_type {max min} {
    set slack [worst_slack $ports $direction $delay_type]
    set block [dict get $block_figures group $name $delay_type]
    if {$slack eq ""} {
      fail "views: no [dict get {max setup min hold} $delay_type] path for group $name"
      lappend row - $block -
      continue
    }
    if {$slack < 0} {
      fail "group $name misses its budget: [dict get {max setup min hold} $delay_type] slack [format %.1f $slack] ps"
    }
    lappend row $slack $block [expr {$slack - $block}]
  }
  lappend table $row
}

puts ""
puts "Port groups at $corner, slack in ps (views, block itself, difference)"
puts [format "%-10s %7s  %9s %9s %7s  %9s %9s %7s" group budget \
  "setup" "block" "diff" "hold" "block" "diff"]
foreach row $table {
  set cells [list [lindex $row 0] [lindex $row 1]]
  foreach value [lrange $row 2 end] {
    lappend cells [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
  }
  puts [format "%-10s %7s  %9s %9s %7s  %9s %9s %7s" {*}$cells]
}
puts "Mean clock arrival in the block: clk [format %.1f [dict get $block_figures mean clk]] ps, pclk [format %.1f [dict get $block_figures mean pclk]] ps"

if {[llength $failures]} {
  puts "READBACK FAIL at $corner: [llength $failures] problems"
  exit 1
}
puts "READBACK PASS at $corner"
