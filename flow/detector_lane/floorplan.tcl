# MACROS
# Column c's two banks stand in column c from the west, bank 0 in the bottom row and bank 1 in the
# top row, both turned to face their pins east into their own channel. The macro's clock, enable
# and address pins lie at the top of its pin edge, so the bottom row is mirrored (MY) and the top
# row turned (R180) to bring them to the band. The top row's clock pin was 84 um from the nearest
# clock buffer under MY. Positions are kept on a 0.432 um grid of sites and vertical tracks. R180
# puts the pins half an M4 track off, so the top row stands 0.024 um lower.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_column\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} [$inst getName] -> column bank]} {
    error "macro [$inst getName] has no column and bank in its name"
  }
  set x [expr {$core_x0 + 0.432 * round($column * ($macro_width + $pin_channel) / 0.432)}]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MY
  } else {
    set y [expr {$core_y1 - $macro_height - 0.024}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R180
  }
}

# PINS
# Every pin is on the east edge, facing the spine, in one block centred on the band. The order
# follows the data flow: factor writes to the band, clock and reset in the middle, vectors and
# soft bits towards the K-best logic.
set pin_order {
  fac_valid fac_column fac_addr fac_tag fac_data fac_ack fac_ack_tag
  clk rst_n
  vec_valid vec_addr vec_format vec_data vec_credit
  out_credit out_valid out_last out_data
  scan_en test_mode scan_in scan_out
}
source flow/common/pins.tcl
place_pin_row $pin_edge $pin_order $pin_layer $pin_pitch [expr {($core_y0 + $core_y1) / 2}]
if {[llength $placed_pins] != [llength [$block getBTerms]]} {
  error "the pin order covers [llength $placed_pins] of [llength [$block getBTerms]] ports"
}
