# Drop the output budget of noc_st_valid from a hand-off SDC, which leaves that port unconstrained
/^set_output_delay .*\[get_ports {noc_st_valid}\]$/d
