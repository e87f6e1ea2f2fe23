# Shared stage procedures

# Print a step's result and keep it in the stage's step report
proc step_report {text} {
  puts $text
  set file [open $::step_file a]
  puts $file $text
  close $file
}

proc report_slack {stage} {
  step_report [format "%-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Find the south strip's partial blockage
# The floorplan makes it the block's first blockage.
proc find_strip {} {
  global strip_rect strip_density
  set strip [lindex [[ord::get_db_block] getBlockages] 0]
  set strip_box [$strip getBBox]
  set strip_rect [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]
  set strip_density [$strip getMaxDensity]
}

# Take the south strip's partial blockage out, or put it back
# The placers misread it in two ways. The global placer charges it against
# the lane fence's capacity too (GPL-0301 at 124%), and the detailed placer
# takes it for a hard blockage, clears the strip of the port registers and
# then fails its own check on the taps there (DPL-0004). Global placement
# therefore runs with stand-in cells, and detailed placement with the
# blockage made soft.
proc set_strip {kind} {
  global strip_rect strip_density
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $strip_rect} {
      odb::dbBlockage_destroy $blockage
    }
  }
  if {$kind eq "none"} {
    return
  }
  set blockage [odb::dbBlockage_create $block {*}$strip_rect]
  $blockage setMaxDensity $strip_density
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

# Legalize after a placement change
# optimize_mirroring is left out: in two runs of one commit at eight
# threads it turned two hold buffers of the clock-tree stage differently
# (R180 against MX, MY against R0) from byte-equal placement databases,
# and the runs then parted at every later stage. Without it the flows'
# databases can repeat, at about 2% more wire length at the step.
proc legalize {} {
  step_report [join_lane_fence]
  set_strip soft
  detailed_placement
  set_strip partial
}

# Find the registers of a port, through its buffers and inverters
proc port_registers {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      return [list [$driver getInst]]
    }
    return {}
  }
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Name the unit of a pin, for the path lists
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_\w+|g_lane\\?\[\d+\\?\]\.u_lane)/} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  return top
}

# List the worst paths by unit
proc write_path_list {file_name count} {
  set file [open $file_name w]
  puts $file [format "%-9s %-14s %-14s %s" slack_ps start_unit end_unit "start -> end"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $file [format "%-9.1f %-14s %-14s %s -> %s" [get_property $path_end slack] \
      [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
  }
  close $file
}

# Count cells and their area by flavour
proc report_flavours {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  step_report [format "Cells: %d, %.0f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
}

# Check the placement with the south strip's blockage made soft
proc check_legal {stage} {
  set_strip soft
  check_placement -verbose -report_file_name $::reports/${stage}_check.rpt
  set_strip partial
  step_report "Placement: legal"
}

# Write a stage's timing report, its worst paths and its cell counts
proc report_stage {stage} {
  set file $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  write_path_list $::reports/${stage}_paths.txt 10
  report_flavours
}
