# Before global placement

# Spread the validation stage's frame registers
# The three frame vectors, one bit a lane pair, run east to the frame queue's select logic. Packed
# together, the registers put all their wires into the same few gcell rows, one track over capacity.
set core_path [expr {[info exists ::env(CDP_CORE_PATH)] ? $::env(CDP_CORE_PATH) : ""}]
set frame_registers [get_cells -quiet [lmap name {frame_cc* frame_x* frame_y*} {string cat $core_path u_validate. $name}]]
if {[llength $frame_registers] == 0} {
  error "pre_global_place: no frame registers of u_validate"
}
set_placement_padding -instances $frame_registers -left 2 -right 2
puts "pre_global_place: [llength $frame_registers] frame registers padded"
