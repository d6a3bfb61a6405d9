# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block with its rising edges
# on rising edges of core_clk, so paths between the two are timed as ordinary
# synchronous paths.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow reads this file with ::ldc_flow_sdc set and sets the test pins
# itself (flow.sdc), so that shift paths get hold repair.
if {![info exists ::ldc_flow_sdc]} {
  # Functional mode runs with the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode never shifts, so every scan flop takes D.
  set_case_analysis 0 [get_ports scan_en]
}

source flow/constraints/common.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4 READ PORT
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 550 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-STREAM
set stream_inputs [get_ports -filter "direction == input" m_axis_*]
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-LITE AND INTERRUPT
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_outside -max 900 $lite_inputs
set_input_delay {*}$cfg_outside -min 0 $lite_inputs
set_output_delay {*}$cfg_outside -max 900 $lite_outputs
set_output_delay {*}$cfg_outside -min 0 $lite_outputs

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# Each reset is asynchronous and enters only through its own synchronizer.
# Its wire to the synchronizer is bounded to one core cycle, and no hold
# check applies to an asynchronous assertion.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The flow (::ldc_flow_sdc) keeps the ports' hold check, so that it repairs
# their hold into the first synchronizer stages, which the shift mode checks
# (run 011: -46.9 ps at SS).
if {![info exists ::ldc_flow_sdc]} {
  set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
}

# SCAN PORTS
# Functional mode never selects SI, so scan_in reaches no timed path here and
# its delay only completes the port constraints. scan_out is the last flop
# of its chain gated with scan_en, low here, and keeps the stream port's
# budget.
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
