/u_clock_reset\.u_cfg_mux\.u_mux /,/;/s/\.B2([^)]*)/.B2(1'b0)/
