set period 943

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drive and load
# Timing views are written without the driving cell, which write_timing_model would
# otherwise count into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The top registers both sides of every slice port, so each crossing gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {$period / 2.0}]

# crossbar words, commands and flow control
set slice_inputs [get_ports {in_valid in_data* in_tag* cmd_* free_ready out_ready}]
set_input_delay {*}$outside -max $half_period $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

# results, slot returns and events
set slice_outputs [get_ports {in_ready free_valid free_slot* free_tenant* event_* out_valid out_data* out_header*}]
set_output_delay {*}$outside -max $half_period $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# scan data
set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n only reaches the reset synchronizer, whose release is retimed to core_clk.
# It is bounded by one half period and has no hold check.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
