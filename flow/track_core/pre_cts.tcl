# Before the tree: tie cells padded, feedback pin off the clock net

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts tie_padding.tcl]

set feedback [[ord::get_db_block] findITerm $::env(FEEDBACK_PIN)]
if {$feedback eq "NULL" || [$feedback getNet] eq "NULL"} {
  error "pre_cts: $::env(FEEDBACK_PIN) is not on a net"
}
puts "pre_cts: $::env(FEEDBACK_PIN) taken off [[$feedback getNet] getName] until the tree is built"
$feedback disconnect
