# Clock, slew and setup ECO in the functional mode

# Trace a clock net back to the gate or port at the head of its branch
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock a register from a leaf buffer of its own beside it, driven from a net
proc own_leaf {inst driver_net} {
  global block leaf_master eco_buffers
  set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_[incr eco_buffers]]
  set net [odb::dbNet_create $block eco_clknet_$eco_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

proc micron_distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Collect the clk leaves with their root and the mean arrival of their sinks
# Arrivals are the port budgets' own measure from the SDC's helper, the
# midpoint of the early and late latency at the slow corner.
set register_arrivals [dict create]
set leaf_arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [expr {1e12 * [dict get $corners slow]}]
  dict set register_arrivals [$iterm getInst] $arrival
  dict lappend leaf_arrivals [$iterm getNet] $arrival
}
set leaves [dict create]
dict for {net arrivals} $leaf_arrivals {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  dict set leaves $net [list [$driver getInst] [clock_root $net] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Move late port registers to a nearby leaf
# The tree builder can cluster a port register with sinks 100 um away, so
# that a long leaf wire makes it late against the mean arrival that the port
# budgets count from, and its clock pin slow. Such a register moves to the
# nearest leaf of the same branch whose sinks arrive close to the mean, if
# one lies within 40 um. A register with a slow clock pin and no leaf near
# gets a leaf buffer of its own beside it, if the 45 ps of arrival that
# this cost on main-3 keep it inside the window.
set mean [mean_clock_arrival clk slow]
set clock_slew_limit 55.0
set clock_slews [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_slews [[sta::sta_to_db_pin $pin] getInst] [get_property $pin slew_max]
}
set limit [expr {0.05 * 888.889}]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# Number this pass's own buffers after those of an earlier pass
set eco_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_clkbuf_([0-9]+)$} [$inst getName] -> number] && $number > $eco_buffers} {
    set eco_buffers $number
  }
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk pclk}} {
    lappend port_registers {*}[port_registers $bterm]
  }
}
# Judge every clk register on a port path, through any logic, as the clock
# report and sign-off's clocks check do. In run one-2 the register of
# skid_valid, which evt_tready reaches through a gate, ended 46.6 ps from
# the mean (clock report on the final database), while the ECO, judging only
# the registers that ports reach through buffers, had not looked at it.
source flow/scripts/port_paths.tcl
foreach name [dict keys [port_path_registers clk {rst_n presetn}]] {
  lappend port_registers [$block findInst $name]
}
# In the order of their names, which is the same in every session
set by_name [dict create]
foreach inst $port_registers {
  dict set by_name [$inst getName] $inst
}
set port_registers [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
set worst 0.0
foreach inst $port_registers {
  if {[dict exists $register_arrivals $inst]} {
    set worst [expr {max($worst, abs([dict get $register_arrivals $inst] - $mean))}]
  }
}
step_report [format "Port registers: %d, worst %.1f ps from the mean of %.1f ps (limit %.1f ps)" \
  [llength $port_registers] $worst $mean $limit]

# Judge the clocks and slews against their bars
# The data slew bar is 320 ps. Clock pins must switch within 60 ps at the
# typical corner, which is 66.7 ps at the slow corner on these leaves. The
# SRAM clock pins, whose ICGx4 drivers can't be made stronger, read about
# 62 ps there.
set slowest_clock_pin [tcl::mathfunc::max 0.0 {*}[dict values $clock_slews]]
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -digits 1 > $reports/${stage}_slew_bars.rpt
set slew_violators [regexp -all -line {\(VIOLATED\)} [exec cat $reports/${stage}_slew_bars.rpt]]
step_report [format "Bars: setup %.1f ps, hold %.1f ps, port registers %.1f ps, clock pins %.1f ps, %d slew violators" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $worst \
  $slowest_clock_pin $slew_violators]
if {$routes_kept && $worst < $limit && $slowest_clock_pin < 60.0 / 0.9 && !$slew_violators} {
  return
}
set routes_kept 0
foreach inst $port_registers {
  if {![dict exists $register_arrivals $inst]} {
    continue
  }
  set offset [expr {[dict get $register_arrivals $inst] - $mean}]
  set slew [dict get $clock_slews $inst]
  if {abs($offset) < 0.85 * $limit && $slew < $clock_slew_limit} {
    continue
  }
  set old_net [[$inst findITerm CLK] getNet]
  set root [clock_root $old_net]
  set best {}
  set nearest {}
  dict for {net leaf} $leaves {
    lassign $leaf buffer leaf_root arrival sinks
    if {$net eq $old_net || $leaf_root ne $root} {
      continue
    }
    set distance [micron_distance $buffer $inst]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $sinks [expr {$arrival - $mean}] [$net getName]]
    }
    if {$sinks <= 40 && abs($arrival - $mean) <= 0.5 * $limit && $distance < 40.0
        && ($best eq {} || $distance < [lindex $best 1])} {
      set best [list $net $distance $arrival]
    }
  }
  # Move a late register's own buffer halfway to its trunk driver
  # A buffer of its own that an earlier pass placed beside the register
  # hangs on the trunk net's long wire to it, whose delay grows with the
  # square of its length and whose slow edge then slows the buffer too. In
  # run one-2, evt_tvalid's own buffer sat 125 um from its trunk driver,
  # whose edge reached it in 34.7 ps at a slew of 108.6 ps, and the register
  # stayed 44.9 ps late. Halfway, each of the two wires takes about a
  # quarter of that delay, so the prediction takes half of it off. Driving
  # the buffer from the net one level up instead (run one-2's second pass,
  # commit 94388e8) put the whole wire on the buffer's output: the register
  # came to +33 ps, but its clock pin switched in 118 ps.
  set leaf_driver [driver_of $old_net]
  if {$best eq {} && $offset >= 0.85 * $limit && $leaf_driver ne "NULL"
      && [regexp {^eco_clkbuf_[0-9]+$} [[$leaf_driver getInst] getName]]} {
    set leaf_buffer [$leaf_driver getInst]
    set trunk_net [[$leaf_buffer findITerm A] getNet]
    set trunk_driver [driver_of $trunk_net]
    if {$trunk_driver ne "NULL"} {
      set trunk_inst [$trunk_driver getInst]
      set wire [expr {[get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]
                      - [get_property [get_pins [$trunk_inst getName]/[[$trunk_driver getMTerm] getName]] arrival_max_rise]}]
      set predicted [expr {$offset - 0.5 * $wire}]
      if {abs($predicted) < 0.85 * $limit} {
        lassign [$trunk_inst getLocation] xt yt
        lassign [$inst getLocation] xr yr
        $leaf_buffer setLocation [expr {($xt + $xr) / 2}] [expr {($yt + $yr) / 2}]
        $leaf_buffer setPlacementStatus PLACED
        step_report [format "Port register %s %+.1f ps from the mean on its own %s, %.1f ps of trunk wire before it, moved halfway to %s, about %+.1f ps" \
          [$inst getName] $offset [$leaf_buffer getName] $wire [$trunk_inst getName] $predicted]
        continue
      }
    }
  }
  # Give a late register with no leaf near a buffer of its own on the trunk
  # The long wire of its leaf makes it late. A buffer beside it, driven from
  # the net that feeds its leaf buffer, skips that wire for one buffer stage
  # of its own, which cost about 45 ps on main-3.
  if {$best eq {} && $offset >= 0.85 * $limit && $leaf_driver ne "NULL" && [is_buffer [$leaf_driver getInst]]} {
    set leaf_buffer [$leaf_driver getInst]
    set skipped [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                       - [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]}]
    set predicted [expr {$offset - $skipped + 45.0}]
    if {abs($predicted) < 0.85 * $limit} {
      set trunk_net [[$leaf_buffer findITerm A] getNet]
      own_leaf $inst $trunk_net
      step_report [format "Port register %s %+.1f ps from the mean, no leaf near (nearest %s), given its own %s on %s, about %+.1f ps" \
        [$inst getName] $offset $nearest [$leaf_master getName] [$trunk_net getName] $predicted]
      continue
    }
  }
  if {$best eq {} && $slew >= $clock_slew_limit && $offset + 45.0 < $limit} {
    own_leaf $inst $old_net
    step_report [format "Port register %s %+.1f ps from the mean, clock slew %.1f ps, no leaf near (nearest %s), given its own %s" \
      [$inst getName] $offset $slew $nearest [$leaf_master getName]]
    continue
  }
  if {$best eq {}} {
    step_report [format "Port register %s %+.1f ps from the mean, clock slew %.1f ps, no leaf found (nearest %s)" \
      [$inst getName] $offset $slew $nearest]
    continue
  }
  lassign $best net distance arrival
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  step_report [format "Port register %s %+.1f ps from the mean, clock slew %.1f ps, moved from %s to %s (%.1f um, sinks %+.1f ps)" \
    [$inst getName] $offset $slew [$old_net getName] [$net getName] $distance [expr {$arrival - $mean}]]
}

# Upsize the drivers of slow clock pins
# Clock pins must switch within 60 ps at the typical corner. On these
# wire-bound leaves the typical figure is about 90% of the slow one, so a
# leaf whose pins pass 55 ps at the slow corner gets a stronger driver.
set stronger {BUF BUFx16f_ASAP7_75t_L ICG ICGx4_ASAP7_75t_L}
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$slew > $clock_slew_limit && (![dict exists $slow_nets $net] || $slew > [dict get $slow_nets $net])} {
    dict set slow_nets $net $slew
  }
}
dict for {net slew} $slow_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]

  # Move a driver that sits away from its sinks to their median
  # A trunk driver stays: its sinks are leaf buffers spread over the
  # branch, and moving it shifts every leaf below it. In main-7's first
  # pass the trunk driver of evt_tvalid's register moved 24 um to such a
  # median, and the register's clock pin read 158 ps after the reroute.
  set xs {}
  set ys {}
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[is_buffer [$iterm getInst]]} {
        set trunk 1
      }
    }
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {!$trunk && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] && $distance > 10.0} {
    $inst setLocation $x $y
    step_report [format "Clock net %s: driver %s moved %.1f um to the median of its sinks" \
      [$net getName] [$inst getName] $distance]
  }

  set master [[$inst getMaster] getName]
  set family [regsub {x.*} $master {}]
  if {![dict exists $stronger $family] || ![regexp {x(\d+)} $master -> drive]
      || $drive >= [regexp -inline {\d+} [regsub {^[A-Z]+x} [dict get $stronger $family] {}]]} {
    step_report [format "Clock net %s: pins at %.1f ps, driver %s left as it is" [$net getName] $slew $master]
    continue
  }
  replace_cell [get_cells [$inst getName]] [dict get $stronger $family]
  step_report [format "Clock net %s: pins at %.1f ps, driver %s from %s to %s" \
    [$net getName] $slew [$inst getName] $master [dict get $stronger $family]]
}

# Repair slew, setup and hold on the extracted wires
# The margins cover the new routes of the changed nets and of their
# neighbours, and the hold margin keeps the 6 ps that flat timing at the
# chip may take. Hold repair runs last and may not take setup slack below
# the setup margin.
# Upsize the drivers of slow nets
# repair_design here would buffer with new nets that have no wire in this
# session (EST-0027). In the first trial it left a 100-load net 13 ps over
# the limit at FF, so slow nets only get stronger drivers, whose wires are
# already extracted.
set_max_transition 290 [current_design]
report_check_types -max_slew -violators -digits 1 > $reports/${stage}_slew_before.rpt
set slow_drivers {}
foreach line [split [exec cat $reports/${stage}_slew_before.rpt] \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend slow_drivers [$driver getInst]
    }
  }
}
foreach inst [lsort -unique $slow_drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> flavour] || $master eq "BUFx24_ASAP7_75t_$flavour"} {
    step_report "Slow net: driver [$inst getName] ($master) left as it is"
    continue
  }
  replace_cell [get_cells [$inst getName]] BUFx24_ASAP7_75t_$flavour
  step_report "Slow net: driver [$inst getName] from $master to BUFx24_ASAP7_75t_$flavour"
}
report_check_types -max_slew -violators -digits 1 > $reports/${stage}_slew_after.rpt
report_slack design

# Repair setup by sizing and flavour only
# Buffering here builds its trees from the global routes, which on a
# routed block reach only part of a net's pins (RSZ-0074 on a 13-load
# fanout net of main-6).
# The last pass (5_4_eco in the Makefile) repairs to 8 ps, since no pass
# follows to catch what its route moves: in run one-2 an endpoint repaired
# to +4.2 ps by the second pass read -1.2 ps at sign-off. The first pass
# keeps 4 ps.
set setup_margin [expr {$stage eq "5_4_eco" ? 8 : 4}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
report_slack setup
