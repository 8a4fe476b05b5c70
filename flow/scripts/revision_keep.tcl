# Metal revision ties kept
set block [ord::get_db_block]

# Mark both tie cells of every revision bit dont_touch as soon as the netlist is read. The
# floorplan step removes cells without loads and gives every tie load a tie cell of its own,
# which would drop the unused cell of each pair and rename the other.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.u_revision\.bit_cell\\?\[[0-9]+\\?\]\.tie_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 16} {
  utl::error FLW 994 "revision: expected 16 tie cells, found $kept"
}
puts "revision: $kept tie cells marked dont_touch"
