# Deliberate test bug: a weakened power grid for the IR estimate
# Every M9 strap of VDD but the first is removed from the placed database,
# so that the rail is fed at a few points along one strap only.

# Take the build folder, build/ifd unless IFD_BUILD names another
# The folder must be relative, because sign-off plants the fault in a copy of
# the project and an absolute path would reach the real build.
set build [expr {[info exists ::env(IFD_BUILD)] ? $::env(IFD_BUILD) : "build/ifd"}]
if {[file pathtype $build] ne "relative"} {
  error "IFD_BUILD must be relative to the project, not $build"
}

read_db $build/3_place.odb
set straps {}
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps $box
    }
  }
}
if {[llength $straps] < 2} {
  error "VDD has [llength $straps] M9 straps"
}
foreach box [lrange $straps 1 end] {
  odb::dbSBox_destroy $box
}
puts "Weak grid: [expr {[llength $straps] - 1}] of [llength $straps] VDD straps on M9 removed"
write_db $build/3_place.odb
