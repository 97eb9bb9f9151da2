set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Spreads the ports evenly over one part of an edge, in the given order.
# West and east pins go north to south on M4, south pins west to east on M5.
proc place_edge_pins {edge names from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 [expr {$die_height - $along}]] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width [expr {$die_height - $along}]] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# WEST: CODE STREAM
# Codes 0 to 3 go to the first-stage banks in the north band and codes 4 to 7
# to the residual banks in the south band, so the bus runs in bit order from
# the north with the handshake in the middle.
set margin 4.0
set middle [expr {$die_height / 2}]
place_edge_pins west [bus s_axis_tdata 0 63] $margin [expr {$middle - 2}]
place_edge_pins west {s_axis_tvalid s_axis_tready s_axis_tlast} [expr {$middle - 2}] [expr {$middle + 2}]
place_edge_pins west [bus s_axis_tdata 64 127] [expr {$middle + 2}] [expr {$die_height - $margin}]

# EAST: WEIGHT OUTPUT
# Lane 0 is the northmost lane of the datapath, so the bus runs in lane order
# from the north with the handshake between lanes 15 and 16.
place_edge_pins east [bus out_data 0 255] $margin [expr {$middle - 2}]
place_edge_pins east {out_valid out_ready out_last} [expr {$middle - 2}] [expr {$middle + 2}]
place_edge_pins east [bus out_data 256 511] [expr {$middle + 2}] [expr {$die_height - $margin}]

# SOUTH: CONTROL, CLOCK AND RESET, BIST AND SCAN
set centre [expr {$die_width / 2}]
set control [concat \
    s_axil_awvalid s_axil_awready [bus s_axil_awaddr 0 15] \
    s_axil_wvalid s_axil_wready [bus s_axil_wdata 0 31] [bus s_axil_wstrb 0 3] \
    s_axil_bvalid s_axil_bready [bus s_axil_bresp 0 1] \
    s_axil_arvalid s_axil_arready [bus s_axil_araddr 0 15] \
    s_axil_rvalid s_axil_rready [bus s_axil_rdata 0 31] [bus s_axil_rresp 0 1]]
place_edge_pins south $control $margin [expr {$centre - 3}]
place_edge_pins south {cfg_rst_n core_rst_n core_clk cfg_phase} [expr {$centre - 3}] [expr {$centre + 3}]
set test {bist_run bist_done bist_pass scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south $test [expr {$centre + 3}] [expr {$die_width - $margin}]
