# Scan-enable tree
#
# repair_design gave the scan enable a buffer tree whose leaves drove up to
# 61 SE pins from a BUFx5 or BUFx6f, 240 to 265 ps at SS once routed, so one
# reroute could push a leaf over the 320 ps limit. The tree is built here
# instead, right after the chains are stitched: the loads are cut into
# compact clusters by halving the longer side at the median, each cluster
# gets a leaf buffer at its centre, and the leaves are grouped the same way
# under branch and trunk buffers. Sizes follow from the loads: 16 SE pins
# and about 40 um of wire on a BUFx4f, 10 leaves on a BUFx8, 8 branches on a
# BUFx12f. The net from the input buffer to the trunks is left to
# repair_design, which sees only a handful of loads there.

# Cut a list of {item x y} into groups of at most the given size
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Find the scan-enable loads behind the input buffer
set block [ord::get_db_block]
set port_loads [signal_loads [[$block findBTerm scan_en] getNet]]
set input_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![is_buffer $input_buffer]} {
  error "scan_en has no single input buffer"
}
set source_net [[$input_buffer findITerm Y] getNet]

# Collect the loads through the buffers that synthesis left
# Those buffers go once their loads are on the new tree.
set items {}
set old_buffers {}
set queue [list $source_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$inst getLocation] x y
    lappend items [list $iterm $x $y]
  }
}
if {[llength $items] < 100} {
  error "scan_en reaches only [llength $items] pins before its tree is built"
}

# Build the leaves, branches and trunks
set levels {
  leaf   16 BUFx4f_ASAP7_75t_L
  branch 10 BUFx8_ASAP7_75t_L
  trunk  8  BUFx12f_ASAP7_75t_L
}
set tree_cells 0
foreach {level limit master_name} $levels {
  set master [[ord::get_db] findMaster $master_name]
  set groups [split_by_location $items $limit]
  set items {}
  set largest 0
  set count 0
  foreach group $groups {
    set name scan_en_${level}_[incr count]
    set buffer [odb::dbInst_create $block $master $name 0 [$block getTopModule]]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item load item_x item_y
      $load disconnect
      $load connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend items [list [$buffer findITerm A] $x $y]
    set largest [expr {max($largest, [llength $group])}]
    incr tree_cells
  }
  step_report [format "Scan enable: %d %s buffers (%s), at most %d loads each" \
    [llength $groups] $level $master_name $largest]
  if {[llength $groups] <= $limit} {
    break
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
step_report "Scan enable: [llength $old_buffers] synthesis buffers removed"
step_report "Scan enable: $tree_cells tree buffers, [llength $items] loads left on the input buffer"
