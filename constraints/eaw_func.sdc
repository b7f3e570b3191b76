# units: ps, fF

# speed grade
# The periods default to the 1.15 GHz grade that the flow closes to. The
# 1.06 GHz grade's sign-off sets EAW_CORE_PERIOD to 943. axil_clk is always
# core_clk divided by two.
if {[info exists ::env(EAW_CORE_PERIOD)]} {
  set core_period $::env(EAW_CORE_PERIOD)
} else {
  set core_period 869
}
set axil_period [expr {2 * $core_period}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# axil_clk
# The ISP clock controller divides core_clk by two and aligns the rising
# edges, so axil_clk is a clock of its own port that is timed as synchronous
# to core_clk, with no exception between them.
create_clock -name axil_clk -period $axil_period -waveform [list 0 $core_period] [get_ports axil_clk]
set_clock_uncertainty -setup 60 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# fab_clk
# fab_clk is asynchronous to both other clocks, and the pass-through shares no
# path with them, so no crossing needs an exception.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# test inputs held off
# The flow sets EAW_SCAN_FREE to leave both free, so that hold repair also
# covers the shift paths.
if {![info exists ::env(EAW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# outside loads and drivers
set_load 3 [get_ports {m_axis_* s_axis_tready}]
set_load 10 [get_ports {s_axil_*ready s_axil_bresp* s_axil_bvalid s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_load 5 [get_ports {pt_s_credit* pt_n_data* pt_n_ctrl* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# pixel streams
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set pixel_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready}]
set_input_delay {*}$core_outside -max 380 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 380 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# axi4-lite
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# pass-through
set fab_outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {pt_s_data* pt_s_ctrl* pt_n_credit*}]
set fab_outputs [get_ports {pt_n_data* pt_n_ctrl* pt_s_credit*}]
set_input_delay {*}$fab_outside -max 500 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 500 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# resets
# Both resets are asserted asynchronously, through the synchronizers' clear
# to the synchronous resets and to the ready and valid ports, and released on
# a clock edge. The assertion is bounded to one axil_clk period, which leaves
# room for the AXI4-Lite output budget.
set_max_delay -ignore_clock_latency $axil_period -from [get_ports {core_rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]

# scan inputs
# scan_in reaches only the SI pins, which capture nothing while scan_en is
# held low, so it is bounded like an asynchronous input. With scan_en free in
# the flow, its hold is timed as in shift, so that repair covers the first
# flop of each chain.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
if {[info exists ::env(EAW_SCAN_FREE)]} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
} else {
  set_false_path -hold -from [get_ports scan_in*]
}
