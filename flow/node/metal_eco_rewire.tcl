# Metal-only ECO: the patch's connections on the base release's final database

source flow/common/setup.tcl

foreach name {ECO_START ECO_REWIRE} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { error "rewire: $name names no file" }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

proc find_pin {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "rewire: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "rewire: $inst_name has no pin $pin_name" }
    # Spare cells are dont_touch from the tree step on, and the database
    # refuses to connect such a cell's pins.
    $inst setDoNotTouch 0
    return $iterm
}

# edits, in the patch's order
set touched [dict create]
set file [open $::env(ECO_REWIRE)]
set edits 0
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net {
            if {[llength $fields] != 2} { error "rewire: unread line: $line" }
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "rewire: net $name exists" }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        disconnect {
            if {[llength $fields] != 3} { error "rewire: unread line: $line" }
            set iterm [find_pin $block {*}[lrange $fields 1 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "rewire: [join [lrange $fields 1 2] /] is on no net" }
            if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
            dict set touched [$net getName] 1
            $iterm disconnect
        }
        connect {
            if {[llength $fields] != 4} { error "rewire: unread line: $line" }
            set iterm [find_pin $block {*}[lrange $fields 1 2]]
            if {[$iterm getNet] ne "NULL"} { error "rewire: [join [lrange $fields 1 2] /] is still on [[$iterm getNet] getName]" }
            set net [$block findNet [lindex $fields 3]]
            if {$net eq "NULL"} { error "rewire: no net [lindex $fields 3]" }
            if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        default { error "rewire: unread line: $line" }
    }
    incr edits
}
close $file
if {!$edits} { error "rewire: $::env(ECO_REWIRE) holds no edit" }
if {[llength [$block getInsts]] != $cells} { error "rewire: the cell count changed" }

# nets to route again: every net that gained or lost a pin
set channel [open $out/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "rewire: $edits edits, [dict size $touched] nets to route again, $cells cells as before"

write_db $out/rewired.odb
write_def $out/rewired.def
