# Every register of the link domain is moved onto the output of its root mux, as before the clock tree
set block [ord::get_db_block]
set root [[[$block findInst u_clk_link_mux/u_mux] findITerm X] getNet]
foreach pin [all_registers -clock clk_link -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $root
}
