# dvu_lane, additions for the flow's own timing (read after the functional SDC)

# scan_en is free in the functional SDC, so that the flow repairs hold on the shift paths. Its
# setup is real only in shift mode at 10 ns, where it is timed by the shift SDC; at 938 ps it
# would only grow its buffer tree.
set_false_path -setup -from [get_ports scan_en]
