# One supervisor flop loses its scan enable, so it loads its functional input during shift
/\\u_core\.u_supervisor\.g_entry\[28\]\.u_entry\.timeout_close\$_DFF_PN0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
