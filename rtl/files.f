// Synthesis file list of issue_unit, from the repository root
rtl/issue_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_64x21.sv
rtl/fetch.sv
rtl/issue_register.sv
rtl/byte_interlock.sv
rtl/read_crossbar.sv
rtl/write_crossbar.sv
rtl/compare_slot.sv
rtl/modify_slot.sv
rtl/mask_table.sv
rtl/output_path.sv
rtl/header_buffer.sv
rtl/metadata.sv
rtl/config_port.sv
rtl/issue_unit.sv
