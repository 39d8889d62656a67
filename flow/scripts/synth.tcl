# Scan controls left free in the flow
# Sign-off holds scan_en and test_mode at one value in each mode. The flow times both values at once, so the
# scan enable gets its buffer tree and the shift paths get hold repair along with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]
