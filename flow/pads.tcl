# pad order, west and east from south to north, north and south from west to east
set ::pad_order(west) {
  vss_w0 vdd_w0
  rxb_end rxb_start rxb_valid
  rxb_data_0 rxb_data_1 rxb_data_2 rxb_data_3 rxb_data_4 rxb_data_5
  rxb_clk
  rxb_data_6 rxb_data_7 rxb_data_8 rxb_data_9 rxb_data_10
  rxb_data_11 rxb_data_12 rxb_data_13 rxb_data_14 rxb_data_15
  iovdd_w0 iovss_w0
  rxa_data_0 rxa_data_1 rxa_data_2 rxa_data_3 rxa_data_4
  rxa_data_5 rxa_data_6 rxa_data_7 rxa_data_8 rxa_data_9
  rxa_clk
  rxa_data_10 rxa_data_11 rxa_data_12 rxa_data_13 rxa_data_14 rxa_data_15
  rxa_valid rxa_start rxa_end
  vdd_w1 vss_w1
}

set ::pad_order(east) {
  iovss_e0 iovdd_e0
  vid_data_0 vid_data_1 vid_data_2 vid_data_3 vid_data_4
  vid_data_5 vid_data_6 vid_data_7 vid_data_8 vid_data_9
  vss_e0 pix_clk vid_clk vdd_e0
  vid_data_10 vid_data_11 vid_data_12 vid_data_13 vid_data_14
  vid_data_15 vid_data_16 vid_data_17 vid_data_18 vid_data_19
  iovdd_e1 iovss_e1
}

set ::pad_order(north) {
  vss_n0 spi_sclk spi_cs_n spi_mosi vdd_n0 iovdd_n0 spi_miso irq frame_pulse iovss_n0
}

set ::pad_order(south) {
  iovss_s0 rst_n vss_s0 core_clk vdd_s0 scan_en test_mode iovdd_s0
}

# These supply pads break the kit's contact and top via spacing rules where
# they abut another pad, so every one gets the narrowest I/O filler on both
# sides.
set ::pad_filler_masters {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
set ::pad_filler sg13g2_Filler200

proc pad_instance { name } {
  if { ![info exists ::pad_instances] } {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_IOPad* $master]
           && [regexp {u_pad_([A-Za-z0-9_]+)$} [$inst getName] -> key] } {
        lappend ::pad_instances($key) $inst
      }
    }
  }
  if { ![info exists ::pad_instances($name)] || [llength $::pad_instances($name)] != 1 } {
    utl::error FLW 101 "expected exactly one pad instance u_pad_$name"
  }
  return [lindex $::pad_instances($name) 0]
}

proc pad_gap { lower upper } {
  set width [[[ord::get_db] findMaster $::pad_filler] getWidth]
  foreach name [list $lower $upper] {
    if { [lsearch -exact $::pad_filler_masters [[[pad_instance $name] getMaster] getName]] >= 0 } {
      return [ord::dbu_to_microns $width]
    }
  }
  return 0
}
