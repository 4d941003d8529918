# ============================================================================
# spmv_lane.func.sdc
# Lane partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period 1176

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode keeps scan_en low, so every scan flop captures D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they take twice the derate.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only_macros
set_timing_derate -cell_delay -late 1.10 $typical_only_macros

# The abstract timing view is written without a driving cell, because
# write_timing_model would fold the driver's delay into every arc.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Ports to the top-level band
# ============================================================================

# Every lane port except clk, wake and rst_n is registered beside its pin,
# and the top drives and captures each from a register across a channel of
# at most 10 um. Inside the lane such a path is clock-to-output or a short
# wire to setup, well under 200 ps. The top needs its register, a buffer or
# two across the channel and the skew between the two trees. The period is
# split 0.45 inside and 0.55 outside in both directions, which also leaves
# the unregistered wake and rst_n 529 ps to the root clock gate.
set port_share [expr {0.55 * $core_period}]
set core_outside [at_mean_arrival core_clk]

set lane_inputs [get_ports {rst_n wake elem_valid elem_data[*] vec_*}]
set_input_delay {*}$core_outside -max $port_share $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports {elem_credit res_valid res_data[*] dot_valid dot_data[*] busy}]
set_output_delay {*}$core_outside -max $port_share $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# ============================================================================
# Scan ports
# ============================================================================

# The scan pins face the die's west pins. In this mode they carry no data
# and keep the functional split.
set_input_delay {*}$core_outside -max $port_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $port_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
