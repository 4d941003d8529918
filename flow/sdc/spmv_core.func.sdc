# ============================================================================
# spmv_core.func.sdc
# Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period 1176
set ring_period 5000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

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

# The vector bank macro has only a typical view, so it takes twice the derate.
set typical_only_macros [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $typical_only_macros
set_timing_derate -cell_delay -late 1.10 $typical_only_macros

if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# The two clocks come from unrelated sources. Core to ring carries status
# levels, each into its own two-flop synchronizer, and the handshake's request
# and acknowledge. One core cycle bounds their skew.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]

# No hold relation exists between unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to core carries the handshake's request, acknowledge and the address
# and data that the ring side holds until the acknowledge returns. The core
# samples them two edges after the synchronized request, so one core cycle
# keeps them ahead of it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]

# No hold relation exists between unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous and reaches only the first stage of its reset
# synchronizer, which resolves it. One core cycle bounds its skew.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is the same kind of pin for the ring clock's synchronizer.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Element ports
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 530 [get_ports {elem_in_valid elem_in_data[*] elem_out_credit}]
set_input_delay {*}$core_outside -min 0 [get_ports {elem_in_valid elem_in_data[*] elem_out_credit}]
set_output_delay {*}$core_outside -max 470 [get_ports {elem_out_valid elem_out_data[*] elem_in_credit}]
set_output_delay {*}$core_outside -min 0 [get_ports {elem_out_valid elem_out_data[*] elem_in_credit}]

# ============================================================================
# Chain ports
# ============================================================================

set_input_delay {*}$core_outside -max 590 [get_ports chain_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports chain_in_*]
set_output_delay {*}$core_outside -max 590 [get_ports chain_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports chain_out_*]

# ============================================================================
# Ring ports
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 19 are in the core clock domain and chain 20 in the ring clock
# domain. Their pins get 40% of their clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]
