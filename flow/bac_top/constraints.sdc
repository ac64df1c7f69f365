source constraints/bac_top_func.sdc
source flow/bac_top/budget.sdc

# SCAN ENABLE
# Repair sees capture and shift paths in one session, so the enable is left
# free here and the sign-off modes fix it by case analysis. Shift runs at
# 10 ns, so the enable's fanout is kept out of setup at speed. Its hold check
# stays, so that the chains get hold repair.
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
