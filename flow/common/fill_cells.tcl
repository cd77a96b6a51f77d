# Only plain fillers after routing: decap cells carry M1 that breaks spacing to routed wires.
# A filler takes the flavour of its neighbours (DPL-0050 without one), so every flavour is listed.
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
