# Accumulator adder paths after placement

source flow/scripts/libraries.tcl
set build $::env(IFD_BUILD)
set output $::env(IFD_OUT)
file mkdir $output

# Read the placed design as placement left it
read_corner_libraries {slow fast}
read_db $build/3_place.odb
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
puts [format "Adder paths: setup WNS %.1f ps, TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Match the registers behind each adder
# Each entry gives the flop name pattern and the bits that hold the sum,
# since the peak fields and the held even word share the same registers.
set units {
  u_spectrogram {
    {^u_spectrogram/g_entry\\\[\d\\\]\.(even|odd)_half\\\[(\d+)\\\]} 0 39
    {^u_spectrogram/result_sum\\\[(\d+)\\\]} 0 39
  }
  g_lane\[0\].u_lane {
    {^g_lane\\\[0\\\]\.u_lane/even_word\\\[(\d+)\\\]} 0 63
    {^g_lane\\\[0\\\]\.u_lane/g_queue\\\[\d\\\]\.slot_word\\\[(\d+)\\\]} 64 127
    {^g_lane\\\[0\\\]\.u_lane/cyc_(re|im)\\\[(\d+)\\\]} 0 31
  }
  u_correlation {
    {^u_correlation/g_part\\\[\d+\\\]\.term\\\[(\d+)\\\]} 0 31
  }
}

set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  dict for {unit patterns} $units {
    foreach {pattern low high} $patterns {
      set match [regexp -inline $pattern $name]
      if {[llength $match] && [lindex $match end] >= $low && [lindex $match end] <= $high} {
        dict lappend registers $unit $name
      }
    }
  }
}

# Report the worst path into each set and count its stages
set summary [open $output/adder_paths.txt w]
puts $summary [format "%-18s %9s %8s %6s %7s  %s" unit registers slack_ps stages buffers "start -> end"]
dict for {unit names} $registers {
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name/D]
  }
  set path_end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]

  # Count the cells between the launch and capture flops
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {![llength $cells] || [lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  set cells [lrange $cells 1 end-1]
  set buffers 0
  foreach cell $cells {
    if {[regexp {^(BUF|INV|HB)} [get_property [get_property $cell liberty_cell] name]]} {
      incr buffers
    }
  }

  set line [format "%-18s %9d %8.1f %6d %7d  %s -> %s" $unit [llength $pins] \
    [get_property $path_end slack] [llength $cells] $buffers $start $end]
  puts "Adder paths: $line"
  puts $summary $line

  set file $output/adder_path_[string map {\[ _ \] _ . _} $unit].rpt
  report_checks -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $file
}
close $summary
