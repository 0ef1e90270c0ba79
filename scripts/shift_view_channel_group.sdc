# The shift views keep scan_en and scan_mode free, so that they hold the arcs
# of both pins, which change between shift and capture and when a test starts.
source constraints/channel_group/shift.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
