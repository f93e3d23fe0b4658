# Bad clock tree for the clock report self-test

# Hang one SRAM's read clock straight on the clock port
# The pin then skips every buffer of the tree and arrives far ahead of its capture flops.
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm B_CLK]
    $pin disconnect
    $pin connect [[$block findBTerm core_clk] getNet]
    puts "Bad input: [$inst getName]/B_CLK moved onto the core_clk port net in unbalanced.odb"
    break
  }
}
write_db $::env(ROF_BAD_DIR)/unbalanced.odb
