# Units kept in synthesis

set units {
  ifd_input ifd_spectrogram ifd_history ifd_regfile ifd_lane ifd_correlation
  ifd_classifier ifd_dump ifd_output ifd_apb ifd_csr
}

# Mark every unit module to keep
# The slang front end gives each instance its own module, such as
# ifd_lane$ifd.g_lane[0].u_lane, so the unit name is matched as a prefix.
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# Check that each unit was found
set kept [tee -q -s result.string ls A:keep_hierarchy]
foreach unit $units {
  if {![string match "*${unit}\$*" $kept]} {
    error "unit $unit matches no module"
  }
}
puts "Kept units:\n$kept"

# Dissolve the two-lane wrapper
# ifd2 holds the block at two lanes as u_ifd. Flattening it and taking the
# prefix off every cell and wire gives the block the instance names of the
# one-lane build, which the floorplan, fence, scan and report queries use.
# A name that is already taken is an alias of a port, and stays as it is.
if {$::env(DESIGN_NAME) eq "ifd2"} {
  flatten -separator . ifd2
  set prefix "u_ifd."
  set taken {}
  foreach object [split [string trim [tee -q -s result.string select -list "ifd2/*"]] "\n"] {
    dict set taken [string range $object 5 end] 1
  }
  set renamed 0
  yosys cd ifd2
  foreach old [dict keys $taken] {
    if {[string first $prefix $old] != 0} {
      continue
    }
    set new [string range $old [string length $prefix] end]
    if {[dict exists $taken $new]} {
      continue
    }
    yosys rename $old $new
    incr renamed
  }
  yosys cd ..
  puts "Wrapper u_ifd dissolved, $renamed names without its prefix"
  if {[string trim [tee -q -s result.string select -list "ifd2/c:${prefix}*"]] ne ""} {
    error "cells of u_ifd keep the wrapper's prefix"
  }
}
