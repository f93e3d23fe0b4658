# Hand-off netlist, parasitics and abstract

set level $::env(ROF_LEVEL)
set out $::env(ROF_OUT)
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "Hand-off: FAIL, [file tail $::env(ROF_STAGE_ODB)] holds [$block getName], not $level"
  exit 1
}
puts "Hand-off: $level from $::env(ROF_STAGE_ODB)"

# Rename nets that carry an instance's name
# OpenSTA's SPEF reader takes NAME:NODE as a pin of instance NAME when that instance exists, so
# such a net would read no wire. The netlist and the parasitics below get the same new names.
source $::env(ROF_ROOT)/flow/lib/names.tcl
rof_rename_clashing_nets

# Write the netlist without the cells that have no signal pin
# Fill cells go, antenna diodes stay, so that every loaded node of the parasitics has its pin.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$level.v
puts "Hand-off: netlist $level.v, without [join $physical {, }]"

# Write the abstract
if {[info exists ::env(ROF_WRITE_LEF)] && $::env(ROF_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "Hand-off: abstract $level.lef"
}

# Extract the routed wires and write one SPEF a corner
# The kit ships one extraction model. The slow and fast corners take its capacitance 12% up and
# down, with the resistance as extracted, which is the spread of sign-off's corner parasitics.
# adjust_rc scales the values as extracted, not those of the call before.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROF_RCX_RULES)
write_spef $out/${level}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(ROF_RC_MAX) -gndc_factor $::env(ROF_RC_MAX)
write_spef $out/${level}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor $::env(ROF_RC_MIN) -gndc_factor $::env(ROF_RC_MIN)
write_spef $out/${level}_fast.spef
puts "Hand-off: parasitics ${level}_typ.spef, ${level}_slow.spef (capacitance x $::env(ROF_RC_MAX)),\
 ${level}_fast.spef (x $::env(ROF_RC_MIN))"
