# ============================================================================
# spmv_core.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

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

# The vector bank macro has only a typical view, so it takes twice the derate.
set typical_only_macros [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $typical_only_macros
set_timing_derate -cell_delay -late 1.10 $typical_only_macros

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

set core_period 1176
set ring_period 5000

# The tester's two shift clocks are not aligned, and no chain crosses
# domains. The functional crossings keep the bound of the functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]

# No hold relation exists between unaligned clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to core, as core to ring above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]

# No hold relation exists between unaligned clocks; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous and reaches only the first stage of its reset
# synchronizer. The functional bound of one core cycle is kept.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n keeps the functional bound of one ring cycle.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# The tester drives and samples the scan pins within 40% of the shift period
# on each side. Chain 20 is the ring clock's chain.
set scan_share [expr {0.40 * $shift_period}]
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_outside -max $scan_share $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_share $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$ring_outside -max $scan_share [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max $scan_share [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# ============================================================================
# Functional ports
# ============================================================================

# In shift mode the functional ports reach only port registers, whose scan
# muxes select SI, so they take the same 40% as the scan pins.
set core_inputs [get_ports {elem_in_valid elem_in_data[*] elem_out_credit chain_in_*}]
set core_outputs [get_ports {elem_out_valid elem_out_data[*] elem_in_credit chain_out_*}]

set_input_delay {*}$core_outside -max $scan_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $scan_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$ring_outside -max $scan_share [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $scan_share [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
