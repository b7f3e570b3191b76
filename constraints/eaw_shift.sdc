# units: ps, fF

# tester clocks
# The tester drives all three clock ports from one 100 MHz source during
# shift, so the three clocks are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift held on
# Shift mode has scan_en and test_mode high throughout.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# outside loads and drivers
set_load 5 [all_outputs]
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

# port budgets
# The tester strobes each functional port at the mean arrival of its own
# clock, as the functional neighbors do. Every scan_in, the axil_clk and
# fab_clk chains' included, is timed against core_clk.
set core_clk_tester [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_in*}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready}]
set_input_delay {*}$core_clk_tester -max 3000 $core_inputs
set_input_delay {*}$core_clk_tester -min 0 $core_inputs
set_output_delay {*}$core_clk_tester -max 3000 $core_outputs
set_output_delay {*}$core_clk_tester -min 0 $core_outputs

set axil_clk_tester [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil_clk_tester -max 3000 $axil_inputs
set_input_delay {*}$axil_clk_tester -min 0 $axil_inputs
set_output_delay {*}$axil_clk_tester -max 3000 $axil_outputs
set_output_delay {*}$axil_clk_tester -min 0 $axil_outputs

set fab_clk_tester [at_mean_arrival fab_clk]
set fab_inputs [get_ports {pt_s_data* pt_s_ctrl* pt_n_credit*}]
set fab_outputs [get_ports {pt_n_data* pt_n_ctrl* pt_s_credit*}]
set_input_delay {*}$fab_clk_tester -max 3000 $fab_inputs
set_input_delay {*}$fab_clk_tester -min 0 $fab_inputs
set_output_delay {*}$fab_clk_tester -max 3000 $fab_outputs
set_output_delay {*}$fab_clk_tester -min 0 $fab_outputs

# scan outputs
# Each chain holds one clock domain, and its scan_out is strobed at that
# clock's mean arrival. The domain is found from the chain's last flop, so
# the stitch order is free.
foreach port [get_ports scan_out*] {
  set clock core_clk
  foreach flop [get_fanin -to $port -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {$clock_pin ne ""} {
      set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    }
  }
  set_output_delay {*}[set ${clock}_tester] -max 3000 $port
  set_output_delay {*}[set ${clock}_tester] -min 0 $port
}

# resets
# Both resets are asserted asynchronously, through the synchronizers' clear
# to the synchronous resets and to the ready and valid ports, and released on
# a clock edge. The assertion is bounded to one tester period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]
