# ==============================================================================
# clock_pin_rule.tcl : double width and spacing from the clock pin
# ==============================================================================

# The net from the clk pin to the root buffer continues the top's trunk, so
# it takes double width and double spacing on every clock layer. The tree
# builder gives this net a rule of its own (double spacing only), and the
# root buffer goes in after the tree, so the rule is set here, just before
# global routing.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [[$block findBTerm clk] getNet]

set lowest  [$block getMinLayerForClock]
set highest [$block getMaxLayerForClock]
set factors {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    lappend factors [$layer getName] [expr {$level >= $lowest && $level <= $highest ? "*2" : "*1"}]
}
create_ndr -name clock_pin -width $factors -spacing $factors
assign_ndr -ndr clock_pin -net [$net getName]

set loads {}
foreach pin [$net getITerms] {
    lappend loads "[[$pin getInst] getName] ([[[$pin getInst] getMaster] getName])"
}
set rule [$block findNonDefaultRule clock_pin]
foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} continue
    puts [format "clock_pin_rule.tcl: %-9s width %.2f spacing %.2f" [$layer getName] \
              [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
}
puts "clock_pin_rule.tcl: rule clock_pin on net [$net getName] to [join $loads {, }]"
