# Functional mode

# Clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Hold scan_mode and scan_en low, as in functional operation
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/ifd_common.tcl

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Bin stream
set bin_inputs [get_ports {bin_tdata[*] bin_tvalid bin_tlast}]
set_input_delay {*}$core_clock -max 355 $bin_inputs
set_input_delay {*}$core_clock -min 0 $bin_inputs

# Event stream
set_input_delay {*}$core_clock -max 400 [get_ports evt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_tready]
set event_outputs [get_ports {evt_tdata[*] evt_tvalid evt_tlast}]
set_output_delay {*}$core_clock -max 400 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Find the register data pins of a clock that the sources reach
proc fanout_into {sources clock} {
  set data_pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set found {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Find the capture pins of paths from the sources into a clock's registers
proc capture_pins {sources clock} {
  set found [fanout_into $sources $clock]
  if {![llength $found]} {
    error "no crossing into $clock found"
  }
  puts "Crossing into $clock: [llength $found] capture pins"
  return $found
}

# Scan ports
# scan_in and scan_out carry nothing in functional operation, so they get a
# nominal 100 ps outside delay. Each scan_in is timed against the clock of
# the flops it feeds, because the chain that holds the pclk segment starts
# with it. The chains are stitched after placement, so this is traced.
foreach port [get_ports {scan_in[*]}] {
  set reference $core_clock
  if {[llength [fanout_into $port pclk]]} {
    set reference $apb_clock
  }
  set_input_delay {*}$reference -max 100 $port
  set_input_delay {*}$reference -min 0 $port
}
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and presetn are asynchronous. The zero delay against their own clock
# only keeps them constrained, and the crossing bounds below replace it.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# Clock domain crossings
# Each crossing is bounded by one core period from the launching clock pin,
# with latency ignored, and has no hold check. The synchronizer or the held
# data makes the capture safe. The bound keeps each crossing well inside the
# two edges that a synchronizer takes on either side.
set crossing_delay 888.889

# Reset synchronizers
# With scan_mode low, rst_n and presetn reach only the first stage of their
# synchronizers.
set core_reset_sync [capture_pins [get_ports rst_n] clk]
set apb_reset_sync [capture_pins [get_ports presetn] pclk]
# Bound rst_n to the first stage of its synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# Skip the hold check, as rst_n is asynchronous
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
# Bound presetn to the first stage of its synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
# Skip the hold check, as presetn is asynchronous
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# APB request and held address, data and direction into the core
# The request enters the core through ifd_sync, and the core captures the
# held fields only on the synchronized request.
set core_capture [capture_pins [all_registers -clock pclk -output_pins] clk]
# Bound the request and the held fields into the core
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to $core_capture
# Skip the hold check, as pclk is asynchronous to clk
set_false_path -hold -from [get_clocks pclk] -to $core_capture

# Acknowledge and core_ready into the APB side
# Both enter the pclk domain through ifd_sync.
set response_registers {}
foreach register [all_registers -clock clk] {
  if {[regexp {(^|[./])u_csr[./]core_(rdata\\?\[[0-9]+\\?\]|slverr)\$} [get_full_name $register]]} {
    lappend response_registers $register
  }
}
if {[llength $response_registers] != 33} {
  error "expected 33 read data and error registers, found [llength $response_registers]"
}
set response_capture [capture_pins [get_pins -of_objects $response_registers -filter "direction == output"] pclk]
set response_names [lmap pin $response_capture {get_full_name $pin}]
set apb_capture {}
foreach pin [capture_pins [all_registers -clock clk -output_pins] pclk] {
  if {[get_full_name $pin] ni $response_names} {
    lappend apb_capture $pin
  }
}
# Bound the acknowledge and core_ready
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $apb_capture
# Skip the hold check, as clk is asynchronous to pclk
set_false_path -hold -from [get_clocks clk] -to $apb_capture

# Read data and error into the APB side
# They load a clk period before core_ack rises, and the APB side takes them
# from the response synchronizer at the edge where the acknowledge's second
# stage first reads high. Bound them to three quarters of a clk period with
# the clock latency counted at both ends. The acknowledge can't reach its
# first stage before a full period plus its own flop's clk insertion, so the
# data arrive first while the pclk insertion at the synchronizer exceeds
# that clk insertion by less than a quarter period (222 ps).
set response_delay [expr {$crossing_delay * 0.75}]
set_max_delay $response_delay -from $response_registers -to $response_capture
# Skip the hold check, as clk is asynchronous to pclk
set_false_path -hold -from $response_registers -to $response_capture
