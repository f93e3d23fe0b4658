# Derandomizer depth from two scratch syntheses

# Count the cells of a netlist, buffers left out
proc rof_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set flops 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $name]} continue
    incr cells
    if {[string match sg13g2_*df* $name]} {
      incr flops
    }
  }
  return [list $cells $flops]
}

# Fit the cost of one word and find the depth nearest to the planned size
set target 19000
lassign [rof_cells $::env(ROF_SIZING)/depth16/1_synth.odb] cells16 flops16
lassign [rof_cells $::env(ROF_SIZING)/depth30/1_synth.odb] cells30 flops30
set per_word [expr {($cells30 - $cells16) / 14.0}]
set best 16
foreach depth {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} {
  set estimate [expr {$cells16 + ($depth - 16) * $per_word}]
  if {abs($estimate - $target) < abs($cells16 + ($best - 16) * $per_word - $target)} {
    set best $depth
  }
}
puts [format "Sizing: depth 16 gives %d cells (%d flops), depth 30 gives %d cells (%d flops)" \
  $cells16 $flops16 $cells30 $flops30]
puts [format "Sizing: %.1f cells and %.1f flops per word" $per_word [expr {($flops30 - $flops16) / 14.0}]]
puts [format "Sizing: depth %d comes nearest to %d cells, with about %.0f" $best $target \
  [expr {$cells16 + ($best - 16) * $per_word}]]
