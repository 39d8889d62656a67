# Issue unit, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1142.8 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan and test controls
# Functional mode holds the scan enable and the test bypasses off. Capture runs on these same functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/issue_unit_common.sdc

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Resets
# Each reset gets a zero delay on the clock of its synchronizer, only so that the bound in the shared part
# has an arrival to time from.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]

# Header input
set_input_delay {*}$core -max 460 [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_type[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_type[*]}]
set_output_delay {*}$core -max 460 [get_ports hdr_in_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_in_ready]

# Header output
set_input_delay {*}$core -max 515 [get_ports hdr_out_ready]
set_input_delay {*}$core -min 0 [get_ports hdr_out_ready]
set_output_delay {*}$core -max 515 [get_ports {hdr_out_valid hdr_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_out_valid hdr_out_data[*]}]

# Metadata output
set_input_delay {*}$core -max 570 [get_ports meta_out_ready]
set_input_delay {*}$core -min 0 [get_ports meta_out_ready]
set_output_delay {*}$core -max 570 [get_ports {meta_out_valid meta_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {meta_out_valid meta_out_data[*]}]

# Register port
set_input_delay {*}$cfg -max 4000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports
# Chains 0 to 7 run on core_clk and chain 8 on cfg_clk.
set_input_delay {*}$core -max 460 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 515 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$cfg -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$cfg -min 0 [get_ports scan_in[8]]
set_output_delay {*}$cfg -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out[8]]
