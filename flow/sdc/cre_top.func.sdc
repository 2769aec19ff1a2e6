set period 943
set apb_period 10000

# clocks
create_clock -name core_clk -period $period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# contribution links, from the packet buffer
set_input_delay {*}$core_outside -max 425 [get_ports {contrib_valid* contrib_data* contrib_header*}]
set_input_delay {*}$core_outside -min 0 [get_ports {contrib_valid* contrib_data* contrib_header*}]
set_output_delay {*}$core_outside -max 425 [get_ports contrib_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports contrib_ready*]

# result links, to the egress crossbar
set_input_delay {*}$core_outside -max 470 [get_ports result_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready*]
set_output_delay {*}$core_outside -max 470 [get_ports {result_valid* result_data* result_header*}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid* result_data* result_header*}]

# scheduler requests and grants, across the die
set_input_delay {*}$core_outside -max 613 [get_ports {sched_req_valid* sched_req_tenant* sched_req_collective*}]
set_input_delay {*}$core_outside -min 0 [get_ports {sched_req_valid* sched_req_tenant* sched_req_collective*}]
set_output_delay {*}$core_outside -max 613 [get_ports {sched_req_ready sched_gnt_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {sched_req_ready sched_gnt_*}]

# scan data
# The scan pins carry nothing that functional operation uses, since scan_en and test_mode are low,
# so their budget here is a nominal 200 ps outside the block. It leaves the slices' chain ends the
# wire to their pins on the west edge, 330 um from slice 3.
set scan_outside 200
# Top chain 3 starts at the APB flops, so its input counts from the APB clock.
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[3]}} {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}$core_outside -max $scan_outside $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max $scan_outside [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# APB
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# rst_n and apb_presetn are asynchronous and reach only their reset synchronizers. They
# are bounded by one core period and have no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or
# is data held stable while its request is synchronized, so each is bounded by one core
# period to keep it within one sampling cycle, and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
