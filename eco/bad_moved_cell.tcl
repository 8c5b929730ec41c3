# Not a metal-only change: a register is moved by one site, which the stage
# must refuse (make eco-refusal)
set inst [find_inst {ack_seq[0]$_SDFF_PP0_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
