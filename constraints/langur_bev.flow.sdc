# Langur-BEV top, constraints for the flow
source $::env(LANGUR_ROOT)/constraints/langur_bev.func.sdc

# Leave the test controls free in the flow, so that repair buffers their nets
# and fixes hold on the scan paths. Sign-off holds them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
