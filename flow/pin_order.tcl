# SOUTH EDGE, WEST TO EAST
set south_west_groups {
  {pix_in_data pix_in_valid pix_in_ready}
  {mv_data mv_valid mv_ready}
  {axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arvalid axi_arready}
  {axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready}
}
set clock_pins {core_clk fab_clk reg_clk scan_clk}
set south_east_groups {
  {axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awvalid axi_awready}
  {axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready}
  {axi_bid axi_bresp axi_bvalid axi_bready}
  {pix_out_data pix_out_valid pix_out_ready}
}

# WEST EDGE, NORTH TO SOUTH
set west_groups {
  {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
  {core_rst_n fab_rst_n reg_rst_n test_mode scan_en scan_in scan_out}
}

# Expands a group of port names to its pin names, each bus in ascending bit order.
proc group_pins {block group} {
  set bits [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend bits $base [list $index $name]
    } else {
      dict lappend bits $name [list -1 $name]
    }
  }
  set pins {}
  foreach base $group {
    if {![dict exists $bits $base]} {
      error "port $base is missing from the netlist"
    }
    foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
      lappend pins [lindex $entry 1]
    }
  }
  return $pins
}
