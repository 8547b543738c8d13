source flow/common.tcl

# DEF carries no dont_touch, so the spare check reads it from this list of the database's own flags.
foreach name {CHECK_DB CHECK_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "spare dont_touch: $name is not set"
    }
}
read_lefs
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set out [open $::env(CHECK_OUTPUT) w]
set instances 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "instance [$inst getName]"
        incr instances
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
        incr nets
    }
}
puts $out "end $instances instances $nets nets"
close $out
puts "spare dont_touch: $instances instances and $nets nets of $::env(CHECK_DB) in $::env(CHECK_OUTPUT)"
