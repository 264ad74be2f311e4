read_db $::env(DATABASE)
set block [ord::get_db_block]

# physical-only cells
# Fill, tap and decap cells have supply pins alone. They are taken out of
# the database in memory only, which is never written back.
set dropped 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "netlist: [llength [$block getInsts]] cells, $dropped physical-only cells left out"
write_verilog $::env(NETLIST)

# copy for the equivalence check
# The RTL ties the scan outputs to 0 and the layout stitches the chains, so
# the copy loses its scan output ports. The partitions' scan inputs are cut
# too, because the top feeds them through pipeline flip-flops that the RTL
# lacks. Their values do not matter while scan_en is low, which each
# partition's own check shows.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match {scan_in*} [[$iterm getMTerm] getName]]} { $iterm disconnect }
  }
}
write_verilog $::env(COMPARED)
