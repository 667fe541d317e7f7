source flow/lib/open.tcl

# Swaps the places of the first two grant data pins, for the final check's self-test.
read_db $::env(CHECK_FINAL_DB)
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {grant_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {grant_data[1]}] getBPins] 0]
set first_box [$first getBBox]
set second_box [$second getBBox]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin offset} [list $first $shift $second [expr {-$shift}]] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set new [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer {*}$new
    }
}
write_db $::env(DAMAGED_DB)
