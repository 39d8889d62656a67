# Register port for the capture proof (formal/capture.sv), read by scripts/proofs.sh from the
# folder that holds the sources; writes config_port_flat.il there.
read_slang --top config_port -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions -Isrc/rtl src/rtl/issue_pkg.sv src/rtl/sync_cell.sv src/rtl/config_port.sv
hierarchy -top config_port
proc
flatten
opt_clean
expose w:core_state w:request_sync w:wdata_q w:staging w:access_data
cd config_port
rename core_state core_state_probe
rename request_sync request_sync_probe
rename wdata_q wdata_q_probe
rename staging staging_probe
rename access_data access_data_probe
cd
select -assert-count 5 config_port/w:*_probe
write_rtlil config_port_flat.il
