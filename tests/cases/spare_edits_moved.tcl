# Bad case of the metal-only ECO stage: edits that move a spare inverter by one site

set inst [[ord::get_db_block] findInst spare_g00_inv_0]
lassign [$inst getOrigin] x y
$inst setLocation [expr {$x + 54}] $y
lappend eco_nets [[[$inst findITerm A] getNet] getName]
