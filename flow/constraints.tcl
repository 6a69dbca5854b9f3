# Flow constraints of wpc

read_sdc $::env(FLOW_SDC)

# Free scan_en, which the functional SDC holds at 0. Repair then buffers its tree and the
# chain links from each scan output to the next scan input, and fixes their hold as well.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
