# FLOW CONSTRAINTS
# The layout is timed in one mode with scan_en and test_mode left free, so that repair sees the functional paths and
# the shift paths together and gives the chains their hold buffers. Each sign-off mode holds both by case analysis.
source constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
