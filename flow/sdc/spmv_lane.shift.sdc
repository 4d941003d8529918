# ============================================================================
# spmv_lane.shift.sdc
# Lane partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en high, so every scan flop captures SI and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Scan ports
# ============================================================================

# The tester drives and samples the scan pins within 40% of the shift period
# on each side, which leaves 6 ns for the top's wiring and its own flops.
set scan_share [expr {0.40 * $shift_period}]
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max $scan_share [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ============================================================================
# Ports to the top-level band
# ============================================================================

# In shift mode the functional ports reach only port registers, whose scan
# muxes select SI, so they take the same 40% as the scan pins.
set lane_inputs [get_ports {rst_n wake elem_valid elem_data[*] vec_*}]
set_input_delay {*}$core_outside -max $scan_share $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports {elem_credit res_valid res_data[*] dot_valid dot_data[*] busy}]
set_output_delay {*}$core_outside -max $scan_share $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
