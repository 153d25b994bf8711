# A hand-off SDC with the page input's setup budget moved from 600 to 610 ps,
# on which the read-back must fail
/^set_input_delay .* -max 600 \[get_ports {s_axis_tdata/s/ -max 600 / -max 610 /
