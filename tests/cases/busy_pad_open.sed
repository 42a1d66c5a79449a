# The busy pad loses its core-side input, so the output floats
/ u_pad_busy (/,/;/ s/\.c2p([^)]*)/.c2p()/
