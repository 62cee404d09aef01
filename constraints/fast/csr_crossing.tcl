# Register port crossing between cfg_clk and pix_clk, speed grade: bounded by one 10 ns pix_clk period. The
# released levels keep constraints/csr_crossing.tcl at 12.5 ns, byte for byte; this copy differs in the bound alone.

# Clock pins of the crossing registers in u_csr, found by their RTL names. A name that finds no register stops
# here, so a renamed register cannot leave its crossing timed as a synchronous path.
proc crossing_clock_pins {names} {
    # u_csr, the register, its bit, the suffix that synthesis gives a flop, then the clock pin
    set pattern {^u_csr\\?[./]%s(\\?\[[0-9]+\\?\])?(\$[^/]*|_reg)?/[A-Z_]+$}
    set pins {}
    foreach name $names {
        set found 0
        foreach pin [all_registers -clock_pins] {
            if {[regexp [format $pattern $name] [get_full_name $pin]]} {
                lappend pins $pin
                incr found
            }
        }
        if {$found == 0} {
            error "register port crossing: no register u_csr.$name"
        }
    }
    return $pins
}

set cfg_to_pix [crossing_clock_pins {req_x held_write held_addr held_wdata}]
set pix_to_cfg [crossing_clock_pins {ack_x held_rdata}]

# req_x crosses into u_req_sync, and the held write flag, address and data that it qualifies stay still until
# the pix side has seen it two pix_clk edges later. One pix_clk period bounds the skew between them.
set_max_delay 10.0 -ignore_clock_latency -from $cfg_to_pix -to [get_clocks pix_clk]
# Hold is not checked on an asynchronous crossing.
set_false_path -hold -from $cfg_to_pix -to [get_clocks pix_clk]

# ack_x crosses into u_ack_sync, and the held read data that it qualifies stay still until the request falls,
# so the same bound serves.
set_max_delay 10.0 -ignore_clock_latency -from $pix_to_cfg -to [get_clocks cfg_clk]
# Hold is not checked on an asynchronous crossing.
set_false_path -hold -from $pix_to_cfg -to [get_clocks cfg_clk]
