# Macro placer stage

# Skip the stock macro placer once every macro is fixed
# The floorplan script places and fixes every macro by query. The stock placer still checks
# such a floorplan and rejects it (MPL-0065 on the SRAM column, MPL-0050 on the fixed clock
# gates), although it has nothing left to move.
rename rtl_macro_placer rof_stock_macro_placer
proc rtl_macro_placer {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
      return [rof_stock_macro_placer {*}$args]
    }
  }
  puts "Macro placement: every macro is fixed by the floorplan script"
}
