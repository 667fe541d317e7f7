source flow/lib/open.tcl

# Damage for the final check's self-test: swaps the places of the first two grant data pins and
# turns one standard cell in a hundred into its SLVT twin, so that the share exceeds the
# self-test's limit of 0.1% whatever the flow left.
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
set cells [llength [$block getInsts]]
set swapped 0
foreach inst [$block getInsts] {
    if {$swapped >= $cells / 100} {
        break
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]
        && [set master [[ord::get_db] findMaster $twin]] ne "NULL"} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "damage: grant_data\[0\] and grant_data\[1\] swapped, $swapped cells of $cells made SLVT"
write_db $::env(DAMAGED_DB)
