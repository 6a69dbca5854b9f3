# Flow constraints of wpc

read_sdc $::env(FLOW_SDC)

# Free scan_en and scan_mode, which the functional SDC holds at 0. Repair then buffers their
# trees and the chain links from each scan output to the next scan input, and fixes the
# links' hold as well. scan_mode has no clock to select while clk_scan is undefined.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
