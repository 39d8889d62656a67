# Functional constraints with one exception that names a missing pin
source constraints/issue_unit.sdc

# Names a block that the design does not have
set_false_path -to [get_pins u_no_such_block/first_stage/D]
