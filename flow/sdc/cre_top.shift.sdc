set period 10000

# The tester drives both clocks at the shift rate, in phase.
create_clock -name core_clk -period $period [get_ports clk]
create_clock -name apb_clk -period $period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Shift holds scan_en high and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drive and load
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The tester drives every port, the resets included, against the clock of its side.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set half_period [expr {$period / 2.0}]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set core_inputs [get_ports {rst_n scan_in* contrib_valid* contrib_data* contrib_header* result_ready* sched_req_valid* sched_req_tenant* sched_req_collective*}]
set core_outputs [get_ports {scan_out* contrib_ready* result_valid* result_data* result_header* sched_req_ready sched_gnt_*}]
set_input_delay {*}$apb_outside -max $half_period $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $half_period $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# captures in shift
# With SE high a scan flop's next state is its SI alone (SDFHx1: QN follows SI), so no D pin
# captures in this mode, and the scan shift simulation of every chain fails if any scan flop
# does not take SI. The APB clock's paths into the D pins of the core clock's flops, which only
# the functional crossing uses, have no hold check here; paths inside the APB clock keep theirs,
# and so do the APB inputs (a hold cut on every D pin left 47 APB inputs timed for setup alone,
# signoff-top-3). The shift path from the APB flops through the lockup latch into SI keeps its
# checks, and flops without a scan input are not in the list. The synthesized netlist has no
# scan flops yet, and so no such exception.
set scan_data_pins {}
foreach cell [all_registers -cells -clock [get_clocks core_clk]] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend scan_data_pins [get_pins [get_full_name $cell]/D]
  }
}
if {[llength $scan_data_pins]} {
  set_false_path -hold -from [get_clocks apb_clk] -to $scan_data_pins
}
# Every clock gate's test enable is scan_en (cre_clock_gate: SE of the ICG), and the ICG's latch
# takes ENA | SE, so with SE high the gate passes every clock edge and its ENA decides nothing; the
# scan shift simulation of every chain fails if a gate stops the clock of a scan flop behind it.
# The APB clock's paths into the enables (the configuration block's staging and response gates,
# -299.7 ps of hold at SS in signoff-top-3) are the functional crossing's and have no hold check
# here.
set gate_enable_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  lappend gate_enable_pins [get_pins [get_full_name $cell]/ENA]
}
if {[llength $gate_enable_pins]} {
  set_false_path -hold -from [get_clocks apb_clk] -to $gate_enable_pins
}
