source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# CLASSIFIER
set classifier_in [get_ports {cls_valid cls_key[*] cls_sop cls_eop}]
set_input_delay {*}$core_outside -max 3.3 $classifier_in
set_input_delay {*}$core_outside -min 0.0 $classifier_in
set_output_delay {*}$core_outside -max 4.6 [get_ports cls_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cls_ready]

# SCHEDULER
set scheduler_in [get_ports {sch_deq_valid sch_deq_ctx[*]}]
set_input_delay {*}$core_outside -max 4.2 $scheduler_in
set_input_delay {*}$core_outside -min 0.0 $scheduler_in
set scheduler_out [get_ports {sch_deq_ready sch_cell_valid sch_cell[*] sch_cell_eop sch_cell_err sch_evt_valid sch_evt_ctx[*] sch_evt_nonempty}]
set_output_delay {*}$core_outside -max 4.6 $scheduler_out
set_output_delay {*}$core_outside -min 0.0 $scheduler_out

# BUFFER WRITER
set writer_out [get_ports {bw_valid bw_cell[*] bw_drop}]
set_output_delay {*}$core_outside -max 4.6 $writer_out
set_output_delay {*}$core_outside -min 0.0 $writer_out

# REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 15.0 $register_in
set_input_delay {*}$reg_outside -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 15.0 $register_out
set_output_delay {*}$reg_outside -min 0.0 $register_out

# TEST
# Scan and test ports get a quarter of their clock's period in every mode. Chain 7 runs on clk_reg.
set core_test_budget [expr {0.25 * $core_period}]
set reg_test_budget [expr {0.25 * $reg_period}]
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_in
set_input_delay {*}$core_outside -min 0.0 $core_test_in
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max $core_test_budget $core_test_out
set_output_delay {*}$core_outside -min 0.0 $core_test_out
set_input_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
