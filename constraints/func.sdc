# ----------------------------------------------------------------------------
# func.sdc : dingle_tps functional-mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set pix_period 6.45
set fab_period 10.0

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.20 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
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

# Test mode and scan enable are held low in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# ----------------------------------------------------------------------------
# pix_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# height stream
set_input_delay  {*}$outside -max 2.6 $hs_inputs
set_input_delay  {*}$outside -min 0.0 $hs_inputs
set_output_delay {*}$outside -max 2.6 $hs_outputs
set_output_delay {*}$outside -min 0.0 $hs_outputs

# label and descriptor streams
set_input_delay  {*}$outside -max 3.2 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.2 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# scan chains 0 to 6, and the scan enable
set_input_delay  {*}$outside -max 1.0 [concat $scan_pix_inputs [get_ports scan_en]]
set_input_delay  {*}$outside -min 0.0 [concat $scan_pix_inputs [get_ports scan_en]]
set_output_delay {*}$outside -max 1.0 $scan_pix_outputs
set_output_delay {*}$outside -min 0.0 $scan_pix_outputs

# The pixel reset is asynchronous and enters a reset synchroniser, so only its
# wire delay to the first stage is bounded and hold is not checked.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# ----------------------------------------------------------------------------
# fab_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]

# AHB-Lite slave; the bus reset is released in step with fab_clk
set_input_delay  {*}$outside -max 4.5 [concat $ahb_inputs [get_ports fab_rst_n]]
set_input_delay  {*}$outside -min 0.0 [concat $ahb_inputs [get_ports fab_rst_n]]
set_output_delay {*}$outside -max 5.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# frame-buffer write bus
set_input_delay  {*}$outside -max 5.5 $pt_inputs
set_input_delay  {*}$outside -min 0.0 $pt_inputs
set_output_delay {*}$outside -max 5.0 $pt_outputs
set_output_delay {*}$outside -min 0.0 $pt_outputs

# scan chain 7
set_input_delay  {*}$outside -max 1.0 $scan_fab_inputs
set_input_delay  {*}$outside -min 0.0 $scan_fab_inputs
set_output_delay {*}$outside -max 1.0 $scan_fab_outputs
set_output_delay {*}$outside -min 0.0 $scan_fab_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Configuration crosses to pix_clk by a request and acknowledge handshake with
# two-flop synchronisers, and its data is held stable meanwhile. The bound of
# one pix_clk period keeps the data ahead of the synchronised request.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]

# Status and acknowledges cross back the same way, bounded by one fab_clk period.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
