# ============================================================================
# smelt_fpu.func.sdc  FPU pool top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low: the scan multiplexers pass functional data and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Core request ports (north and south)
# ----------------------------------------------------------------------------
set request_inputs [get_ports {req_valid* req_opcode* req_rm* req_operand_* req_tile* req_tag*}]
set_input_delay {*}$outside -max 430 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

set decision_outputs [get_ports {req_accept* req_nack*}]
set_output_delay {*}$outside -max 520 $decision_outputs
set_output_delay {*}$outside -min 0   $decision_outputs

# ----------------------------------------------------------------------------
# Core result ports (north and south)
# ----------------------------------------------------------------------------
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max 380 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Reset and scan ports (west)
# ----------------------------------------------------------------------------
set service_inputs [get_ports {core_rst_n scan_in*}]
set_input_delay {*}$outside -max 430 $service_inputs
set_input_delay {*}$outside -min 0   $service_inputs

set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
