# Flattened issue unit for the survivor proofs (formal/survivors.sv), read by scripts/proofs.sh
# from the folder that holds the sources, with @SOURCES@ replaced by rtl/files.f; writes
# issue_unit_flat.il there.
read_verilog -sv -lib src/rtl/models/fakeram7_128x64.sv src/rtl/models/fakeram7_64x21.sv
read_slang --top issue_unit -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -Isrc/rtl @SOURCES@ src/rtl/models/ICGx1_ASAP7_75t_L.sv
hierarchy -top issue_unit
proc
flatten
opt_clean
# The SRAMs are boxes: their outputs become free inputs
delete t:fakeram7_128x64 t:fakeram7_64x21
# Data-dependent controls, free in every step
select -assert-count 5 issue_unit/w:stall issue_unit/w:mask_hold issue_unit/w:run_next issue_unit/w:execute_flags issue_unit/w:store_access
cutpoint w:stall w:mask_hold w:run_next w:execute_flags w:store_access
expose w:write_valid w:contexts_empty w:running w:u_fetch.turn w:context_ready w:u_header_buffer.staged w:u_header_buffer.staged_second w:u_header_buffer.staged_context w:issue_valid w:issue_context w:handed w:lookup_due
cd issue_unit
rename write_valid write_valid_probe
rename contexts_empty contexts_empty_probe
rename running running_probe
rename u_fetch.turn turn_probe
rename context_ready context_ready_probe
rename u_header_buffer.staged staged_probe
rename u_header_buffer.staged_second staged_second_probe
rename u_header_buffer.staged_context staged_context_probe
rename issue_valid issue_valid_probe
rename issue_context issue_context_probe
rename handed handed_probe
rename lookup_due lookup_due_probe
cd
# Every cut point and probe must exist: a renamed signal in the RTL stops the proof here
select -assert-count 12 issue_unit/w:*_probe
select -assert-min 5 issue_unit/t:$anyseq
write_rtlil issue_unit_flat.il
