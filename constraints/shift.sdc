# ----------------------------------------------------------------------------
# shift.sdc : dingle_tps scan-shift constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {pix_clk fab_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {pix_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Slow-corner on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is held high during shift. It bypasses the reset synchroniser and
# enables every clock gate; scan_en stays free, so capture paths are timed too.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.tcl

set shift_delay 8.0

# ----------------------------------------------------------------------------
# pix_clk ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

set pix_inputs  [concat $hs_inputs $stream_inputs $scan_pix_inputs [get_ports {pix_rst_n scan_en}]]
set pix_outputs [concat $hs_outputs $stream_outputs $scan_pix_outputs]

set_input_delay  {*}$outside -max $shift_delay $pix_inputs
set_input_delay  {*}$outside -min 0.0          $pix_inputs
set_output_delay {*}$outside -max $shift_delay $pix_outputs
set_output_delay {*}$outside -min 0.0          $pix_outputs

# ----------------------------------------------------------------------------
# fab_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]

set fab_inputs  [concat $ahb_inputs $pt_inputs $scan_fab_inputs [get_ports fab_rst_n]]
set fab_outputs [concat $ahb_outputs $pt_outputs $scan_fab_outputs]

set_input_delay  {*}$outside -max $shift_delay $fab_inputs
set_input_delay  {*}$outside -min 0.0          $fab_inputs
set_output_delay {*}$outside -max $shift_delay $fab_outputs
set_output_delay {*}$outside -min 0.0          $fab_outputs

# The scan enable reaches chain 7 as well.
set_input_delay  {*}$outside -max $shift_delay -add_delay [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0          -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# No chain crosses between the clocks. The functional crossings remain in the
# netlist, handshaken and synchronised, so they are bounded by one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]

# Status and acknowledges return the same way, bounded by one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
