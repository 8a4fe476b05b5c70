# CI fault: one SRAM moved outside the die, onto another, or off the grid
read_db $::env(RECIFE_ODB_IN)
set block [ord::get_db_block]
set fault $::env(RECIFE_FAULT)
set victim ""
set neighbour ""
foreach inst [$block getInsts] {
  if {[string match *fft_delay16* [$inst getName]]} {
    set victim $inst
  }
  if {[string match {*banks*1*.psd_bank*} [$inst getName]]} {
    set neighbour $inst
  }
}
if {$victim eq "" || $neighbour eq ""} {
  error "fault: fft_delay16 or the second power bank not found"
}
lassign [$victim getLocation] x y
$victim setPlacementStatus PLACED
switch $fault {
  outside { $victim setLocation [expr {$x - 20000}] $y }
  overlap { $victim setLocation {*}[$neighbour getLocation] }
  offgrid { $victim setLocation [expr {$x + 2}] $y }
  default { error "unknown fault $fault" }
}
$victim setPlacementStatus FIRM
puts "fault: [$victim getName] moved ($fault)"
write_db $::env(RECIFE_ODB_OUT)
