# Spare cells keep dont_touch in a final database

read_db $::env(DATABASE)
set block [ord::get_db_block]

# bad case: one spare loses its dont_touch in a copy
if {[info exists ::env(CLEAR_ONE)] && $::env(CLEAR_ONE) ne ""} {
    set inst [$block findInst $::env(CLEAR_ONE)]
    if {$inst eq "NULL"} { error "spare_dont_touch: no instance $::env(CLEAR_ONE)" }
    $inst setDoNotTouch 0
    write_db $::env(COPY)
    puts "spare_dont_touch: $::env(CLEAR_ONE) cleared in $::env(COPY)"
    exit
}

set spares 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
}
if {$spares == 0} { error "spare_dont_touch: no spare cells in $::env(DATABASE)" }
set verdict [expr {[llength $loose] ? "FAIL" : "PASS"}]
puts "$verdict  spares with dont_touch: [expr {$spares - [llength $loose]}] of $spares in $::env(DATABASE)[expr {[llength $loose] ? ", such as [lrange $loose 0 2]" : ""}]"
if {[llength $loose]} { exit 1 }
