# Prints one line a check and counts the failures, which end_checks turns into the exit code.
set failures 0
proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc end_checks {} {
    global failures
    puts "failures $failures"
    if {$failures > 0} {
        exit 1
    }
}
