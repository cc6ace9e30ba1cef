# Bad top constraints for shift with scan_en held low

source constraints/afwd_top.shift.sdc
set_case_analysis 0 [get_ports scan_en]
