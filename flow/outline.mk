# Written by flow/scripts/outline.tcl (make outline) from the synthesized netlist, fixed at RTL freeze
# cells 7436.4 um2 with scan flops, taps 86.3 um2, macros 4395.5 um2, L 25712.1 um2, utilization 46.4%
export OUTLINE_STEP = 34
export DIE_AREA = 0 0 220.32 146.88
export CORE_AREA = 2.16 2.16 218.16 144.72
export NOTCH_AREA = 146.88 73.44 220.32 146.88
