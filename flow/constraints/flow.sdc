# The flow's own mode: functional clocks and budgets with scan_en left free,
# so that the shift paths get hold repair.
set ::ldc_flow_sdc 1
source flow/constraints/func.sdc

# TEST PINS
# test_mode is held at 0. Its reset bypass is timed in shift mode, and left
# free here it would carry the reset pins' one-cycle bound through to the bus
# port outputs, a path that no mode has.
set_case_analysis 0 [get_ports test_mode]
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 4000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# scan_en changes only at the 10 ns shift clock, so its paths get ten core
# cycles for setup and keep the hold check on the launching edge.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]

# Shift mode budgets the AXI4-Lite inputs against core_clk's mean arrival
# (shift.sdc), and the cfg_clk registers that take them are clocked later
# than that (run 010: hold -63.7 ps at FF in shift). A second, hold-only
# budget on core_clk lets the flow's hold repair see those paths too.
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports -filter "direction == input" s_axil_*]

# The same hold-only budget on cfg_rst_n, which shift mode also times
# against core_clk (run 011: -46.9 ps at SS into the first synchronizer
# stage); func.sdc leaves the reset ports' hold check in place for the flow.
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports cfg_rst_n]
