# SAMPLE PORT
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_data[*] smp_valid smp_sos smp_eos}]
set_input_delay {*}$smp_clock -max 3.2 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs

# STS PORT
set est_clock [at_mean_arrival clk_est]
set sts_inputs [get_ports {sts_pol[*] sts_valid}]
set_input_delay {*}$est_clock -max 4.2 $sts_inputs
set_input_delay {*}$est_clock -min 0.0 $sts_inputs
set_output_delay {*}$est_clock -max 4.2 [get_ports sts_ready]
set_output_delay {*}$est_clock -min 0.0 [get_ports sts_ready]

# RESULT PORT
set_input_delay {*}$est_clock -max 3.8 [get_ports res_ready]
set_input_delay {*}$est_clock -min 0.0 [get_ports res_ready]
set res_outputs [get_ports {res_data[*] res_valid res_irq}]
set_output_delay {*}$est_clock -max 3.8 $res_outputs
set_output_delay {*}$est_clock -min 0.0 $res_outputs

# APB PORT
set apb_reference [at_mean_arrival $apb_clock]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 9.4 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.4 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# TEST PORT
set scan_reference [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$scan_reference -max 10.0 $scan_inputs
set_input_delay {*}$scan_reference -min 0.0 $scan_inputs
set_output_delay {*}$scan_reference -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# The capture selects are set before a pattern and stay static through it, and each controller samples them
# only after scan_en low has passed its own synchronizer. They are bounded as asynchronous inputs.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {scan_cap_smp scan_cap_est}]
set_false_path -hold -from [get_ports {scan_cap_smp scan_cap_est}]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer in every domain that it clears.
# The input delays only give each reset a launching clock, so that the paths which scan_mode 1 opens into
# synchronizer data pins are timed too. The bound below replaces the setup check on every reset path.
set_input_delay -clock clk_smp 0.0 [get_ports rst_smp_n]
set_input_delay -clock clk_est 0.0 [get_ports rst_est_n]
set_input_delay -clock $apb_clock 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_smp_n rst_est_n presetn}]
set_false_path -hold -from [get_ports {rst_smp_n rst_est_n presetn}]
