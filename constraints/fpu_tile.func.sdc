# ============================================================================
# fpu_tile.func.sdc  FPU tile constraints, functional mode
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
# Issue interface (west)
# ----------------------------------------------------------------------------
# The top's arbiter and split crossbar take 760 ps of the cycle, so the tile
# keeps its input register beside these pins. The top's port register, its
# arbiter mux and the wire to the tile take at least 50 ps at FF, so the
# input registers need no hold delay of their own.
set issue_inputs [get_ports {in_valid in_opcode* in_rm* in_operand_* in_tag* in_core*}]
set_input_delay {*}$outside -max 760 $issue_inputs
set_input_delay {*}$outside -min 50  $issue_inputs

set issue_status [get_ports {issue_ready div_ready}]
set_output_delay {*}$outside -max 800 $issue_status
set_output_delay {*}$outside -min 0   $issue_status

# ----------------------------------------------------------------------------
# Result interface (east)
# ----------------------------------------------------------------------------
# The writeback loop from out_valid and out_core back to out_pop gives the
# tile 172 ps at the head and 272 ps at the pop, and the top 508 ps.
set result_head [get_ports {out_valid out_core*}]
set_output_delay {*}$outside -max 780 $result_head
set_output_delay {*}$outside -min 0   $result_head

set result_data [get_ports {out_data* out_flags* out_tag*}]
set_output_delay {*}$outside -max 700 $result_data
set_output_delay {*}$outside -min 0   $result_data

set_input_delay {*}$outside -max 680 [get_ports out_pop]
set_input_delay {*}$outside -min 0   [get_ports out_pop]

# ----------------------------------------------------------------------------
# Service interface (south)
# ----------------------------------------------------------------------------
set service_inputs [get_ports {rst_n fence_req scan_in*}]
set_input_delay {*}$outside -max 600 $service_inputs
set_input_delay {*}$outside -min 0   $service_inputs

set service_outputs [get_ports {fenced scan_out*}]
set_output_delay {*}$outside -max 600 $service_outputs
set_output_delay {*}$outside -min 0   $service_outputs
