foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# ECO CELLS
# Every cell that the ECO added is drawn in a highlight colour over the frozen base.
set changes [open $::env(CHANGES_FILE)]
set marked 0
while {[gets $changes line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind in {added added_flop}} {
        select -type Inst -name $name -highlight [expr {$kind eq "added_flop" ? 1 : 0}]
        incr marked
    }
}
close $changes
puts "ECO picture: $marked cells marked"
gui::clear_selections

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
