# mazama_pxt, constraints for placement and repair

source constraints/mazama_pxt/func.sdc

# Leave scan_en free here, so that the flow buffers and times the scan
# enable tree and the shift paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
