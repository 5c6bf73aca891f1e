/\\u_csr_block\.bvalid_q[$ ]/,/;/s/\.D([^)]*)/.D()/
